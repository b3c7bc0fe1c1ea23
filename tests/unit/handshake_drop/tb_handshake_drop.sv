// handshake_cross with a destination reset swept across a take, checking
// the source's dropped pulse against what the destination accepted
`timescale 1ps/1fs
module tb_handshake_drop #(
    parameter int SRC_PERIOD = 8000,
    parameter int DST_PERIOD = 10668,
    parameter int DST_OFFSET = 1237,
    parameter int STEPS      = 40
);
    logic        src_clk = 1'b0;
    logic        dst_clk = 1'b0;
    logic        src_reset = 1'b1;
    logic        dst_reset = 1'b1;
    logic        src_valid = 1'b0;
    logic        src_ready;
    logic [7:0]  src_data = '0;
    logic        src_dropped;
    logic        dst_valid;
    logic        dst_ready = 1'b0;
    logic [7:0]  dst_data;

    always #(SRC_PERIOD / 2) src_clk = ~src_clk;

    initial begin
        #(DST_OFFSET);
        forever #(DST_PERIOD / 2) dst_clk = ~dst_clk;
    end

    handshake_cross #(.WIDTH(8)) dut (.*, .src_reset_level(src_reset), .dst_reset_level(dst_reset));

    // The acknowledge needs three source flops after the take and a reset two
    // plus the destination flop, so a reset this soon after a take may be
    // judged a drop although the word was taken.
    localparam int BOTH_WINDOW = 3 * SRC_PERIOD + 3 * DST_PERIOD;

    // A reset must last until the other side has seen it, as every domain
    // reset of the design does (three cycles of its own clock at least, and
    // more than three of the other side's).
    localparam int RESET_LENGTH = 4 * (SRC_PERIOD > DST_PERIOD ? SRC_PERIOD : DST_PERIOD);

    int  errors = 0;
    int  dropped = 0;
    int  taken = 0;
    int  trials = 0;
    int  outcome_counts [4] = '{0, 0, 0, 0};
    time take_time;
    time widest_both = 0;
    logic [7:0] taken_data;

    always @(posedge src_clk)
        if (src_dropped === 1'b1)
            dropped++;

    always @(posedge dst_clk)
        if (!dst_reset && dst_valid && dst_ready) begin
            taken++;
            take_time  = $time;
            taken_data = dst_data;
        end

    // one word into the source, taken there at the next edge with ready
    task automatic offer(input logic [7:0] data);
        @(posedge src_clk);
        #1;
        src_valid = 1'b1;
        src_data  = data;
        do @(posedge src_clk); while (!src_ready);
        #1;
        src_valid = 1'b0;
    endtask

    // the destination takes the word five of its cycles after it appears,
    // unless a reset has taken it away by then
    task automatic accept_later();
        int waited = 0;
        while (dst_valid !== 1'b1 && waited < 40) begin
            @(posedge dst_clk);
            waited++;
        end
        if (dst_valid === 1'b1) begin
            repeat (5) @(posedge dst_clk);
            #1 dst_ready = 1'b1;
            @(posedge dst_clk);
            #1 dst_ready = 1'b0;
        end
    endtask

    task automatic settle();
        repeat (12) @(posedge src_clk);
        repeat (12) @(posedge dst_clk);
        #1;
    endtask

    initial begin
        time start;
        time reset_at;
        int  offset;
        int  outcome;

        repeat (3) @(posedge src_clk);
        #1 src_reset = 1'b0;
        repeat (3) @(posedge dst_clk);
        #1 dst_reset = 1'b0;
        settle();

        // a destination reset placed at every half destination cycle from the
        // source's take to well after the destination's take
        for (int step = 0; step < STEPS; step++) begin
            for (int phase = 0; phase < 3; phase++) begin
                int before_drop;
                int before_take;

                before_drop = dropped;
                before_take = taken;
                offset = step * DST_PERIOD / 2 + phase * DST_PERIOD / 7;
                offer(8'(trials));
                start = $time;
                fork
                    accept_later();
                    begin
                        #(offset);
                        reset_at = $time;
                        dst_reset = 1'b1;
                        #(RESET_LENGTH);
                        @(posedge dst_clk);
                        #1 dst_reset = 1'b0;
                    end
                join_any
                wait fork;
                dst_ready = 1'b0;
                settle();
                trials++;

                // 0 lost, 1 taken, 2 taken and dropped, 3 lost and not dropped
                if (taken == before_take)
                    outcome = dropped == before_drop + 1 ? 0 : 3;
                else
                    outcome = dropped == before_drop ? 1 : 2;
                outcome_counts[outcome]++;
                if (outcome == 2 && reset_at - take_time > widest_both)
                    widest_both = reset_at - take_time;
                if (dropped > before_drop + 1) begin
                    $display("error: step %0d phase %0d, %0d dropped pulses for one word", step, phase,
                             dropped - before_drop);
                    errors++;
                end else if (outcome == 3) begin
                    $display("error: step %0d phase %0d, word lost at a reset %0t after the source took it, %s",
                             step, phase, reset_at - start, "and no dropped pulse");
                    errors++;
                end else if (outcome == 2 && reset_at - take_time > BOTH_WINDOW) begin
                    $display("error: step %0d phase %0d, word taken %0t before the reset and still dropped",
                             step, phase, reset_at - take_time);
                    errors++;
                end
                if (taken != before_take && taken_data != 8'(trials - 1)) begin
                    $display("error: step %0d phase %0d, took %02x for %02x", step, phase, taken_data,
                             8'(trials - 1));
                    errors++;
                end

                // the next word goes through without a pulse
                before_drop = dropped;
                before_take = taken;
                offer(8'hA5);
                accept_later();
                settle();
                if (taken != before_take + 1 || taken_data != 8'hA5 || dropped != before_drop) begin
                    $display("error: step %0d phase %0d, the word after the reset was not passed cleanly",
                             step, phase);
                    errors++;
                end
            end
        end

        $display("handshake_drop %0d_%0d: %0d resets, %0d lost and dropped, %0d taken, %0d taken and dropped %s %0d ps",
                 SRC_PERIOD, DST_PERIOD, trials, outcome_counts[0], outcome_counts[1], outcome_counts[2],
                 "with the reset at most", widest_both);
        if (outcome_counts[0] == 0 || outcome_counts[1] == 0) begin
            $display("error: the sweep did not place a reset on both sides of the take");
            errors++;
        end
        $display("RESULT %s", errors == 0 ? "pass" : "fail");
        $finish;
    end
endmodule
