// Dual-clock FIFO with Gray-coded pointers. Each side sees the other side's
// reset through a synchronizer and holds both pointers in reset with it, so
// a reset on either side empties the FIFO and neither port accepts a
// transfer until both sides are out of reset. With WRITE_SLACK = m above
// zero, wr_ready comes from a flip-flop and is high only while m or more
// words are free, and every wr_valid is written, so a writer may send a word
// up to m - 2 cycles after the cycle in which it saw wr_ready high. The
// synchronizers take the _reset_level inputs, the same signals as the
// resets from a possibly earlier net (tx_reset before its DCCA).
module dc_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 4,
    parameter int WRITE_SLACK = 0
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

    logic [DEPTH_LOG2:0] wr_pointer, wr_gray, rd_gray_at_wr, rd_pointer_at_wr;
    logic [DEPTH_LOG2:0] rd_pointer, rd_gray, wr_gray_at_rd, wr_pointer_at_rd;
    logic                rd_reset_at_wr, wr_reset_at_rd;
    logic                wr_flush, rd_flush;

    function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] value;
        value[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    // write side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) rd_reset_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_reset_level), .q(rd_reset_at_wr)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_gray_sync (
        .clk(wr_clk), .reset(wr_reset), .d(rd_gray), .q(rd_gray_at_wr)
    );

    // Each side takes the other side's reset into a kept flip-flop of its
    // own. FIFOs that share both resets have identical synchronizers, which
    // synthesis merges into one, and the pointer logic of every such FIFO
    // would then be named after, and placed with, the one that survives.
    (* keep *)
    always_ff @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset)
            wr_flush <= 1'b1;
        else
            wr_flush <= rd_reset_at_wr;
    end

    logic                wr_take;
    logic [DEPTH_LOG2:0] wr_fill;

    assign rd_pointer_at_wr = gray_to_binary(rd_gray_at_wr);
    assign wr_fill          = wr_pointer - rd_pointer_at_wr;

    if (WRITE_SLACK == 0) begin : exact_ready
        assign wr_ready = !wr_flush && !rd_reset_at_wr && wr_fill != (DEPTH_LOG2 + 1)'(DEPTH);
        assign wr_take  = wr_valid && wr_ready;
    end else begin : early_ready
        always_ff @(posedge wr_clk or posedge wr_reset) begin
            if (wr_reset)
                wr_ready <= 1'b0;
            else
                wr_ready <= !wr_flush && 32'(wr_fill) <= DEPTH - WRITE_SLACK;
        end

        assign wr_take = wr_valid && !wr_flush && !rd_reset_at_wr;

`ifndef SYNTHESIS
        /* verilator lint_off SYNCASYNCNET */
        always @(posedge wr_clk) begin
            if (!wr_reset && wr_take && wr_fill == (DEPTH_LOG2 + 1)'(DEPTH))
                $error("dc_fifo written while full");
        end
        /* verilator lint_on SYNCASYNCNET */
`endif
    end

    always_ff @(posedge wr_clk) begin
        if (wr_take)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            wr_pointer <= '0;
            wr_gray    <= '0;
        end else if (wr_flush) begin
            wr_pointer <= '0;
            wr_gray    <= '0;
        end else if (wr_take) begin
            wr_pointer <= wr_pointer + 1'b1;
            wr_gray    <= (wr_pointer + 1'b1) ^ ((wr_pointer + 1'b1) >> 1);
        end
    end

    // read side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) wr_reset_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_reset_level), .q(wr_reset_at_rd)
    );
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_gray_sync (
        .clk(rd_clk), .reset(rd_reset), .d(wr_gray), .q(wr_gray_at_rd)
    );

    (* keep *)
    always_ff @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset)
            rd_flush <= 1'b1;
        else
            rd_flush <= wr_reset_at_rd;
    end

    assign wr_pointer_at_rd = gray_to_binary(wr_gray_at_rd);
    // The other side's reset and its zeroed pointer arrive in the same
    // cycle, one cycle before the flush flop, so both gate the ports.
    assign rd_valid         = !rd_flush && !wr_reset_at_rd && wr_pointer_at_rd != rd_pointer;
    assign rd_data          = memory[rd_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset) begin
            rd_pointer <= '0;
            rd_gray    <= '0;
        end else if (rd_flush) begin
            rd_pointer <= '0;
            rd_gray    <= '0;
        end else if (rd_valid && rd_ready) begin
            rd_pointer <= rd_pointer + 1'b1;
            rd_gray    <= (rd_pointer + 1'b1) ^ ((rd_pointer + 1'b1) >> 1);
        end
    end
endmodule
