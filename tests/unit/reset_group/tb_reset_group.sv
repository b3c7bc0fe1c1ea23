// The dp and sel reset group of clock_reset: every source resets both
// domains at once, and each leaves reset on the third edge of its own clock
// after the later of the two requests has fallen.
`timescale 1ps/1fs
module tb_reset_group #(
    parameter int TRIALS = 120
);
    logic       clk25 = 1'b0;
    logic       board_reset_n = 1'b0;
    logic       rx_clk = 1'b0;
    logic       tim_clk = 1'b0;
    logic [3:0] soft_reset = '0;
    logic       tx_clk, dp_clk, sel_clk;
    logic       tx_reset, dp_reset, sel_reset, rx_reset, tim_reset;

    always #20000 clk25 = ~clk25;
    always #4000 rx_clk = ~rx_clk;
    always #4001 tim_clk = ~tim_clk;

    /* verilator lint_off PINCONNECTEMPTY */
    clock_reset clocks (
        .clk25, .board_reset_n, .rx_clk, .tim_clk,
        .tx_clk, .dp_clk, .sel_clk, .pll_left(), .pll_right(), .lock_left(), .lock_right(),
        .sclk_left(1'b0), .sclk_right(1'b0), .link_ready_left(1'b1), .link_ready_right(1'b1),
        .tim_hold(1'b0), .rx_hold(1'b0), .soft_reset,
        .tx_reset, .dp_reset, .sel_reset, .rx_reset, .tim_reset,
        .sclk_left_reset(), .sclk_right_reset(), .tim_toggle(), .rx_toggle(), .lock_tx()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int  errors = 0;
    time request_rise;
    time dp_rise, sel_rise;
    time dp_request_fall, sel_request_fall;
    int  dp_edges, sel_edges;
    bit  watching = 1'b0;

    always @(posedge dp_reset)  dp_rise  = $time;
    always @(posedge sel_reset) sel_rise = $time;
    always @(negedge clocks.dp_request)  dp_request_fall  = $time;
    always @(negedge clocks.sel_request) sel_request_fall = $time;

    // edges of each clock since the later request fell, counted when the
    // domain reset falls
    task automatic check_release(input string name, input bit is_dp);
        time later;
        int  edges;
        wait (clocks.dp_request === 1'b0 && clocks.sel_request === 1'b0);
        later = dp_request_fall > sel_request_fall ? dp_request_fall : sel_request_fall;
        edges = 0;
        if (is_dp) begin
            while (dp_reset === 1'b1) begin
                @(posedge dp_clk);
                edges++;
                #1;
            end
        end else begin
            while (sel_reset === 1'b1) begin
                @(posedge sel_clk);
                edges++;
                #1;
            end
        end
        if (edges != 3) begin
            $display("error: %s, %s left reset on edge %0d of its clock after the later request fell", name,
                     is_dp ? "dp" : "sel", edges);
            errors++;
        end
    endtask

    initial begin
        int    kind;
        int    dp_hold, sel_hold;
        string name;
        string kinds [4] = '{"dp alone", "sel alone", "CONTROL bit 1", "both, staggered"};
        int    counts [4] = '{0, 0, 0, 0};

        #200_000;
        board_reset_n = 1'b1;
        wait (tx_reset === 1'b0 && dp_reset === 1'b0 && sel_reset === 1'b0);
        #500_000;

        for (int trial = 0; trial < TRIALS; trial++) begin
            kind = trial % 4;
            name = $sformatf("trial %0d (%s)", trial, kinds[kind]);
            counts[kind]++;
            #($urandom_range(30_000, 1));
            dp_rise  = 0;
            sel_rise = 0;
            request_rise = $time;
            dp_hold  = $urandom_range(120_000, 1_000);
            sel_hold = $urandom_range(120_000, 1_000);
            case (kind)
                0: begin
                    force clocks.dp_sync.async_reset = 1'b1;
                    #(dp_hold);
                    release clocks.dp_sync.async_reset;
                end
                1: begin
                    force clocks.sel_sync.async_reset = 1'b1;
                    #(sel_hold);
                    release clocks.sel_sync.async_reset;
                end
                2: begin
                    @(posedge tx_clk);
                    request_rise = $time + 1;
                    #1 soft_reset[1] = 1'b1;
                    @(posedge tx_clk);
                    #1 soft_reset[1] = 1'b0;
                end
                default: begin
                    force clocks.dp_sync.async_reset = 1'b1;
                    #(dp_hold);
                    force clocks.sel_sync.async_reset = 1'b1;
                    release clocks.dp_sync.async_reset;
                    #(sel_hold);
                    release clocks.sel_sync.async_reset;
                end
            endcase

            // both rose with the first request, with no clock edge between
            if (dp_rise != request_rise || sel_rise != request_rise) begin
                $display("error: %s, request at %0t, dp_reset rose at %0t and sel_reset at %0t", name,
                         request_rise, dp_rise, sel_rise);
                errors++;
            end

            fork
                check_release(name, 1'b1);
                check_release(name, 1'b0);
            join
            if (tx_reset !== 1'b0) begin
                $display("error: %s, tx_reset asserted", name);
                errors++;
            end
            #($urandom_range(200_000, 100_000));
        end

        $display("reset_group: %0d trials (%0d dp alone, %0d sel alone, %0d CONTROL, %0d both)", TRIALS,
                 counts[0], counts[1], counts[2], counts[3]);
        $display("RESULT %s", errors == 0 ? "pass" : "fail");
        $finish;
    end
endmodule
