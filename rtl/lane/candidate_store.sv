// Candidate store of one lane: its seven subbands of both slot buffers,
// written on rx_clk and read by the rebuild on dp_clk. Two 3,072 x 32
// memories hold the even and the odd coefficients, so one read returns both
// polarizations of a beam slot. Row {candidate, subband, slot} holds
// coefficients 2 slot and 2 slot + 1, and the unused subband 7 holds the
// info word (beams in the even memory, priority in the odd one). The buffer
// is the lowest address bit, which keeps the memories at 3,072 words.
module candidate_store (
    input  logic             rx_clk,
    input  logic             rx_reset,
    input  logic             cand_wr_valid,
    input  logic             cand_wr_buffer,
    input  logic [5:0]       cand_wr_index,
    input  logic             cand_wr_info,
    input  logic [2:0]       cand_wr_subband,
    input  logic [2:0]       cand_wr_coef,
    input  logic [47:0]      cand_wr_data,
    input  logic             cand_clear_valid,
    input  logic             cand_clear_buffer,

    input  logic             dp_clk,
    input  logic             rd_en,
    input  logic             rd_buffer,
    input  logic [10:0]      rd_addr,
    output logic [63:0]      rd_data,
    output logic [1:0][47:0] valid
);
    localparam logic [2:0] INFO_ROW = 3'd7;

    // write decode
    logic        write;
    logic [10:0] write_row;
    logic [1:0]  write_word;
    logic [31:0] write_even;
    logic [31:0] write_odd;

    assign write      = cand_wr_valid && !rx_reset;
    assign write_row  = cand_wr_info ? {cand_wr_index, INFO_ROW, 2'd0}
                                     : {cand_wr_index, cand_wr_subband, cand_wr_coef[2:1]};
    assign write_word = cand_wr_info ? 2'b11 : {cand_wr_coef[0], ~cand_wr_coef[0]};
    assign write_even = cand_wr_data[31:0];
    assign write_odd  = cand_wr_info ? {16'd0, cand_wr_data[47:32]} : cand_wr_data[31:0];

    // Valid flags are left alone by an rx reset, because a buffer that the
    // lanes hold must stay intact. The parser clears a buffer when it opens
    // a slot in it. They are read on dp_clk only while the lanes own the
    // buffer, when no write reaches it.
    logic [1:0][47:0] flags;

    initial flags = '0;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : valid_flags
        logic clear;
        logic set;

        assign clear = cand_clear_valid && !rx_reset && cand_clear_buffer == 1'(buffer);
        assign set   = write && cand_wr_info && cand_wr_buffer == 1'(buffer);

        always_ff @(posedge rx_clk) begin
            if (clear)
                flags[buffer] <= '0;
            else if (set)
                flags[buffer][cand_wr_index] <= 1'b1;
        end
    end

    assign valid = flags;

    // memories
    for (genvar parity = 0; parity < 2; parity++) begin : parities
        logic [31:0] data;

        ram_sdp #(.WIDTH(32), .DEPTH(3072), .OUTPUT_REGISTER(1)) coefficient_memory (
            .wr_clk(rx_clk),
            .wr_en(write && write_word[parity]),
            .wr_addr({write_row, cand_wr_buffer}),
            .wr_data(parity == 0 ? write_even : write_odd),
            .rd_clk(dp_clk),
            .rd_en(rd_en),
            .rd_addr({rd_addr, rd_buffer}),
            .rd_data(data)
        );
    end

    assign rd_data = {parities[1].data, parities[0].data};
endmodule
