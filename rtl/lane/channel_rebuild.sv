// Channel rebuild of one lane. For each valid candidate of the slot buffer,
// in index order, it reads the four beams of its own codebook copy, one entry
// per cycle for both polarizations, and accumulates the 32 raw ports exactly
// on two complex MACs in 64 cycles. The raw ports go into a small LUT RAM
// until the last one has set the candidate's exponent, then they are shifted
// and written into the channel store while the next candidate accumulates.
// Fetches of the next candidate's beams and coefficients hide in the last
// cycles of the current one, so candidates follow each other without gaps.
module channel_rebuild
    import mimo_pkg::*;
(
    input  logic             clk,
    input  logic             reset,

    // problem
    input  logic             start_valid,
    output logic             start_ready,
    input  logic             start_buffer,
    input  logic [2:0]       start_subband,
    input  logic [4:0]       start_problem,
    output logic             done,
    output logic             busy,

    // candidate store
    output logic             cand_rd_en,
    output logic             cand_rd_buffer,
    output logic [10:0]      cand_rd_addr,
    input  logic [63:0]      cand_rd_data,
    input  logic [1:0][47:0] cand_valid,

    // codebook copy
    input  logic             codebook_wr_en,
    input  logic [10:0]      codebook_wr_addr,
    input  logic [31:0]      codebook_wr_data,

    // channel store
    input  logic             chan_fill_ready,
    input  logic             chan_fill_half,
    output logic [3:0]       chan_wr_en,
    output logic             chan_wr_half,
    output logic [8:0]       chan_wr_addr,
    output logic [135:0]     chan_wr_data,
    output logic [26:0]      chan_wr_info,
    output logic             chan_fill_done,
    output logic [5:0]       chan_fill_count,
    output logic [4:0]       chan_fill_problem
);
    // phases of the 64-cycle candidate period
    localparam logic [5:0] PHASE_SEARCH = 6'd52;
    localparam logic [5:0] PHASE_INFO   = 6'd55;
    localparam logic [5:0] PHASE_ROWS   = 6'd59;
    localparam logic [2:0] INFO_ROW     = 3'd7;

    localparam int TAGS = 6;

    typedef enum logic [1:0] {IDLE, RUN, FLUSH} state_t;

    state_t      state;
    logic        alive;
    logic        buffer;
    logic [2:0]  subband;
    logic [4:0]  problem;
    logic        half;
    logic [5:0]  phase;
    logic [47:0] remaining;
    logic [5:0]  compact;

    logic        next_valid;
    logic [5:0]  next_index;
    logic [31:0] next_beams;
    logic [15:0] next_priority;

    logic        current_valid;
    logic [5:0]  current_index;
    logic [5:0]  current_compact;
    logic [31:0] current_beams;
    logic [15:0] current_priority;

    logic [5:0]  previous_index;
    logic [5:0]  previous_compact;
    logic [15:0] previous_priority;

    logic        pipeline_busy;

    assign start_ready = alive && state == IDLE && chan_fill_ready;
    assign busy        = state != IDLE;

    // lowest remaining candidate
    logic [47:0] lowest_bit;
    logic [5:0]  lowest_index;

    assign lowest_bit = remaining & ~(remaining - 48'd1);

    always_comb begin
        lowest_index = '0;
        for (int index = 0; index < CANDIDATES; index++)
            if (lowest_bit[index])
                lowest_index = lowest_index | 6'(index);
    end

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

    // candidate sequence
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            state             <= IDLE;
            alive             <= 1'b0;
            buffer            <= 1'b0;
            subband           <= '0;
            problem           <= '0;
            half              <= 1'b0;
            phase             <= '0;
            remaining         <= '0;
            compact           <= '0;
            next_valid        <= 1'b0;
            next_index        <= '0;
            current_valid     <= 1'b0;
            current_index     <= '0;
            current_compact   <= '0;
            previous_index    <= '0;
            previous_compact  <= '0;
            done              <= 1'b0;
            chan_fill_done    <= 1'b0;
            chan_fill_count   <= '0;
            chan_fill_problem <= '0;
        end else begin
            alive          <= 1'b1;
            done           <= 1'b0;
            chan_fill_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_valid && start_ready) begin
                        buffer        <= start_buffer;
                        subband       <= start_subband;
                        problem       <= start_problem;
                        half          <= chan_fill_half;
                        remaining     <= cand_valid[start_buffer];
                        compact       <= '0;
                        next_valid    <= 1'b0;
                        current_valid <= 1'b0;
                        phase         <= PHASE_SEARCH;
                        state         <= RUN;
                    end
                end

                RUN: begin
                    phase <= phase + 1'b1;

                    if (phase == PHASE_SEARCH) begin
                        next_valid <= remaining != '0;
                        next_index <= lowest_index;
                        remaining  <= remaining & ~lowest_bit;
                    end

                    if (phase == 6'd63) begin
                        previous_index   <= current_index;
                        previous_compact <= current_compact;
                        current_valid    <= next_valid;
                        current_index    <= next_index;
                        current_compact  <= compact;
                        if (next_valid)
                            compact <= compact + 1'b1;
                        else
                            state <= FLUSH;
                    end
                end

                FLUSH: begin
                    if (!pipeline_busy) begin
                        done              <= 1'b1;
                        chan_fill_done    <= 1'b1;
                        chan_fill_count   <= compact;
                        chan_fill_problem <= problem;
                        state             <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Beams and priority of the next candidate come three cycles after the
    // info read and are taken over at the period boundary.
    always_ff @(posedge clk) begin
        if (state == RUN && phase == PHASE_INFO + 6'd3) begin
            next_beams    <= cand_rd_data[31:0];
            next_priority <= cand_rd_data[47:32];
        end
        if (state == RUN && phase == 6'd63) begin
            previous_priority <= current_priority;
            current_beams     <= next_beams;
            current_priority  <= next_priority;
        end
    end

    // candidate store reads: info row, then the four coefficient rows
    // A store read takes three cycles, so the info row is read at phase 55
    // and the rows at 59 to 62, and each row lands as its beam slot's
    // codebook entry does. Enable and address are decoded a cycle ahead,
    // so the EBR's read port takes them from flops.
    logic       info_next;
    logic       rows_next;
    logic [5:0] row_phase;
    logic       row_read;
    logic [2:0] row_arrive;

    assign row_phase = phase - (PHASE_ROWS - 6'd1);
    assign info_next = state == RUN && next_valid && phase == PHASE_INFO - 6'd1;
    assign rows_next = state == RUN && next_valid && row_phase < 6'd4;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            cand_rd_en <= 1'b0;
            row_read   <= 1'b0;
            row_arrive <= '0;
        end else begin
            cand_rd_en <= info_next || rows_next;
            row_read   <= rows_next;
            row_arrive <= {row_arrive[1:0], row_read};
        end
    end

    always_ff @(posedge clk) begin
        cand_rd_addr <= info_next ? {next_index, INFO_ROW, 2'd0} : {next_index, subband, row_phase[1:0]};
    end

    assign cand_rd_buffer = buffer;

    // Coefficient rows rotate through an eight-word LUT RAM, one step per
    // cycle, read at the head and written four words ahead of it. A new row
    // replaces the old one of the same beam slot at the tail in the cycle of
    // that old row's last use, so the head is always the row of the beam slot
    // whose codebook entry arrives. Head and tail never share an address, so
    // the asynchronous read never sees the word being written.
    logic [63:0] coefficient_row [8];
    logic [63:0] coefficient_head;
    logic [2:0]  head_pointer;

    assign coefficient_head = coefficient_row[head_pointer];

    // reset only for four-state runs, since every candidate loads its rows
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            head_pointer <= '0;
        else
            head_pointer <= head_pointer + 1'b1;
    end

    always_ff @(posedge clk) begin
        coefficient_row[{~head_pointer[2], head_pointer[1:0]}] <= row_arrive[2] ? cand_rd_data : coefficient_head;
    end

    // codebook copy and reads
    logic [1:0]  slot;
    logic [7:0]  beam;
    logic [31:0] beam_entry;
    logic        issue;

    assign slot  = phase[1:0];
    assign beam  = current_beams[{~slot, 3'd0} +: 8];
    assign issue = state == RUN && current_valid;

    ram_sdp #(.WIDTH(32), .DEPTH(2048), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1)) codebook (
        .wr_clk(clk),
        .wr_en(codebook_wr_en),
        .wr_addr(codebook_wr_addr),
        .wr_data(codebook_wr_data),
        .rd_clk(clk),
        .rd_en(issue),
        .rd_addr({beam[6:0], phase[5:2]}),
        .rd_data(beam_entry)
    );

    // MAC tags, index r is the tag r + 1 cycles after the codebook read
    logic [TAGS-1:0] tag_valid;
    logic [TAGS-2:0] tag_first;
    logic [TAGS-1:0] tag_last;
    logic [1:0]      tag_unused;
    logic [3:0]      tag_port [TAGS];

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[TAGS-2:0], issue};
    end

    always_ff @(posedge clk) begin
        tag_first   <= {tag_first[TAGS-3:0], slot == 2'd0};
        tag_last    <= {tag_last[TAGS-2:0], slot == 2'd3};
        tag_unused  <= {tag_unused[0], beam[7]};
        tag_port[0] <= phase[5:2];
        for (int stage = 1; stage < TAGS; stage++)
            tag_port[stage] <= tag_port[stage - 1];
    end

    // three-multiplier products c v for both polarizations, sharing v:
    // re = v_re (c_re + c_im) - c_im (v_re + v_im),
    // im = v_re (c_re + c_im) + c_re (v_im - v_re)
    logic signed [15:0] entry_re;
    logic signed [15:0] entry_im;
    logic signed [15:0] v_re;
    logic signed [16:0] v_sum;
    logic signed [16:0] v_diff;
    logic signed [15:0] c_re  [2];
    logic signed [15:0] c_im  [2];
    logic signed [16:0] c_sum [2];
    logic signed [32:0] common_product [2];
    logic signed [32:0] re_product     [2];
    logic signed [32:0] im_product     [2];
    logic signed [33:0] term_re [2];
    logic signed [33:0] term_im [2];
    logic signed [34:0] raw_re  [2];
    logic signed [34:0] raw_im  [2];

    // an unused beam slot contributes zero
    assign entry_re = tag_unused[1] ? 16'sd0 : $signed(beam_entry[31:16]);
    assign entry_im = tag_unused[1] ? 16'sd0 : $signed(beam_entry[15:0]);

    // Each product register is the output register of its multiplier block.
    for (genvar polarization = 0; polarization < 2; polarization++) begin : multipliers
        mult18 #(.A_WIDTH(16), .B_WIDTH(17), .STAGES(1)) common_multiplier (
            .clk(clk), .a(v_re), .b(c_sum[polarization]), .product(common_product[polarization])
        );
        mult18 #(.A_WIDTH(16), .B_WIDTH(17), .STAGES(1)) re_multiplier (
            .clk(clk), .a(c_im[polarization]), .b(v_sum), .product(re_product[polarization])
        );
        mult18 #(.A_WIDTH(16), .B_WIDTH(17), .STAGES(1)) im_multiplier (
            .clk(clk), .a(c_re[polarization]), .b(v_diff), .product(im_product[polarization])
        );
    end

    always_ff @(posedge clk) begin
        // operands
        v_re   <= entry_re;
        v_sum  <= 17'(entry_re) + 17'(entry_im);
        v_diff <= 17'(entry_im) - 17'(entry_re);
        for (int polarization = 0; polarization < 2; polarization++) begin
            c_re[polarization]  <= $signed(coefficient_head[32 * polarization + 16 +: 16]);
            c_im[polarization]  <= $signed(coefficient_head[32 * polarization +: 16]);
            c_sum[polarization] <= 17'($signed(coefficient_head[32 * polarization + 16 +: 16]))
                                 + 17'($signed(coefficient_head[32 * polarization +: 16]));
        end

        for (int polarization = 0; polarization < 2; polarization++) begin
            // terms
            term_re[polarization] <= 34'(common_product[polarization]) - 34'(re_product[polarization]);
            term_im[polarization] <= 34'(common_product[polarization]) + 34'(im_product[polarization]);

            // raw port over the four beam slots
            if (tag_first[4]) begin
                raw_re[polarization] <= 35'(term_re[polarization]);
                raw_im[polarization] <= 35'(term_im[polarization]);
            end else begin
                raw_re[polarization] <= raw_re[polarization] + 35'(term_re[polarization]);
                raw_im[polarization] <= raw_im[polarization] + 35'(term_im[polarization]);
            end
        end
    end

    // raw ports and exponent
    logic        port_done;
    logic        candidate_done;
    logic [69:0] raw_low  [16];
    logic [69:0] raw_high [16];
    logic [34:0] magnitude;

    assign port_done      = tag_valid[5] && tag_last[5];
    assign candidate_done = port_done && tag_port[5] == 4'd15;

    always_ff @(posedge clk) begin
        if (port_done) begin
            raw_low[tag_port[5]]  <= {raw_re[0], raw_im[0]};
            raw_high[tag_port[5]] <= {raw_re[1], raw_im[1]};
        end
    end

    // bit lengths of x XOR (x >> 63), merged by OR since only the longest counts
    always_ff @(posedge clk) begin
        if (port_done)
            magnitude <= (tag_port[5] == 4'd0 ? 35'd0 : magnitude)
                       | 35'(raw_re[0] ^ {35{raw_re[0][34]}}) | 35'(raw_im[0] ^ {35{raw_im[0][34]}})
                       | 35'(raw_re[1] ^ {35{raw_re[1][34]}}) | 35'(raw_im[1] ^ {35{raw_im[1][34]}});
    end

    // s = max(0, L - 16) is the bit length of the magnitude above bit 15.
    // The highest set bit is found as the lowest set bit of the reversed
    // word, which maps onto a carry chain instead of a long priority chain.
    logic [18:0] magnitude_top;
    logic [18:0] top_reversed;
    logic [18:0] top_lowest;
    logic [4:0]  top_length;

    assign magnitude_top = magnitude[34:16];
    assign top_lowest    = top_reversed & ~(top_reversed - 19'd1);

    always_comb begin
        top_length = '0;
        for (int position = 0; position < 19; position++) begin
            top_reversed[position] = magnitude_top[18 - position];
            if (top_lowest[position])
                top_length = top_length | 5'(19 - position);
        end
    end

    // shift and store
    // Ports leave one a cycle, the two polarizations of port q in turn, so
    // port q is read 2q + 2 cycles or more before the next candidate
    // overwrites it and one set of 16 words per polarization is enough.
    logic        drain_active;
    logic [4:0]  drain_step;
    logic        shift_valid;
    logic [4:0]  shift_step;
    logic [4:0]  exponent;
    logic [69:0] shift_raw;
    logic [5:0]  drain_index;
    logic [5:0]  drain_compact;
    logic [15:0] drain_priority;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            drain_active <= 1'b0;
            drain_step   <= '0;
            shift_valid  <= 1'b0;
            chan_wr_en   <= '0;
        end else begin
            shift_valid <= drain_active;
            if (candidate_done) begin
                drain_active <= 1'b1;
                drain_step   <= '0;
            end else if (drain_active) begin
                drain_step <= drain_step + 1'b1;
                if (drain_step == 5'd31)
                    drain_active <= 1'b0;
            end

            // bank {polarization, q[3]}
            chan_wr_en <= '0;
            if (shift_valid)
                chan_wr_en[{shift_step[0], shift_step[4]}] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_active && drain_step == 5'd0) begin
            exponent       <= top_length;
            drain_index    <= previous_index;
            drain_compact  <= previous_compact;
            drain_priority <= previous_priority;
        end
        shift_raw  <= drain_step[0] ? raw_high[drain_step[4:1]] : raw_low[drain_step[4:1]];
        shift_step <= drain_step;

        chan_wr_half <= half;
        chan_wr_addr <= {drain_compact, shift_step[3:1]};
        chan_wr_info <= {drain_index, exponent, drain_priority};
        chan_wr_data <= {4{stored(shift_raw[69:35], exponent), stored(shift_raw[34:0], exponent)}};
    end

    function automatic logic [16:0] stored(input logic [34:0] raw, input logic [4:0] shift);
        return 17'($signed(raw) >>> shift);
    endfunction

    assign pipeline_busy = |tag_valid || drain_active || shift_valid || |chan_wr_en;
endmodule
