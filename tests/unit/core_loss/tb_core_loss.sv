// A loss of the core lock stops tx_clk, dp_clk and sel_clk, and every
// domain reset must still assert at once, with no edge of its clock.
// tx_reset leaves on the third tx_clk edge after the lock returns.
`timescale 1ps/1fs
module tb_core_loss #(
    parameter int TRIALS = 8
);
    logic       clk25 = 1'b0;
    logic       clk25_running = 1'b1;
    logic       board_reset_n = 1'b0;
    logic       rx_clk = 1'b0;
    logic       tim_clk = 1'b0;
    logic       tx_clk, dp_clk, sel_clk;
    logic       tx_reset, dp_reset, sel_reset, rx_reset, tim_reset;

    always #20000 clk25 = clk25_running ? ~clk25 : 1'b0;
    always #4000 rx_clk = ~rx_clk;
    always #4001 tim_clk = ~tim_clk;

    /* verilator lint_off PINCONNECTEMPTY */
    clock_reset clocks (
        .clk25, .board_reset_n, .rx_clk, .tim_clk,
        .tx_clk, .dp_clk, .sel_clk, .pll_left(), .pll_right(), .lock_left(), .lock_right(),
        .sclk_left(1'b0), .sclk_right(1'b0), .link_ready_left(1'b1), .link_ready_right(1'b1),
        .tim_hold(1'b0), .rx_hold(1'b0), .soft_reset(4'b0),
        .tx_reset, .tx_reset_level(), .dp_reset, .sel_reset, .rx_reset, .tim_reset,
        .sclk_left_reset(), .sclk_right_reset(), .tim_toggle(), .rx_toggle(), .lock_tx()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int  errors = 0;
    int  tx_edges = 0;
    int  tx_at_lock;
    time lock_fall;

    always @(posedge tx_clk) tx_edges++;

    task automatic check_asserted(input string name);
        if ({tx_reset, dp_reset, sel_reset, rx_reset, tim_reset} !== 5'b11111) begin
            $display("error: %s, resets tx %b dp %b sel %b rx %b tim %b at %0t, lock fell at %0t", name,
                     tx_reset, dp_reset, sel_reset, rx_reset, tim_reset, $time, lock_fall);
            errors++;
        end
    endtask

    task automatic check_release(input string name, input string what, input int edges);
        if (edges != 3) begin
            $display("error: %s, %s fell on edge %0d of its clock after the lock", name, what, edges);
            errors++;
        end
    endtask

    initial begin
        string name;
        int    tx_count;

        #200_000;
        board_reset_n = 1'b1;
        wait (tx_reset === 1'b0 && dp_reset === 1'b0 && sel_reset === 1'b0);
        #500_000;

        for (int trial = 0; trial < TRIALS; trial++) begin
            name = $sformatf("trial %0d", trial);
            #($urandom_range(40_000, 1));
            clk25_running = 1'b0;
            wait (clocks.core_lock === 1'b0);
            lock_fall = $time;
            tx_count = tx_edges;

            // asserted with the lock, then held while the clocks are stopped
            #1000;
            check_asserted(name);
            #($urandom_range(400_000, 100_000));
            check_asserted({name, ", clocks stopped"});
            if (tx_edges != tx_count) begin
                $display("error: %s, %0d tx_clk edges after the lock fell", name, tx_edges - tx_count);
                errors++;
            end

            clk25_running = 1'b1;
            wait (clocks.core_lock === 1'b1);
            tx_at_lock = tx_edges;
            fork
                begin wait (tx_reset === 1'b0); check_release(name, "tx_reset", tx_edges - tx_at_lock); end
                begin wait (dp_reset === 1'b0 && sel_reset === 1'b0); end
                begin
                    #2_000_000;
                    if (tx_reset !== 1'b0 || dp_reset !== 1'b0 || sel_reset !== 1'b0) begin
                        $display("error: %s, still in reset 2 us after the lock", name);
                        errors++;
                    end
                end
            join
            #($urandom_range(300_000, 100_000));
        end

        $display("core_loss: %0d losses of the core lock", TRIALS);
        $display("RESULT %s", errors == 0 ? "pass" : "fail");
        $finish;
    end
endmodule
