// Simple dual-port RAM for EBR inference: one write port and one read port,
// each on its own clock. Read data is registered, with an optional second
// output register for timing.
module ram_sdp #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512,
    parameter int OUTPUT_REGISTER = 0,
    parameter int NO_READ_DURING_WRITE = 0,
    parameter string INIT_FILE = ""
) (
    input  logic                     wr_clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,

    input  logic                     rd_clk,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);
    logic [WIDTH-1:0] read_word;

    // With NO_READ_DURING_WRITE set, the caller promises never to read an
    // address on the edge that writes it, and the bypass that Yosys adds for
    // a single-clock store (about 40 LUTs and 60 flip-flops) is left out.
    // The simulation check below reports any such collision.
    if (NO_READ_DURING_WRITE != 0) begin : unchecked
        (* no_rw_check *)
        logic [WIDTH-1:0] memory [DEPTH];

        initial begin
            if (INIT_FILE != "")
                $readmemh(INIT_FILE, memory);
        end

        always_ff @(posedge wr_clk) begin
            if (wr_en)
                memory[wr_addr] <= wr_data;
        end

        always_ff @(posedge rd_clk) begin
            if (rd_en)
                read_word <= memory[rd_addr];
        end

`ifndef SYNTHESIS
        // same-edge collision check
        /* verilator lint_off BLKSEQ */
        time                      write_time;
        time                      read_time;
        logic [$clog2(DEPTH)-1:0] write_address;
        logic [$clog2(DEPTH)-1:0] read_address;

        initial begin
            write_time = 0;
            read_time  = 1;
        end

        always @(posedge wr_clk) begin
            if (wr_en) begin
                write_time    = $time;
                write_address = wr_addr;
                if (read_time == $time && read_address == wr_addr)
                    $error("ram_sdp: address %0d read and written on the same edge", wr_addr);
            end
        end

        always @(posedge rd_clk) begin
            if (rd_en) begin
                read_time    = $time;
                read_address = rd_addr;
                if (write_time == $time && write_address == rd_addr)
                    $error("ram_sdp: address %0d read and written on the same edge", rd_addr);
            end
        end
        /* verilator lint_on BLKSEQ */
`endif
    end else begin : bypassed
        logic [WIDTH-1:0] memory [DEPTH];

        initial begin
            if (INIT_FILE != "")
                $readmemh(INIT_FILE, memory);
        end

        always_ff @(posedge wr_clk) begin
            if (wr_en)
                memory[wr_addr] <= wr_data;
        end

        always_ff @(posedge rd_clk) begin
            if (rd_en)
                read_word <= memory[rd_addr];
        end
    end

    if (OUTPUT_REGISTER != 0) begin : registered
        always_ff @(posedge rd_clk)
            rd_data <= read_word;
    end else begin : direct
        assign rd_data = read_word;
    end
endmodule
