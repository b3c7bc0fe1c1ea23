// Dual-clock FIFO with Gray-coded pointers, built like rtl/common/dc_fifo
// but with a registered write ready. The full test (Gray decode, subtract,
// compare) then ends in a flop instead of driving the pointer enables,
// which is what keeps the write side above 167 MHz. Each side sees the
// other's reset through a synchronizer and empties the FIFO with it.
module ethernet_fifo #(
    parameter int WIDTH = 17,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_reset,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_reset,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);
    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] memory [DEPTH];

    logic [DEPTH_LOG2:0] wr_pointer, wr_pointer_next, wr_gray, rd_gray_at_wr, rd_pointer_at_wr;
    logic [DEPTH_LOG2:0] rd_pointer, rd_gray, wr_gray_at_rd, wr_pointer_at_rd;
    logic                rd_reset_at_wr, wr_reset_at_rd;
    logic                push;
    logic                full_after_push;
    logic                full_after_hold;

    function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] value;
        value[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    // write side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) rd_reset_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_reset), .q(rd_reset_at_wr)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // both outcomes of this cycle's write are prepared from registers, the
    // write itself only selects one
    assign rd_pointer_at_wr = gray_to_binary(rd_gray_at_wr);
    assign push             = wr_valid && wr_ready;
    assign wr_pointer_next  = wr_pointer + 1'b1;
    assign full_after_push  = (wr_pointer_next - rd_pointer_at_wr) == (DEPTH_LOG2 + 1)'(DEPTH);
    assign full_after_hold  = (wr_pointer - rd_pointer_at_wr) == (DEPTH_LOG2 + 1)'(DEPTH);

    always_ff @(posedge wr_clk) begin
        if (push)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            wr_pointer <= '0;
            wr_gray    <= '0;
            wr_ready   <= 1'b0;
        end else if (rd_reset_at_wr) begin
            wr_pointer <= '0;
            wr_gray    <= '0;
            wr_ready   <= 1'b0;
        end else begin
            wr_ready <= push ? !full_after_push : !full_after_hold;
            if (push) begin
                wr_pointer <= wr_pointer_next;
                wr_gray    <= wr_pointer_next ^ (wr_pointer_next >> 1);
            end
        end
    end

    // read side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) wr_reset_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_reset), .q(wr_reset_at_rd)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_gray), .q(wr_gray_at_rd)
    );

    assign wr_pointer_at_rd = gray_to_binary(wr_gray_at_rd);
    assign rd_valid         = !wr_reset_at_rd && wr_pointer_at_rd != rd_pointer;
    assign rd_data          = memory[rd_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset) begin
            rd_pointer <= '0;
            rd_gray    <= '0;
        end else if (wr_reset_at_rd) begin
            rd_pointer <= '0;
            rd_gray    <= '0;
        end else if (rd_valid && rd_ready) begin
            rd_pointer <= rd_pointer + 1'b1;
            rd_gray    <= (rd_pointer + 1'b1) ^ ((rd_pointer + 1'b1) >> 1);
        end
    end
endmodule
