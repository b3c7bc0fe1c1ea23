// Candidate store of one lane: its seven subbands of both slot buffers,
// written on rx_clk and read by the rebuild on dp_clk. Each buffer is two
// 1,536 x 32 memories, even coefficients in one and odd in the other, so a
// row holds both polarizations of one beam slot. Row {candidate, subband,
// slot} holds coefficients 2 slot and 2 slot + 1, and the unused subband 7
// holds the info word (beams in the even memory, priority in the odd one).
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

    always_ff @(posedge rx_clk) begin
        if (cand_clear_valid && !rx_reset)
            flags[cand_clear_buffer] <= '0;
        if (write && cand_wr_info)
            flags[cand_wr_buffer][cand_wr_index] <= 1'b1;
    end

    assign valid = flags;

    // memories
    logic [31:0] word_data [2][2];
    logic [1:0]  buffer_late;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
        for (genvar word = 0; word < 2; word++) begin : words
            ram_sdp #(.WIDTH(32), .DEPTH(1536), .OUTPUT_REGISTER(1)) coefficient_memory (
                .wr_clk(rx_clk),
                .wr_en(write && cand_wr_buffer == 1'(buffer) && write_word[word]),
                .wr_addr(write_row),
                .wr_data(word == 0 ? write_even : write_odd),
                .rd_clk(dp_clk),
                .rd_en(rd_en && rd_buffer == 1'(buffer)),
                .rd_addr(rd_addr),
                .rd_data(word_data[buffer][word])
            );
        end
    end

    always_ff @(posedge dp_clk)
        buffer_late <= {buffer_late[0], rd_buffer};

    assign rd_data = {word_data[buffer_late[1]][1], word_data[buffer_late[1]][0]};
endmodule
