// Simple dual-port RAM for EBR inference: one write port and one read port,
// each on its own clock. Read data is registered, with an optional second
// output register for timing.
module ram_sdp #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512,
    parameter int OUTPUT_REGISTER = 0,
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
    // No caller reads an address in the cycle it is written, so the read
    // during write bypass that Yosys would otherwise add is left out.
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_word;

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

    if (OUTPUT_REGISTER != 0) begin : registered
        always_ff @(posedge rd_clk)
            rd_data <= read_word;
    end else begin : direct
        assign rd_data = read_word;
    end
endmodule
