// The dp and sel reset group of clock_reset: every source resets both
// domains at once, and each leaves reset three edges of its own clock after
// its own request falls and six after the other domain's.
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
        .tx_reset, .tx_reset_level(), .dp_reset, .sel_reset, .rx_reset, .tim_reset,
        .sclk_left_reset(), .sclk_right_reset(), .tim_toggle(), .rx_toggle(), .lock_tx()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int  errors = 0;
    time request_rise;
    time dp_rise, sel_rise;

    // Each clock's edges are counted, and every fall notes the count of its
    // domain's clock and the time. A fall is applied after the edge that
    // causes it, so it notes that edge too.
    int  dp_edges = 0, sel_edges = 0;
    bit  sel_request_dp_rose, dp_request_sel_rose;

    typedef struct {
        time at;
        int  dp_edge;
        int  sel_edge;
    } fall_t;

    fall_t dp_request_fall, sel_request_fall, sel_request_dp_fall, dp_request_sel_fall;
    fall_t dp_reset_fall, sel_reset_fall;

    function automatic fall_t now();
        return '{$time, dp_edges, sel_edges};
    endfunction

    always @(posedge dp_clk) dp_edges++;
    always @(posedge sel_clk) sel_edges++;
    always @(posedge dp_reset)  dp_rise  = $time;
    always @(posedge sel_reset) sel_rise = $time;
    always @(posedge clocks.crossed_request[0]) sel_request_dp_rose = 1'b1;
    always @(posedge clocks.crossed_request[1]) dp_request_sel_rose = 1'b1;
    always @(negedge clocks.dp_request)     dp_request_fall     = now();
    always @(negedge clocks.sel_request)    sel_request_fall    = now();
    always @(negedge clocks.crossed_request[0]) sel_request_dp_fall = now();
    always @(negedge clocks.crossed_request[1]) dp_request_sel_fall = now();
    always @(negedge dp_reset)              dp_reset_fall       = now();
    always @(negedge sel_reset)             sel_reset_fall      = now();

    function automatic void check_edges(input string name, input string what, input int edges);
        if (edges != 3) begin
            $display("error: %s, %s fell on edge %0d of its clock", name, what, edges);
            errors++;
        end
    endfunction

    // Every chain leaves on the third edge of its clock after its input
    // falls: each domain three edges after the later of its own request and
    // the other's request seen on its clock, which is itself three edges
    // after the other's request.
    task automatic check_release(input string name);
        fall_t later;
        wait (dp_reset === 1'b0 && sel_reset === 1'b0);
        #1;
        if (sel_request_dp_rose)
            check_edges(name, "sel's request on dp_clk", sel_request_dp_fall.dp_edge - sel_request_fall.dp_edge);
        if (dp_request_sel_rose)
            check_edges(name, "dp's request on sel_clk", dp_request_sel_fall.sel_edge - dp_request_fall.sel_edge);
        later = dp_request_fall.at > sel_request_dp_fall.at ? dp_request_fall : sel_request_dp_fall;
        check_edges(name, "dp_reset", dp_reset_fall.dp_edge - later.dp_edge);
        later = sel_request_fall.at > dp_request_sel_fall.at ? sel_request_fall : dp_request_sel_fall;
        check_edges(name, "sel_reset", sel_reset_fall.sel_edge - later.sel_edge);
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
            sel_request_dp_rose = 1'b0;
            dp_request_sel_rose = 1'b0;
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

            check_release(name);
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
