// Presence of a clock seen through its divided toggle on tx_clk. The clock is
// present after GOOD_RUN edges in a row that each came GAP_MIN to GAP_MAX
// cycles after the last one, and is lost at once on a gap outside that range
// or when no edge has come for LOSS_CYCLES.
module toggle_check #(
    parameter int GAP_MIN     = 6,
    parameter int GAP_MAX     = 10,
    parameter int LOSS_CYCLES = 125,
    parameter int GOOD_RUN    = 256
) (
    input  logic clk,
    input  logic reset,
    input  logic toggle,
    output logic present,
    output logic lost
);
    localparam int GAP_BITS = $clog2(LOSS_CYCLES + 1);
    localparam int RUN_BITS = $clog2(GOOD_RUN + 1);

    logic                toggle_seen, toggle_last, edge_seen;
    logic [GAP_BITS-1:0] gap;
    logic [RUN_BITS-1:0] run;
    logic                gap_good;

    sync_bits #(.WIDTH(1)) toggle_sync (
        .clk(clk), .reset(reset), .d(toggle), .q(toggle_seen)
    );

    assign edge_seen = toggle_seen != toggle_last;
    assign gap_good  = gap >= GAP_BITS'(GAP_MIN) && gap <= GAP_BITS'(GAP_MAX);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            toggle_last <= 1'b0;
            gap         <= '0;
            run         <= '0;
            present     <= 1'b0;
            lost        <= 1'b0;
        end else begin
            toggle_last <= toggle_seen;
            lost        <= 1'b0;

            if (edge_seen)
                gap <= GAP_BITS'(1);
            else if (gap != GAP_BITS'(LOSS_CYCLES))
                gap <= gap + 1'b1;

            if ((edge_seen && !gap_good) || gap == GAP_BITS'(LOSS_CYCLES)) begin
                run     <= '0;
                present <= 1'b0;
                lost    <= present;
            end else if (edge_seen && run != RUN_BITS'(GOOD_RUN)) begin
                run <= run + 1'b1;
            end else if (run == RUN_BITS'(GOOD_RUN)) begin
                present <= 1'b1;
            end
        end
    end
endmodule
