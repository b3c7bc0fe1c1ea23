// Dual-clock FIFO with Gray-coded pointers, built like rtl/common/dc_fifo
// but with a registered write ready. Both the full and the empty tests
// compare Gray codes directly, so no Gray decode or subtractor sits in
// front of the ready or valid. Each side sees the other's reset through a
// synchronizer, fed from the _reset_level inputs as in dc_fifo, and empties
// the FIFO with it.
module ethernet_fifo #(
    parameter int WIDTH = 17,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_reset,
    input  logic             wr_reset_level,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_reset,
    input  logic             rd_reset_level,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);
    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] memory [DEPTH];

    logic [DEPTH_LOG2-1:0] wr_pointer, rd_pointer;
    logic [DEPTH_LOG2:0]   wr_pointer_next, wr_gray, wr_gray_next, rd_gray_at_wr, full_gray;
    logic [DEPTH_LOG2:0]   rd_pointer_next, rd_gray, rd_gray_next, wr_gray_at_rd;
    logic                  rd_reset_at_wr, wr_reset_at_rd;
    logic                  push;
    logic                  full_after_push;
    logic                  full_after_hold;

    function automatic logic [DEPTH_LOG2:0] binary_to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    // write side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) rd_reset_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_reset_level), .q(rd_reset_at_wr)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // A pointer DEPTH ahead of another has a Gray code that differs in
    // exactly its two top bits. The next pointer and its code are kept in
    // registers, so both outcomes of this cycle's write are two equality
    // tests and the write itself only selects one.
    assign full_gray       = rd_gray_at_wr ^ {2'b11, (DEPTH_LOG2 - 1)'(0)};
    assign push            = wr_valid && wr_ready;
    assign full_after_push = wr_gray_next == full_gray;
    assign full_after_hold = wr_gray == full_gray;

    always_ff @(posedge wr_clk) begin
        if (push)
            memory[wr_pointer] <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            wr_pointer      <= '0;
            wr_pointer_next <= (DEPTH_LOG2 + 1)'(1);
            wr_gray         <= '0;
            wr_gray_next    <= (DEPTH_LOG2 + 1)'(1);
            wr_ready        <= 1'b0;
        end else if (rd_reset_at_wr) begin
            wr_pointer      <= '0;
            wr_pointer_next <= (DEPTH_LOG2 + 1)'(1);
            wr_gray         <= '0;
            wr_gray_next    <= (DEPTH_LOG2 + 1)'(1);
            wr_ready        <= 1'b0;
        end else begin
            wr_ready <= push ? !full_after_push : !full_after_hold;
            if (push) begin
                wr_pointer      <= wr_pointer_next[DEPTH_LOG2-1:0];
                wr_pointer_next <= wr_pointer_next + 1'b1;
                wr_gray         <= wr_gray_next;
                wr_gray_next    <= binary_to_gray(wr_pointer_next + 1'b1);
            end
        end
    end

    // read side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) wr_reset_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_reset_level), .q(wr_reset_at_rd)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_gray), .q(wr_gray_at_rd)
    );

    assign rd_valid = !wr_reset_at_rd && wr_gray_at_rd != rd_gray;
    assign rd_data  = memory[rd_pointer];

    // As on the write side, the next pointer and code wait in registers, so
    // the reader's ready only enables them.
    always_ff @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset) begin
            rd_pointer      <= '0;
            rd_pointer_next <= (DEPTH_LOG2 + 1)'(1);
            rd_gray         <= '0;
            rd_gray_next    <= (DEPTH_LOG2 + 1)'(1);
        end else if (wr_reset_at_rd) begin
            rd_pointer      <= '0;
            rd_pointer_next <= (DEPTH_LOG2 + 1)'(1);
            rd_gray         <= '0;
            rd_gray_next    <= (DEPTH_LOG2 + 1)'(1);
        end else if (rd_valid && rd_ready) begin
            rd_pointer      <= rd_pointer_next[DEPTH_LOG2-1:0];
            rd_pointer_next <= rd_pointer_next + 1'b1;
            rd_gray         <= rd_gray_next;
            rd_gray_next    <= binary_to_gray(rd_pointer_next + 1'b1);
        end
    end
endmodule
