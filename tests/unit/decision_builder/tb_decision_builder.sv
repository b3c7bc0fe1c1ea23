// decision_builder fed records cut at every word, and a lane reset raised at
// every cycle of a slot's last record
`timescale 1ns/1ps
module tb_decision_builder;
    import mimo_pkg::*;

    localparam int RECORD_WORDS = 17;
    localparam int FRAME_BYTES  = 24 + PROBLEMS * 42;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        decision_valid = 1'b0;
    logic        decision_ready;
    logic [32:0] decision_data = '0;
    logic        lanes_in_reset = 1'b0;
    logic        frame_valid;
    logic [10:0] frame_length;
    logic        frame_read = 1'b0;
    logic [10:0] frame_index = '0;
    logic        frame_header = 1'b0;
    logic [7:0]  frame_byte;
    logic        frame_done = 1'b0;
    logic        slot_computed;
    logic        slot_dropped;

    always #4 clk = ~clk;

    decision_builder dut (
        .clk, .reset,
        .decision_valid, .decision_ready, .decision_data, .lanes_in_reset,
        .destination(48'h0200_0000_0099), .own_address(48'h0200_0000_0001),
        .fallback_active(1'b0), .reference_good(1'b1), .device_fault(2'b00), .status_lost(2'b00),
        .frame_valid, .frame_length, .frame_read, .frame_index, .frame_header, .frame_byte, .frame_done,
        .slot_computed, .slot_dropped
    );

    int errors = 0;
    int computed = 0;
    int dropped = 0;

    always @(posedge clk) begin
        if (reset)
            ;
        else if (slot_computed === 1'b1)
            computed++;
        if (!reset && slot_dropped === 1'b1)
            dropped++;
    end

    // record contents of each slot, made from its target
    function automatic logic [32:0] record_word(input logic [15:0] target, input int problem, input int word);
        int k;
        k = (target + problem) % 9;
        if (word == 0)
            return {1'b1, target, 3'd0, 5'(problem), 4'((target ^ problem) % 16), 4'(k)};
        if (word <= 8)
            return {1'b0, 24'd0, word - 1 < k ? 8'((target * 7 + problem * 3 + word) % 48) : 8'hFF};
        return {1'b0, 32'(target) * 32'h9E37 ^ 32'(problem * 1024 + word) * 32'h79B9};
    endfunction

    function automatic logic [7:0] frame_byte_of(input logic [15:0] target, input int index);
        logic [32:0] word;
        int          problem;
        int          offset;
        if (index == 18)
            return target[15:8];
        if (index == 19)
            return target[7:0];
        problem = (index - 24) / 42;
        offset  = (index - 24) % 42;
        if (offset == 0)
            return {4'd0, record_word(target, problem, 0)[3:0]};
        if (offset == 1)
            return {4'd0, record_word(target, problem, 0)[7:4]};
        if (offset < 10)
            return record_word(target, problem, offset - 1)[7:0];
        word = record_word(target, problem, 9 + (offset - 10) / 4);
        return word[8 * (3 - (offset - 10) % 4) +: 8];
    endfunction

    // frames, read as the MAC reads them
    logic [15:0] expected [$];
    int          frames = 0;

    initial begin
        logic [7:0] bytes [FRAME_BYTES];
        bit   [2:0] pending;
        int         index;
        int         captured;
        forever begin
            @(posedge clk);
            if (frame_valid === 1'b1 && !reset) begin
                if (frame_length != 11'(FRAME_BYTES)) begin
                    $display("error: frame length %0d", frame_length);
                    errors++;
                end
                pending  = '0;
                index    = 0;
                captured = 0;
                while (captured < FRAME_BYTES) begin
                    #1;
                    frame_read   = index < FRAME_BYTES;
                    frame_index  = 11'(index);
                    frame_header = index < 24;
                    @(posedge clk);
                    if (pending[2])
                        bytes[captured++] = frame_byte;
                    pending = {pending[1:0], frame_read};
                    index++;
                end
                #1;
                frame_read = 1'b0;
                frame_done = 1'b1;
                @(posedge clk);
                #1 frame_done = 1'b0;
                frames++;
                if (expected.size() == 0) begin
                    $display("error: frame for slot %0d not expected", {bytes[18], bytes[19]});
                    errors++;
                end else begin
                    logic [15:0] target;
                    int          wrong;
                    target = expected.pop_front();
                    wrong  = 0;
                    for (int b = 18; b < FRAME_BYTES; b++)
                        if ((b < 20 || b >= 24) && bytes[b] !== frame_byte_of(target, b))
                            wrong++;
                    if (wrong != 0) begin
                        $display("error: frame %0d for slot %0d, %0d bytes differ (target in frame %0d)",
                                 frames, target, wrong, {bytes[18], bytes[19]});
                        errors++;
                    end
                end
                repeat (12) @(posedge clk);
            end
        end
    end

    // word source, as the decision FIFO gives words; a lane reset flushes it
    bit flushed;

    task automatic send(input logic [32:0] word);
        if (flushed)
            return;
        #1;
        decision_valid = 1'b1;
        decision_data  = word;
        @(posedge clk);
        while (!(decision_ready === 1'b1 || lanes_in_reset === 1'b1))
            @(posedge clk);
        if (lanes_in_reset === 1'b1 && decision_ready !== 1'b1)
            flushed = 1'b1;
        #1 decision_valid = 1'b0;
        if ($urandom_range(5) == 0)
            repeat ($urandom_range(3)) @(posedge clk);
    endtask

    task automatic send_record(input logic [15:0] target, input int problem, input int words = RECORD_WORDS);
        for (int w = 0; w < words; w++)
            send(record_word(target, problem, w));
    endtask

    // a slot's records in a shuffled order
    task automatic send_slot(input logic [15:0] target, input int skip = -1);
        int order [PROBLEMS];
        for (int p = 0; p < PROBLEMS; p++)
            order[p] = p;
        order.shuffle();
        for (int p = 0; p < PROBLEMS; p++)
            if (order[p] != skip)
                send_record(target, order[p]);
    endtask

    task automatic drain();
        repeat (5000) @(posedge clk);
        if (expected.size() != 0) begin
            $display("error: %0d frames missing, first for slot %0d", expected.size(), expected[0]);
            errors++;
            expected.delete();
        end
    endtask

    task automatic check_counts(input string name, input int want_computed, input int want_dropped);
        if (computed != want_computed || dropped != want_dropped) begin
            $display("error: %s, %0d slots computed and %0d dropped, expected %0d and %0d", name, computed,
                     dropped, want_computed, want_dropped);
            errors++;
        end
        computed = 0;
        dropped  = 0;
    endtask

    initial begin
        int cuts = 0;
        int resets = 0;
        int completed = 0;

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        repeat (4) @(posedge clk);

        // whole slots
        expected.push_back(16'd200);
        send_slot(16'd200);
        expected.push_back(16'd201);
        send_slot(16'd201);
        drain();
        check_counts("two whole slots", 2, 0);

        // A record cut after word k on the lanes' side is followed by a
        // whole one, and the tail of a record cut on this side comes ahead of
        // the slot, as after a tx reset.
        for (int k = 1; k < RECORD_WORDS; k++) begin
            logic [15:0] target;
            target = 16'(300 + k);
            for (int w = k; w < RECORD_WORDS; w++)
                send(record_word(16'(target - 1), k % PROBLEMS, w));
            expected.push_back(target);
            for (int p = 0; p < PROBLEMS; p++) begin
                if (p == k)
                    send_record(target, (p + 5) % PROBLEMS, k);
                send_record(target, p);
            end
            cuts++;
        end
        drain();
        check_counts("records cut at every word", RECORD_WORDS - 1, 0);

        // A lane reset rises at every cycle of slot A's last record, while
        // slot A + 1 collects in the other area. Slot A has its frame if the
        // last word went in before the reset, and A + 1 is freed. Two whole
        // slots follow, and would evict A + 1 if its area had been kept.
        for (int at = 0; at < 32; at++) begin
            logic [15:0] target;
            bit          whole;
            target = 16'(400 + 4 * at);
            flushed = 1'b0;
            for (int p = 0; p < PROBLEMS - 1; p++) begin
                send_record(target, p);
                if (p < 5)
                    send_record(16'(target + 1), p);
            end
            fork
                begin
                    repeat (at) @(posedge clk);
                    #1 lanes_in_reset = 1'b1;
                end
                send_record(target, PROBLEMS - 1);
            join
            whole = !flushed;
            if (whole) begin
                expected.push_back(target);
                completed++;
            end
            repeat (8) @(posedge clk);
            #1 lanes_in_reset = 1'b0;
            flushed = 1'b0;
            repeat (4) @(posedge clk);
            expected.push_back(16'(target + 2));
            expected.push_back(16'(target + 3));
            for (int p = 0; p < PROBLEMS; p++) begin
                send_record(16'(target + 2), p);
                if (p >= 3)
                    send_record(16'(target + 3), p - 3);
            end
            for (int p = PROBLEMS - 3; p < PROBLEMS; p++)
                send_record(16'(target + 3), p);
            drain();
            check_counts($sformatf("lane reset %0d cycles into the last record", at), whole ? 3 : 2, 0);
            resets++;
        end

        $display("decision_builder: %0d frames, %0d cut records, %0d lane resets (%0d with the last record in)",
                 frames, cuts, resets, completed);
        if (completed == 0 || completed == resets) begin
            $display("error: the resets did not fall on both sides of the last word");
            errors++;
        end
        $display("RESULT %s", errors == 0 ? "pass" : "fail");
        $finish;
    end
endmodule
