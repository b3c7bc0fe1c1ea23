// Single-clock RAM for EBR with a fabric output register, read data two
// cycles after the address. No user of it reads a word in the cycle that
// word is written, so we tell Yosys to leave out the read-during-write
// bypass; with it a LUT would sit behind the EBR output, which is too slow
// for 167 MHz.
module ethernet_ram #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512
) (
    input  logic                     clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
        if (rd_en)
            read_word <= memory[rd_addr];
        rd_data <= read_word;
    end
endmodule
