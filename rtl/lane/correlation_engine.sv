// Correlation engine of one lane. It walks the upper triangle of R row by
// row, reading word k of h_j from all four channel banks each cycle, so each
// bank does one complex MAC per cycle and one entry leaves every 8 cycles.
// While the diagonal entry (i, i) streams h_i, its words are written into a
// small row RAM per bank and the diagonal is formed from the stream alone, so the
// following entries of row i need no second read port and row changes cost
// no cycles. Entries go to the matrix store with the candidates' info words,
// which arrive in the spare bits of the diagonal reads.
module correlation_engine
    import mimo_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    // channel store
    input  logic         chan_valid,
    input  logic         chan_half,
    input  logic [5:0]   chan_count,
    input  logic [4:0]   chan_problem,
    output logic         chan_take,
    output logic         chan_rd_en,
    output logic         chan_rd_half,
    output logic [8:0]   chan_rd_addr,
    input  logic [135:0] chan_rd_data,
    input  logic [3:0]   chan_rd_info,

    // matrix store
    input  logic [1:0]   matrix_free,
    output logic         matrix_wr_en,
    output logic         matrix_wr_half,
    output logic [10:0]  matrix_wr_addr,
    output logic [35:0]  matrix_wr_data,
    output logic         matrix_done,
    output logic         matrix_done_half,
    output logic [5:0]   matrix_done_count,
    output logic [4:0]   matrix_done_problem,

    output logic         busy
);
    localparam int STAGES = 8;

    typedef enum logic [1:0] {IDLE, ISSUE, FLUSH} state_t;

    state_t      state;
    logic        alive;
    logic        half;
    logic [5:0]  count;
    logic [4:0]  problem;
    logic [5:0]  last_index;
    logic [5:0]  row;
    logic [5:0]  column;
    logic [2:0]  word;
    logic [10:0] row_base;
    logic [10:0] entry;
    logic [10:0] next_row_base;

    // pipeline tags, index s is the tag s + 1 cycles after the read request
    logic [STAGES-1:0] tag_valid;
    logic [1:0]        tag_diagonal;
    logic [5:0]        tag_first;
    logic [STAGES-1:0] tag_last;
    logic [10:0]       tag_entry [STAGES];

    logic        info_pending;
    logic [31:0] info_shift;
    logic [5:0]  info_index;
    logic        pipeline_busy;

    // matrix_free is a cycle old, so the half just reported done is passed over here
    assign chan_take     = alive && state == IDLE && chan_valid && matrix_free[chan_half]
                        && !(matrix_done && matrix_done_half == chan_half);
    assign chan_rd_en    = state == ISSUE;
    assign chan_rd_half  = half;
    assign chan_rd_addr  = {column, word};
    assign busy          = state != IDLE;
    assign next_row_base = row_base + 11'(CANDIDATES) - 11'(row);
    assign pipeline_busy = |tag_valid || info_pending || matrix_wr_en;

    // local reset
    // The unit's flops take a registered copy of the lane's reset, so that the
    // lane reset net ends at one flop per unit instead of spreading across
    // the lane. The copy is kept so that synthesis does not merge it with the
    // other units' copies. Assertion stays asynchronous, release comes a cycle
    // later.
    logic reset_local;

    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            reset_local <= 1'b1;
        else
            reset_local <= 1'b0;
    end

    // read sequence
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            state               <= IDLE;
            alive               <= 1'b0;
            half                <= 1'b0;
            count               <= '0;
            problem             <= '0;
            last_index          <= '0;
            row                 <= '0;
            column              <= '0;
            word                <= '0;
            row_base            <= '0;
            entry               <= '0;
            matrix_done         <= 1'b0;
            matrix_done_half    <= 1'b0;
            matrix_done_count   <= '0;
            matrix_done_problem <= '0;
        end else begin
            alive       <= 1'b1;
            matrix_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (chan_take) begin
                        half       <= chan_half;
                        count      <= chan_count;
                        problem    <= chan_problem;
                        last_index <= chan_count - 1'b1;
                        row        <= '0;
                        column     <= '0;
                        word       <= '0;
                        row_base   <= '0;
                        entry      <= '0;
                        if (chan_count == '0)
                            state <= FLUSH;
                        else
                            state <= ISSUE;
                    end
                end

                ISSUE: begin
                    word <= word + 1'b1;
                    if (word == 3'd7) begin
                        if (column != last_index) begin
                            column <= column + 1'b1;
                            entry  <= entry + 1'b1;
                        end else if (row != last_index) begin
                            row      <= row + 1'b1;
                            column   <= row + 1'b1;
                            row_base <= next_row_base;
                            entry    <= next_row_base;
                        end else begin
                            state <= FLUSH;
                        end
                    end
                end

                FLUSH: begin
                    if (!pipeline_busy) begin
                        matrix_done         <= 1'b1;
                        matrix_done_half    <= half;
                        matrix_done_count   <= count;
                        matrix_done_problem <= problem;
                        state               <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-2:0], state == ISSUE};
        end
    end

    always_ff @(posedge clk) begin
        tag_diagonal <= {tag_diagonal[0], row == column};
        tag_first    <= {tag_first[4:0], word == 3'd0};
        tag_last     <= {tag_last[STAGES-2:0], word == 3'd7};
        tag_entry[0] <= entry;
        for (int stage = 1; stage < STAGES; stage++)
            tag_entry[stage] <= tag_entry[stage - 1];
    end

    // Stream words come straight from the store's output registers, two
    // cycles after the request, where index 1 of the tags lines up. Each
    // bank's row rotates by one word per cycle through a 16-word LUT RAM, read
    // at the head and written eight words ahead of it. The two addresses never
    // meet, so the asynchronous read never sees the word being written, and
    // the head always holds word k of row i when word k of h_j arrives.
    logic [33:0]  stream  [4];
    logic [33:0]  operand [4];
    logic [135:0] head;
    logic [3:0]   head_pointer;
    logic [3:0]   tail_pointer;

    assign tail_pointer = {~head_pointer[3], head_pointer[2:0]};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            stream[bank]  = chan_rd_data[34 * bank +: 34];
            operand[bank] = tag_diagonal[1] ? stream[bank] : head[34 * bank +: 34];
        end
    end

    // The pointer needs no alignment to a problem, because every diagonal
    // rewrites all eight words relative to wherever it stands. It is reset
    // only to keep four-state runs free of unknowns.
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            head_pointer <= '0;
        else if (tag_valid[1])
            head_pointer <= head_pointer + 1'b1;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : row_bank
        logic [33:0] row_word [16];

        assign head[34 * bank +: 34] = row_word[head_pointer];

        always_ff @(posedge clk) begin
            if (tag_valid[1])
                row_word[tail_pointer] <= operand[bank];
        end
    end

    // three-multiplier conjugate product a conj(b), a from the row, b streamed:
    // re = b_re (a_re + a_im) - a_im (b_re - b_im),
    // im = b_re (a_re + a_im) - a_re (b_re + b_im)
    logic signed [34:0] common_late    [4];
    logic signed [34:0] re_late        [4];
    logic signed [34:0] im_late        [4];
    logic signed [35:0] term_re [4];
    logic signed [35:0] term_im [4];
    logic signed [37:0] bank_re [4];
    logic signed [37:0] bank_im [4];
    logic signed [38:0] pair_re [2];
    logic signed [38:0] pair_im [2];
    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    // The product and late product registers are each multiplier block's
    // pipeline and output registers. The operands stay in fabric registers,
    // because the block's input registers would put the row RAM read, the
    // operand select and a pre-adder on one path into the block, which missed
    // 125 MHz out of context.
    for (genvar bank = 0; bank < 4; bank++) begin : multipliers
        logic signed [16:0] a_re;
        logic signed [16:0] a_im;
        logic signed [16:0] b_re;
        logic signed [17:0] a_sum;
        logic signed [17:0] b_sum;
        logic signed [17:0] b_diff;

        // operands
        always_ff @(posedge clk) begin
            a_re   <= $signed(operand[bank][33:17]);
            a_im   <= $signed(operand[bank][16:0]);
            a_sum  <= 18'($signed(operand[bank][33:17])) + 18'($signed(operand[bank][16:0]));
            b_re   <= $signed(stream[bank][33:17]);
            b_sum  <= 18'($signed(stream[bank][33:17])) + 18'($signed(stream[bank][16:0]));
            b_diff <= 18'($signed(stream[bank][33:17])) - 18'($signed(stream[bank][16:0]));
        end

        // products
        mult18 #(.A_WIDTH(17), .B_WIDTH(18), .STAGES(2)) common_multiplier (
            .clk(clk), .a(b_re), .b(a_sum), .product(common_late[bank])
        );
        mult18 #(.A_WIDTH(17), .B_WIDTH(18), .STAGES(2)) re_multiplier (
            .clk(clk), .a(a_im), .b(b_diff), .product(re_late[bank])
        );
        mult18 #(.A_WIDTH(17), .B_WIDTH(18), .STAGES(2)) im_multiplier (
            .clk(clk), .a(a_re), .b(b_sum), .product(im_late[bank])
        );
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            // terms
            term_re[bank] <= 36'(common_late[bank]) - 36'(re_late[bank]);
            term_im[bank] <= 36'(common_late[bank]) - 36'(im_late[bank]);

            // bank sums over the eight words of an entry
            if (tag_first[5]) begin
                bank_re[bank] <= 38'(term_re[bank]);
                bank_im[bank] <= 38'(term_im[bank]);
            end else begin
                bank_re[bank] <= bank_re[bank] + 38'(term_re[bank]);
                bank_im[bank] <= bank_im[bank] + 38'(term_im[bank]);
            end
        end

        if (tag_last[6]) begin
            pair_re[0] <= 39'(bank_re[0]) + 39'(bank_re[1]);
            pair_im[0] <= 39'(bank_im[0]) + 39'(bank_im[1]);
            pair_re[1] <= 39'(bank_re[2]) + 39'(bank_re[3]);
            pair_im[1] <= 39'(bank_im[2]) + 39'(bank_im[3]);
        end
    end

    // stored entry floor(R / 2^22) of the exact 40-bit sum
    assign entry_re = 18'((40'(pair_re[0]) + 40'(pair_re[1])) >>> MATRIX_SHIFT);
    assign entry_im = 18'((40'(pair_im[0]) + 40'(pair_im[1])) >>> MATRIX_SHIFT);

    // matrix writes: one entry every eight cycles, info words in between
    logic entry_write;

    assign entry_write = tag_valid[STAGES-1] && tag_last[STAGES-1];

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            matrix_wr_en <= 1'b0;
            info_pending <= 1'b0;
            info_index   <= '0;
        end else begin
            matrix_wr_en <= entry_write || info_pending;
            if (!entry_write && info_pending) begin
                info_pending <= 1'b0;
                info_index   <= info_index + 1'b1;
            end
            if (tag_valid[1] && tag_diagonal[1] && tag_last[1])
                info_pending <= 1'b1;
            if (state == IDLE)
                info_index <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_valid[1] && tag_diagonal[1])
            info_shift <= {chan_rd_info, info_shift[31:4]};

        matrix_wr_half <= half;
        if (entry_write) begin
            matrix_wr_addr <= tag_entry[STAGES-1];
            matrix_wr_data <= {entry_re, entry_im};
        end else begin
            matrix_wr_addr <= 11'(MATRIX_INFO_BASE) + 11'(info_index);
            matrix_wr_data <= {9'd0, info_shift[26:0]};
        end
    end
endmodule
