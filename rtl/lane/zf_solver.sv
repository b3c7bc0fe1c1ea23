// Zero-forcing solver of one lane. It takes a group from the selector, copies the
// members' channels into its own memory and runs the solver arithmetic as a fixed
// sequence of phases on one complex multiply-accumulate pipeline (zf_datapath),
// with the reciprocal square roots done by zf_rsqrt on a borrowed multiplier. Every
// K x K value lives in two copies of one work memory so that a term reads two
// operands per cycle. The expansion then streams all 256 weight words, and the
// decision record leaves on its own stream while the expansion runs.
module zf_solver
    import zf_pkg::*;
#(
    parameter string SEED_FILE = "rtl/rsqrt_seed.mem"
) (
    input  logic         clk,
    input  logic         reset,

    input  logic         group_valid,
    output logic         group_ready,
    input  logic [35:0]  group_data,
    input  logic         group_last,

    input  logic [31:0]  noise,

    output logic         chan_rd_en,
    output logic         chan_rd_half,
    output logic [8:0]   chan_rd_address,
    input  logic [135:0] chan_rd_data,
    output logic         chan_release,

    output logic         weight_valid,
    input  logic         weight_ready,
    output logic [4:0]   weight_problem,
    output logic [2:0]   weight_layer,
    output logic [4:0]   weight_port,
    output logic [31:0]  weight_data,

    output logic         decision_valid,
    input  logic         decision_ready,
    output logic [31:0]  decision_data,
    output logic         decision_last
);
    typedef enum logic [4:0] {
        IDLE, RECEIVE, NOISE_LOAD, DIAGONAL, SQUARES, EQUILIBRATE, LAMBDA, PIVOT, NUMERATOR,
        INVERSE_DIAGONAL, FACTOR, INVERSE_SUM, INVERSE_SCALE, COLUMN_NORM, UNIT, COMBINE,
        COMBINE_SCALE, LOADED_SQUARE, LOADED_SUM, LOADED_SCALE, COEFFICIENT, GAIN_ROOT,
        GAIN_NORM, GAIN_LOADED, EXPAND, FINISH, DRAIN
    } phase_t;

    phase_t phase;
    phase_t resume;
    phase_t current;
    logic   resume_root;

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

    // problem and members
    logic [4:0]        problem;
    logic [3:0]        count;
    logic              half;
    logic [3:0]        flags;
    logic [31:0]       noise_held;
    logic              loaded;
    logic [5:0]        compact [8];
    logic [5:0]        candidate [8];
    logic [4:0]        exponent [8];

    // rsqrt exponents, block exponents and gains
    logic signed [5:0] root_a [8];
    logic signed [5:0] root_b [8];
    logic signed [5:0] root_e [8];
    logic signed [5:0] root_f [8];
    logic [4:0]        beta [8];
    logic signed [5:0] alpha;
    logic [18:0]       gain [8];

    // op generator loops (x outer, y inner, c column or diagonal) and the slot t within an op
    logic [3:0] x;
    logic [5:0] y;
    logic [5:0] y_plus;
    logic [4:0] t;
    logic [3:0] c;

    // Group receive
    logic [3:0] receive_member;
    logic [2:0] receive_row;
    logic [2:0] receive_column;
    logic       receive_header;
    logic       group_take;
    logic       receive_write;
    logic [8:0] receive_address;
    logic [35:0] receive_data;

    // group_ready is a flop of its own, because it reaches the lane's stage
    // register and the group FIFO's read side
    logic receiving;

    assign group_ready = receiving;
    assign group_take  = group_valid && group_ready;

    // The noise is taken a cycle after the header, so the lane can look it
    // up from its stage register. A group with members has at least two
    // more words, so loaded is set before the last word picks the phase.
    logic header_taken;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            header_taken <= 1'b0;
        else
            header_taken <= group_take && receive_header;
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            receive_header <= 1'b1;
            receive_member <= '0;
            receive_row    <= '0;
            receive_column <= '0;
            receive_write  <= 1'b0;
        end else begin
            receive_write <= 1'b0;
            if (phase == IDLE) begin
                receive_header <= 1'b1;
                receive_member <= '0;
                receive_row    <= '0;
                receive_column <= '0;
            end else if (group_take) begin
                if (receive_header) begin
                    receive_header <= 1'b0;
                end else if (receive_member < count) begin
                    receive_member <= receive_member + 1'b1;
                end else begin
                    receive_write <= 1'b1;
                    if (4'(receive_column) + 1'b1 < count) begin
                        receive_column <= receive_column + 1'b1;
                    end else begin
                        receive_row    <= receive_row + 1'b1;
                        receive_column <= receive_row + 1'b1;
                    end
                end
            end
        end
    end

    // G[m][n] arrives for m <= n and is kept as its conjugate in the lower triangle
    always_ff @(posedge clk) begin
        receive_address <= {3'd0, receive_column, receive_row};
        receive_data    <= {group_data[35:18], -group_data[17:0]};
        if (header_taken) begin
            noise_held <= noise;
            loaded     <= noise != 0;
        end
        if (group_take) begin
            if (receive_header) begin
                problem    <= group_data[4:0];
                count      <= group_last ? 4'd0 : group_data[8:5] > 4'd8 ? 4'd8 : group_data[8:5];
                half       <= group_data[9];
                flags      <= {2'd0, group_data[11:10]};
            end else if (receive_member < count) begin
                compact[receive_member[2:0]]   <= group_data[5:0];
                candidate[receive_member[2:0]] <= group_data[11:6];
                exponent[receive_member[2:0]]  <= group_data[16:12];
            end
        end
    end

    // Channel copy, one read of four banks every four cycles
    logic [5:0]   copy_reads;
    logic [1:0]   copy_cycle;
    logic         copy_active;
    logic         copy_done;
    logic         copy_finish;
    logic [2:0]   copy_arrive;
    logic [5:0]   copy_arrive_index [2];
    logic [135:0] copy_word;
    logic [5:0]   copy_index;
    logic [2:0]   copy_bank;
    logic         copy_write;
    logic [8:0]   copy_address;
    logic [35:0]  copy_data;
    logic [6:0]   copy_total;

    assign copy_total = {count, 3'd0};

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            copy_active  <= 1'b0;
            copy_done    <= 1'b0;
            copy_reads   <= '0;
            copy_cycle   <= '0;
            copy_arrive  <= '0;
            copy_bank    <= 3'd4;
            copy_finish  <= 1'b0;
            chan_release <= 1'b0;
        end else begin
            chan_release <= 1'b0;
            copy_arrive  <= {copy_arrive[1:0], chan_rd_en};
            copy_finish  <= copy_bank == 3'd3 && !copy_active && copy_arrive == 3'd0 && !copy_done;
            if (phase == IDLE) begin
                copy_done  <= 1'b0;
                copy_reads <= '0;
                copy_cycle <= '0;
            end else if (group_take && group_last) begin
                copy_active <= count != 0 && !receive_header;
                if (count == 0 || receive_header) begin
                    copy_done    <= 1'b1;
                    chan_release <= 1'b1;
                end
            end
            if (copy_active) begin
                copy_cycle <= copy_cycle + 1'b1;
                if (copy_cycle == 2'd3)
                    copy_reads <= copy_reads + 1'b1;
                if (7'(copy_reads) == copy_total - 1'b1 && copy_cycle == 2'd3)
                    copy_active <= 1'b0;
            end
            if (copy_arrive[1])
                copy_bank <= '0;
            else if (copy_bank != 3'd4)
                copy_bank <= copy_bank + 1'b1;
            if (copy_finish) begin
                copy_done    <= 1'b1;
                chan_release <= 1'b1;
            end
        end
    end

    assign chan_rd_en      = copy_active && copy_cycle == 2'd0;
    assign chan_rd_half    = half;
    assign chan_rd_address = {compact[copy_reads[5:3]], copy_reads[2:0]};

    always_ff @(posedge clk) begin
        copy_arrive_index[0] <= copy_reads;
        copy_arrive_index[1] <= copy_arrive_index[0];
        if (copy_arrive[1]) begin
            copy_word  <= chan_rd_data;
            copy_index <= copy_arrive_index[1];
        end
    end

    // bank b of the read holds port 8 b + row of member index / 8
    // The bank select is registered in front of the channel memory's write
    // port, so the copy writes a cycle after it selects, and copy_done
    // follows its last write.
    logic [33:0] copy_bank_word;

    always_comb begin
        case (copy_bank[1:0])
            2'd0:    copy_bank_word = copy_word[33:0];
            2'd1:    copy_bank_word = copy_word[67:34];
            2'd2:    copy_bank_word = copy_word[101:68];
            default: copy_bank_word = copy_word[135:102];
        endcase
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            copy_write <= 1'b0;
        else
            copy_write <= copy_bank != 3'd4;
    end

    always_ff @(posedge clk) begin
        copy_address <= {1'b1, copy_index[5:3], copy_bank[1:0], copy_index[2:0]};
        copy_data    <= {copy_bank_word[33], copy_bank_word[33:17], copy_bank_word[16], copy_bank_word[16:0]};
    end

    // Memories
    term_t        term;
    term_t        issued;
    term_t        issued_term;
    logic         issue;
    logic         datapath_write;
    logic [8:0]   datapath_address;
    logic [35:0]  datapath_data;
    logic         work_write;
    logic [8:0]   work_address;
    logic [35:0]  work_data;
    logic [35:0]  work_a_data;
    logic [35:0]  work_b_data;
    logic [35:0]  channel_data;
    logic [8:0]   channel_read_address;
    logic         channel_read;
    logic [6:0]   seed_address;

    logic               root_result_valid;
    logic               root_result_ready;
    logic [17:0]        root_result;
    logic signed [5:0]  root_result_exponent;
    logic [4:0]         root_result_tag;

    always_comb begin
        work_write        = 1'b1;
        root_result_ready = 1'b0;
        if (datapath_write) begin
            work_address = datapath_address;
            work_data    = datapath_data;
        end else if (receive_write) begin
            work_address = receive_address;
            work_data    = receive_data;
        end else begin
            work_write        = root_result_valid;
            root_result_ready = root_result_valid;
            work_address      = {3'd7, 1'b0, root_result_tag[4:3], root_result_tag[2:0]};
            work_data         = {root_result, 18'd0};
        end
    end

    // The EBR output registers are used: their clock-to-out without them takes half a
    // cycle. A work memory is read only for a term, and never at an address that is
    // being written, so the stores need no read-during-write bypass.
    ram_sdp #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1)) work_a (
        .wr_clk(clk), .wr_en(work_write), .wr_addr(work_address), .wr_data(work_data),
        .rd_clk(clk), .rd_en(issued.valid), .rd_addr(issued.a_address), .rd_data(work_a_data)
    );

    ram_sdp #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1)) work_b (
        .wr_clk(clk), .wr_en(work_write), .wr_addr(work_address), .wr_data(work_data),
        .rd_clk(clk), .rd_en(issued.valid), .rd_addr(issued.b_address), .rd_data(work_b_data)
    );

    // Channels above address 256; the rsqrt seeds sit in the first 96 words.
    // Reads are enabled only for a term or the seeds, so that no read meets the
    // copy's write to the same address.
    assign channel_read_address = issued.a_channel ? issued.a_address : {2'd0, seed_address};
    assign channel_read         = issued.a_channel ? issued.valid : 1'b1;

    ram_sdp #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1), .INIT_FILE(SEED_FILE)) channel (
        .wr_clk(clk), .wr_en(copy_write), .wr_addr(copy_address), .wr_data(copy_data),
        .rd_clk(clk), .rd_en(channel_read), .rd_addr(channel_read_address), .rd_data(channel_data)
    );

    // Datapath and rsqrt
    logic               multiply_urgent;
    logic               multiply_request;
    logic               multiply_grant;
    logic [17:0]        multiply_a;
    logic [17:0]        multiply_b;
    logic               product_valid;
    logic [35:0]        product;
    logic               root_valid;
    logic signed [39:0] root_value;
    logic [4:0]         root_tag;
    logic               root_busy;
    logic               gain_valid;
    logic [2:0]         gain_index;
    logic [18:0]        gain_value;
    logic               result_valid;
    logic [31:0]        result_data;
    logic [7:0]         result_tag;
    logic               column_clear;
    logic [5:0]         column_size;
    logic               datapath_busy;

    zf_datapath datapath (
        .clk, .reset(reset_local),
        .term(issued_term),
        .work_a_data, .work_b_data, .channel_data,
        .noise(noise_held),
        .multiply_request, .multiply_grant, .multiply_a, .multiply_b, .product_valid, .product,
        .write_valid(datapath_write), .write_address(datapath_address), .write_data(datapath_data),
        .root_valid, .root_value, .root_tag,
        .gain_valid, .gain_index, .gain_value,
        .weight_valid(result_valid), .weight_data(result_data), .weight_tag(result_tag),
        .column_clear, .column_size,
        .busy(datapath_busy)
    );

    zf_rsqrt root (
        .clk, .reset(reset_local),
        .job_valid(root_valid), .job_value(root_value), .job_tag(root_tag), .busy(root_busy),
        .seed_rd_address(seed_address), .seed_rd_data(channel_data[16:0]),
        .multiply_urgent, .multiply_request, .multiply_grant, .multiply_a, .multiply_b, .product_valid, .product,
        .result_valid(root_result_valid), .result_ready(root_result_ready),
        .result_root(root_result), .result_exponent(root_result_exponent), .result_tag(root_result_tag)
    );

    // rsqrt exponents land next to their roots
    always_ff @(posedge clk) begin
        if (root_result_ready) begin
            case (root_result_tag[4:3])
                ROOT_Y:     root_a[root_result_tag[2:0]] <= root_result_exponent;
                ROOT_U:     root_b[root_result_tag[2:0]] <= root_result_exponent;
                ROOT_V:     root_e[root_result_tag[2:0]] <= root_result_exponent;
                default:    root_f[root_result_tag[2:0]] <= root_result_exponent;
            endcase
        end
        if (gain_valid)
            gain[gain_index] <= gain_value;
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            alpha <= '0;
        else if (phase == RECEIVE)
            alpha <= '0;
        else if (root_result_ready && root_result_tag[4:3] == ROOT_Y && root_result_exponent > alpha)
            alpha <= root_result_exponent;
    end

    // Weight queue, with room reserved for every op in flight
    // Words leave through an output register, so the stream to lane control
    // starts and ends at flip-flops. A pop frees its room in the count a cycle
    // later, which keeps the pop out of the term stage's hold.
    logic [39:0] queue [16];
    logic [4:0]  queue_write;
    logic [4:0]  queue_read;
    logic [4:0]  reserved;
    logic        queue_pop;
    logic        queue_popped;
    logic        queue_empty;
    logic        reserve;
    logic        outputs_idle;
    logic        decision_start;
    logic        decision_busy;

    assign queue_empty    = queue_write == queue_read;
    assign queue_pop      = !queue_empty && (!weight_valid || weight_ready);
    assign weight_problem = problem;

    always_ff @(posedge clk) begin
        if (result_valid)
            queue[queue_write[3:0]] <= {result_tag, result_data};
        if (queue_pop)
            {weight_layer, weight_port, weight_data} <= queue[queue_read[3:0]];
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            queue_write  <= '0;
            queue_read   <= '0;
            queue_popped <= 1'b0;
            reserved     <= '0;
            weight_valid <= 1'b0;
            outputs_idle <= 1'b0;
        end else begin
            if (result_valid)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            if (!weight_valid || weight_ready)
                weight_valid <= !queue_empty;
            queue_popped <= queue_pop;
            reserved     <= reserved + 5'(reserve) - 5'(queue_popped);
            outputs_idle <= reserved == 0 && !weight_valid && !decision_busy;
        end
    end

    // Ops and their terms
    logic [3:0]        x_end;
    logic              issuing_phase;
    logic [1:0]        y_kind;
    logic              y_last;
    logic              x_last;
    logic [3:0]        x_end_less;
    logic              has_ops;
    logic [3:0]        size_less;
    logic [3:0]        size_less_two;
    logic [4:0]        shape_terms;
    logic [4:0]        shape_slots;
    logic [3:0]        members_left;
    logic [3:0]        members_left_d;
    logic              barrier_pending;
    logic              barrier_d;
    logic              drained;
    logic [3:0]        members_past_c;
    logic              hold;
    logic              op_valid;
    logic              slot_last;
    logic              op_expand;
    logic              settled;
    logic [3:0]        root_results;
    logic              row_ready;
    logic              gated_phase;
    logic [4:0]        op_terms;
    logic [4:0]        op_slots;
    logic signed [6:0] shape_first;
    logic signed [6:0] shape_second;
    logic [2:0]        first_source;
    logic              second_f;
    logic signed [6:0] op_shift;
    phase_t            op_phase;
    logic [3:0]        op_row;
    logic [3:0]        op_column;
    logic signed [6:0] op_first;
    logic signed [6:0] op_second;
    logic [3:0]        op_format;
    logic [8:0]        op_address;
    logic [7:0]        op_tag;
    logic [3:0]        size;

    typedef struct packed {
        logic [8:0] a_start;
        logic [8:0] a_jump;
        logic [8:0] a_stride_head;
        logic [8:0] a_stride_body;
        logic [8:0] b_start;
        logic [8:0] b_jump;
        logic [8:0] b_stride_head;
        logic [8:0] b_stride_body;
        logic [4:0] jump_at;
        logic [4:0] jump_gap;
        logic [2:0] a_mode_head;
        logic [2:0] a_mode_body;
        logic [1:0] a_constant;
        logic [2:0] b_mode_head;
        logic [2:0] b_mode_body;
        logic       diagonal;
        logic       alternate;
        logic       shift_odd;
        logic       shift_second;
        logic       shift_jump;
        logic       shift_after_first;
        logic       subtract;
        logic       subtract_body;
        logic [1:0] load;
        logic       a_channel;
    } template_t;

    // term stage: the op's template and the state of its slots
    // The start fields of the template are loaded into the slot state at the
    // pop, so the held copy leaves them unused.
    /* verilator lint_off UNUSEDSIGNAL */
    template_t  op_template;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0] slot_a_address;
    logic [8:0] slot_b_address;
    logic [8:0] slot_a_jump;
    logic [8:0] slot_a_stride;
    logic [8:0] slot_b_stride;
    logic [4:0] slot_until_jump;
    logic       slot_jumped;
    logic       slot_at_jump;
    logic       slot_first;
    logic       slot_second;
    logic       slot_term;
    logic       slot_last_term;
    logic       op_first_column;

    // Indices come in the 4-bit loop width and are always below 8.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [8:0] matrix(input logic [2:0] region, input logic [3:0] row, input logic [3:0] column);
        return {region, row[2:0], column[2:0]};
    endfunction

    function automatic logic [8:0] piece(input logic [2:0] index, input logic [3:0] member);
        return {3'd6, index, member[2:0]};
    endfunction

    function automatic logic [8:0] scalar(input logic [2:0] row, input logic [3:0] member);
        return {3'd7, row, member[2:0]};
    endfunction

    // exponent that an op's shift takes
    localparam logic [2:0] FIRST_A = 3'd0, FIRST_S = 3'd1, FIRST_B = 3'd2, FIRST_B_ROW = 3'd3,
                           FIRST_E = 3'd4, FIRST_BETA = 3'd5, FIRST_BETA_X = 3'd6;

    // memory regions and scalar rows
    localparam logic [2:0] GT = 3'd0, YY = 3'd1, MI = 3'd2, UN = 3'd3, BM = 3'd4, CM = 3'd5;
    localparam logic [2:0] SCALAR_Y = 3'd0, SCALAR_U = 3'd1, SCALAR_V = 3'd2, SCALAR_KAPPA = 3'd3,
                           SCALAR_LAMBDA = 3'd4, SCALAR_LOAD = 3'd5, SCALAR_DIAGONAL = 3'd6;

    function automatic logic [7:0] root_job(input logic [1:0] kind, input logic [3:0] member);
        return {3'd0, kind, member[2:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    assign size = count;

    // Shift of an op's result, the same for all of its terms, so formed when the op is taken
    function automatic logic signed [6:0] result_shift(input phase_t kind, input logic [3:0] row,
                                                       input logic [3:0] column, input logic signed [6:0] first,
                                                       input logic signed [6:0] second, input logic signed [5:0] top,
                                                       input logic [3:0] members);
        case (kind)
            NOISE_LOAD:                  return first * 7'sd2 - 7'sd18;
            EQUILIBRATE:                 return column == row ? 7'sd32 - first * 7'sd2 : 7'sd30 - first - second;
            LAMBDA:                      return 7'sd32 - first * 7'sd2;
            INVERSE_DIAGONAL, INVERSE_SCALE, UNIT:
                                         return 7'sd16 - first;
            FACTOR:                      return 7'sd33 - first;
            COMBINE_SCALE:               return first;
            LOADED_SUM:                  return 7'sd45 - first * 7'sd2;
            COEFFICIENT:                 return 7'sd17 + 7'(top) - first;
            GAIN_ROOT:                   return 7'sd33 - first * 7'sd2;
            GAIN_NORM:                   return 7'sd16;
            SQUARES, INVERSE_SUM, LOADED_SCALE, GAIN_LOADED:
                                         return 7'sd17;
            EXPAND:                      return row < members ? 7'sd42 - 7'(top) - first - second : 7'sd0;
            default:                     return 7'sd0;
        endcase
    endfunction

    // Term of the current slot, from the op's template and its slot state,
    // so that no phase decode sits between the op registers and the issued
    // term.
    always_comb begin
        term            = '0;
        term.valid      = op_valid && slot_term;
        term.first      = slot_first;
        term.last       = slot_last_term;
        term.load       = op_template.load;
        term.a_channel  = op_template.a_channel;
        term.a_address  = slot_a_address;
        term.b_address  = slot_b_address;
        term.subtract   = op_template.subtract || op_template.subtract_body && slot_jumped;
        term.shift      = op_template.shift_odd && t[0] || op_template.shift_second && slot_second
                       || op_template.shift_jump && slot_at_jump || op_template.shift_after_first && !slot_first;
        term.a_constant = op_template.a_constant;

        if (op_template.diagonal) begin
            case (t[1:0])
                2'd0:    term.a_mode = loaded ? A_HIGH : A_CONSTANT;
                2'd1:    term.a_mode = loaded ? A_LOW : A_CONSTANT;
                2'd2:    term.a_mode = A_COMPLEX;
                default: term.a_mode = A_CONSTANT;
            endcase
            if (t[1:0] == 2'd3)
                term.a_constant = CONSTANT_TWO;
            term.b_mode = t[1:0] == 2'd2 ? B_FOUR : B_ONE;
        end else begin
            if (op_template.alternate)
                term.a_mode = t[0] ? A_LOW : A_HIGH;
            else
                term.a_mode = slot_jumped ? op_template.a_mode_body : op_template.a_mode_head;
            term.b_mode = slot_jumped ? op_template.b_mode_body : op_template.b_mode_head;
        end

        term.post.format  = op_format;
        term.post.address = op_address;
        term.post.tag     = op_tag;
    end

    // Terms and slots of an op of the given phase
    function automatic logic [9:0] op_size(input phase_t kind);
        logic [4:0] terms;
        logic [4:0] slots;
        terms = 5'd1;
        slots = 5'd1;
        case (kind)
            DIAGONAL: begin
                terms = 5'd4;
                slots = 5'd5;
            end
            SQUARES: begin
                terms = 5'd2;
                slots = 5'd2;
            end
            EQUILIBRATE: begin
                if (y[3:0] == x) begin
                    terms = 5'd2;
                    slots = 5'd3;
                end
            end
            LAMBDA, INVERSE_SCALE: begin
                terms = 5'd2;
                slots = 5'd2;
            end
            PIVOT: begin
                terms = c == 0 ? 5'd3 : 5'(c) + 5'd2;
                slots = terms;
            end
            NUMERATOR: begin
                terms = c == 0 ? 5'd2 : 5'(c) + 5'd1;
                slots = terms + 5'd2;
            end
            FACTOR: begin
                terms = 5'd3;
                slots = 5'd3;
            end
            INVERSE_SUM: begin
                terms = 5'(c);
                slots = terms + 5'd1;
            end
            COLUMN_NORM: begin
                terms = 5'(members_left);
                slots = terms;
            end
            COMBINE: begin
                terms = 5'(x > c ? members_left : members_past_c);
                slots = terms;
            end
            LOADED_SQUARE:
                slots = 5'd3;
            LOADED_SUM: begin
                terms = {size, 1'b0} + 5'(size);
                slots = terms;
            end
            GAIN_ROOT: begin
                terms = 5'd2;
                slots = 5'd3;
            end
            GAIN_NORM: begin
                terms = 5'd2;
                slots = loaded ? 5'd3 : 5'd2;
            end
            GAIN_LOADED: begin
                terms = 5'd2;
                slots = 5'd2;
            end
            EXPAND: begin
                if (x < size) begin
                    terms = 5'(size);
                    slots = terms;
                end
            end
            default: ;
        endcase
        return {terms, slots};
    endfunction

    // Op generator: exponents of the op's final shift, read here to keep them off the term path
    always_comb begin
        case (first_source)
            FIRST_S:       shape_first = 7'(exponent[x[2:0]]);
            FIRST_B:       shape_first = 7'(root_b[c[2:0]]);
            FIRST_B_ROW:   shape_first = 7'(root_b[3'(x + c)]);
            FIRST_E:       shape_first = 7'(root_e[x[2:0]]);
            FIRST_BETA:    shape_first = 7'(beta[c[2:0]]);
            FIRST_BETA_X:  shape_first = 7'(beta[x[2:0]]);
            default:       shape_first = 7'(root_a[x[2:0]]);
        endcase
        shape_second = 7'(root_a[y[2:0]]);
        if (second_f)
            shape_second = loaded ? 7'(root_f[x[2:0]]) + 7'sd1 : 7'sd0;
    end

    // Which exponent an op's shift takes, registered from the phase (or the phase
    // a drain resumes) so that no phase decode sits in front of the exponent reads
    always_ff @(posedge clk) begin
        case (current)
            NOISE_LOAD:                first_source <= FIRST_S;
            INVERSE_DIAGONAL, FACTOR:  first_source <= FIRST_B;
            INVERSE_SCALE:             first_source <= FIRST_B_ROW;
            UNIT:                      first_source <= FIRST_E;
            COMBINE_SCALE, LOADED_SUM: first_source <= FIRST_BETA;
            EXPAND:                    first_source <= FIRST_BETA_X;
            default:                   first_source <= FIRST_A;
        endcase
        second_f <= current == EXPAND;
    end

    // how the inner index runs: once, up to the row, over the members or over the ports
    localparam logic [1:0] Y_ONCE = 2'd0, Y_ROW = 2'd1, Y_MEMBERS = 2'd2, Y_PORTS = 2'd3;

    function automatic logic [1:0] kind_of(input phase_t next);
        case (next)
            SQUARES, EQUILIBRATE: return Y_ROW;
            UNIT, COEFFICIENT:    return Y_MEMBERS;
            EXPAND:               return Y_PORTS;
            default:              return Y_ONCE;
        endcase
    endfunction

    // op count of a phase, set when the phase starts
    function automatic logic [3:0] limit_of(input phase_t next, input logic [3:0] column, input logic [3:0] members);
        case (next)
            PIVOT, INVERSE_DIAGONAL, LOADED_SUM: return 4'd1;
            INVERSE_SUM, INVERSE_SCALE:          return members - column;
            EXPAND:                              return 4'd8;
            IDLE, RECEIVE, FINISH, DRAIN:        return 4'd0;
            default:                             return members;
        endcase
    endfunction

    // Result of the op: the same for all of its terms, so formed when it is generated
    logic [3:0] shape_format;
    logic [8:0] shape_address;
    logic [7:0] shape_tag;

    function automatic logic [20:0] op_result(input phase_t kind);
        logic [3:0] format;
        logic [8:0] address;
        logic [7:0] tag;
        logic [3:0] row;
        format  = FORMAT_SATURATE;
        address = '0;
        tag     = '0;
        row     = x + c;
        case (kind)
            NOISE_LOAD: begin
                format  = FORMAT_CLAMP;
                address = scalar(SCALAR_LOAD, x);
            end
            DIAGONAL: begin
                format  = FORMAT_PIECES2_ROOT;
                address = piece(3'd5, x);
                tag     = root_job(ROOT_Y, x);
            end
            SQUARES: begin
                format  = FORMAT_RAW;
                address = matrix(YY, x, y[3:0]);
            end
            EQUILIBRATE:
                if (y[3:0] == x) begin
                    format  = FORMAT_PIECES2;
                    address = scalar(SCALAR_DIAGONAL, x);
                end else begin
                    address = matrix(GT, x, y[3:0]);
                end
            LAMBDA: begin
                format  = FORMAT_RAW;
                address = scalar(SCALAR_LAMBDA, x);
            end
            PIVOT: begin
                format = FORMAT_ROOT;
                tag    = root_job(ROOT_U, c);
            end
            NUMERATOR: begin
                format  = FORMAT_PIECES3;
                address = piece(3'd0, x);
            end
            INVERSE_DIAGONAL:
                address = matrix(MI, c, c);
            FACTOR:
                address = matrix(GT, x, c);
            INVERSE_SUM: begin
                format  = FORMAT_PIECES2;
                address = piece(3'd3, row);
            end
            INVERSE_SCALE:
                address = matrix(MI, row, x);
            COLUMN_NORM: begin
                format = FORMAT_ROOT;
                tag    = root_job(ROOT_V, x);
            end
            UNIT:
                address = matrix(UN, y[3:0], x);
            COMBINE: begin
                format = FORMAT_BUFFER;
                tag    = {5'd0, x[2:0]};
            end
            COMBINE_SCALE, LOADED_SCALE:
                address = matrix(BM, x, c);
            LOADED_SQUARE: begin
                format  = FORMAT_PIECES3;
                address = piece(3'd0, x);
            end
            LOADED_SUM: begin
                format = FORMAT_ROOT_LOADED;
                tag    = root_job(ROOT_KAPPA, c);
            end
            COEFFICIENT:
                address = matrix(CM, x, y[3:0]);
            GAIN_ROOT: begin
                format  = FORMAT_PIECES2;
                address = piece(3'd0, x);
            end
            GAIN_NORM: begin
                format  = loaded ? FORMAT_PIECES2 : FORMAT_GAIN;
                address = piece(3'd3, x);
                tag     = {5'd0, x[2:0]};
            end
            GAIN_LOADED: begin
                format = FORMAT_GAIN;
                tag    = {5'd0, x[2:0]};
            end
            EXPAND: begin
                format = FORMAT_WEIGHT;
                tag    = {x[2:0], y[4:0]};
            end
            default: ;
        endcase
        return {format, address, tag};
    endfunction

    // Term template of the op. The operand addresses start at a_start and
    // b_start and move by their strides every slot. At slot jump_at they are
    // reloaded from a_jump and b_jump, and again every jump_gap slots (a_jump
    // moving down a piece each time), and the modes and strides change from
    // their head to their body values at the first jump. The diagonal
    // op, whose four slots differ, and the ops that alternate the halves of a
    // split word take their modes from the slot index instead.
    localparam logic [8:0] STRIDE_COLUMN = 9'd1;
    localparam logic [8:0] STRIDE_ROW    = 9'd8;
    localparam logic [8:0] STRIDE_PIECE  = 9'h1F8;
    localparam logic [8:0] STRIDE_PORTS  = 9'd32;

    template_t shape_template;

    function automatic template_t op_pattern(input phase_t kind);
        template_t  pattern;
        logic [3:0] row;
        row = x + c;
        pattern             = '0;
        pattern.load        = LOAD_NONE;
        pattern.a_constant  = CONSTANT_ZERO;
        pattern.a_mode_head = A_COMPLEX;
        pattern.a_mode_body = A_COMPLEX;
        pattern.b_mode_head = B_COMPLEX;
        pattern.b_mode_body = B_COMPLEX;

        case (kind)
            NOISE_LOAD:
                pattern.load = LOAD_NOISE;

            DIAGONAL: begin
                pattern.diagonal     = 1'b1;
                pattern.shift_second = 1'b1;
                pattern.a_start      = scalar(SCALAR_LOAD, x);
                pattern.jump_at      = 5'd2;
                pattern.a_jump       = matrix(GT, x, x);
            end

            SQUARES: begin
                pattern.alternate   = 1'b1;
                pattern.shift_odd   = 1'b1;
                pattern.a_start     = scalar(SCALAR_Y, x);
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = scalar(SCALAR_Y, y[3:0]);
            end

            EQUILIBRATE: begin
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = matrix(YY, x, y[3:0]);
                if (y[3:0] == x) begin
                    pattern.shift_odd     = 1'b1;
                    pattern.a_start       = piece(3'd6, x);
                    pattern.a_stride_head = STRIDE_PIECE;
                end else begin
                    pattern.a_start = matrix(GT, x, y[3:0]);
                end
            end

            LAMBDA: begin
                pattern.alternate   = 1'b1;
                pattern.shift_odd   = 1'b1;
                pattern.a_start     = scalar(SCALAR_LOAD, x);
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = matrix(YY, x, x);
            end

            // scalar row 7, the diagonal piece, then L[c][j] for j < c
            PIVOT: begin
                pattern.shift_second  = 1'b1;
                pattern.shift_jump    = 1'b1;
                pattern.a_start       = scalar(3'd7, c);
                pattern.a_stride_head = STRIDE_PIECE;
                pattern.b_mode_head   = B_ONE;
                pattern.jump_at       = 5'd2;
                if (c == 0) begin
                    pattern.a_mode_body = A_CONSTANT;
                    pattern.b_mode_body = B_ONE;
                end else begin
                    pattern.subtract_body = 1'b1;
                    pattern.b_mode_body   = B_CONJUGATE;
                    pattern.a_jump        = matrix(GT, c, 4'd0);
                    pattern.a_stride_body = STRIDE_COLUMN;
                    pattern.b_jump        = matrix(GT, c, 4'd0);
                    pattern.b_stride_body = STRIDE_COLUMN;
                end
            end

            // T[x][c], then L[x][j] conj(L[c][j]) for j < c
            NUMERATOR: begin
                pattern.shift_jump  = 1'b1;
                pattern.a_start     = matrix(GT, x, c);
                pattern.b_mode_head = B_ONE;
                pattern.jump_at     = 5'd1;
                if (c == 0) begin
                    pattern.a_mode_body = A_CONSTANT;
                    pattern.b_mode_body = B_ONE;
                end else begin
                    pattern.subtract_body = 1'b1;
                    pattern.b_mode_body   = B_CONJUGATE;
                    pattern.a_jump        = matrix(GT, x, 4'd0);
                    pattern.a_stride_body = STRIDE_COLUMN;
                    pattern.b_jump        = matrix(GT, c, 4'd0);
                    pattern.b_stride_body = STRIDE_COLUMN;
                end
            end

            INVERSE_DIAGONAL: begin
                pattern.a_mode_head = A_CONSTANT;
                pattern.a_constant  = CONSTANT_QUARTER;
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = scalar(SCALAR_U, c);
            end

            FACTOR: begin
                pattern.shift_after_first = 1'b1;
                pattern.a_start           = piece(3'd2, x);
                pattern.a_stride_head     = STRIDE_PIECE;
                pattern.b_mode_head       = B_SPLIT;
                pattern.b_start           = scalar(SCALAR_U, c);
            end

            INVERSE_SUM: begin
                pattern.a_start       = matrix(GT, row, x);
                pattern.a_stride_head = STRIDE_COLUMN;
                pattern.b_start       = matrix(MI, x, x);
                pattern.b_stride_head = STRIDE_ROW;
            end

            INVERSE_SCALE: begin
                pattern.shift_odd     = 1'b1;
                pattern.subtract      = 1'b1;
                pattern.a_start       = piece(3'd4, row);
                pattern.a_stride_head = STRIDE_PIECE;
                pattern.b_mode_head   = B_SPLIT;
                pattern.b_start       = scalar(SCALAR_U, row);
            end

            COLUMN_NORM: begin
                pattern.a_start       = matrix(MI, x, x);
                pattern.a_stride_head = STRIDE_ROW;
                pattern.b_mode_head   = B_CONJUGATE;
                pattern.b_start       = matrix(MI, x, x);
                pattern.b_stride_head = STRIDE_ROW;
            end

            UNIT: begin
                pattern.a_start     = matrix(MI, y[3:0], x);
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = scalar(SCALAR_V, x);
            end

            COMBINE: begin
                pattern.a_mode_head   = A_CONJUGATE;
                pattern.a_start       = matrix(MI, x > c ? x : c, x);
                pattern.a_stride_head = STRIDE_ROW;
                pattern.b_start       = matrix(UN, x > c ? x : c, c);
                pattern.b_stride_head = STRIDE_ROW;
            end

            COMBINE_SCALE: begin
                pattern.load    = LOAD_BUFFER;
                pattern.a_start = {6'd0, x[2:0]};
            end

            LOADED_SQUARE: begin
                pattern.a_start     = matrix(BM, x, c);
                pattern.b_mode_head = B_CONJUGATE;
                pattern.b_start     = matrix(BM, x, c);
            end

            // lambda_j times the pieces of |B[j][c]|^2, from the top piece down
            LOADED_SUM: begin
                pattern.shift_jump    = 1'b1;
                pattern.a_start       = piece(3'd2, 4'd0);
                pattern.a_stride_head = STRIDE_COLUMN;
                pattern.a_stride_body = STRIDE_COLUMN;
                pattern.a_jump        = piece(3'd1, 4'd0);
                pattern.b_mode_head   = B_SPLIT;
                pattern.b_mode_body   = B_SPLIT;
                pattern.b_start       = scalar(SCALAR_LAMBDA, 4'd0);
                pattern.b_stride_head = STRIDE_COLUMN;
                pattern.b_stride_body = STRIDE_COLUMN;
                pattern.b_jump        = scalar(SCALAR_LAMBDA, 4'd0);
                pattern.jump_at       = 5'(size);
                pattern.jump_gap      = 5'(size);
            end

            LOADED_SCALE: begin
                pattern.a_start     = matrix(BM, x, c);
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = scalar(SCALAR_KAPPA, c);
            end

            COEFFICIENT: begin
                pattern.a_start     = matrix(BM, x, y[3:0]);
                pattern.b_mode_head = B_SPLIT;
                pattern.b_start     = scalar(SCALAR_Y, x);
            end

            GAIN_ROOT: begin
                pattern.shift_odd     = 1'b1;
                pattern.a_start       = piece(3'd6, x);
                pattern.a_stride_head = STRIDE_PIECE;
                pattern.b_mode_head   = B_SPLIT;
                pattern.b_start       = scalar(SCALAR_Y, x);
            end

            GAIN_NORM: begin
                pattern.shift_odd     = 1'b1;
                pattern.a_start       = piece(3'd1, x);
                pattern.a_stride_head = STRIDE_PIECE;
                pattern.b_mode_head   = B_SPLIT;
                pattern.b_start       = scalar(SCALAR_V, x);
            end

            GAIN_LOADED: begin
                pattern.shift_odd     = 1'b1;
                pattern.a_start       = piece(3'd4, x);
                pattern.a_stride_head = STRIDE_PIECE;
                pattern.b_mode_head   = B_SPLIT;
                pattern.b_start       = scalar(SCALAR_KAPPA, x);
            end

            // conj(h_j[n]) C[j][x] over the members j, for port n = y
            EXPAND: begin
                if (x < size) begin
                    pattern.a_channel     = 1'b1;
                    pattern.a_mode_head   = A_CONJUGATE;
                    pattern.a_start       = {1'b1, 3'd0, y[4:0]};
                    pattern.a_stride_head = STRIDE_PORTS;
                    pattern.b_start       = matrix(CM, 4'd0, x);
                    pattern.b_stride_head = STRIDE_ROW;
                end else begin
                    pattern.a_mode_head = A_CONSTANT;
                    pattern.b_mode_head = B_ONE;
                end
            end

            default: ;
        endcase
        return pattern;
    endfunction

    // One-hot kind of the generator's phase, registered from current. The
    // generator takes no op in the first two cycles of a phase, and a drain
    // holds current at the phase it resumes, so the kind is settled whenever
    // an op is taken. Each output of the generator is then an AND-OR of the
    // kinds instead of a decode of the phase.
    localparam int PHASES = int'(DRAIN) + 1;

    logic [PHASES-1:0] kind;
    logic [9:0]        shape_size;
    logic [20:0]       shape_result;

    always_ff @(posedge clk)
        kind <= PHASES'(1) << current;

    always_comb begin
        shape_size     = '0;
        shape_result   = '0;
        shape_template = '0;
        for (int index = 0; index < PHASES; index++) begin
            if (kind[index]) begin
                shape_size     = shape_size | op_size(phase_t'(index));
                shape_result   = shape_result | op_result(phase_t'(index));
                shape_template = shape_template | op_pattern(phase_t'(index));
            end
        end
        {shape_terms, shape_slots}               = shape_size;
        {shape_format, shape_address, shape_tag} = shape_result;
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (!reset && !reset_local && take && kind != PHASES'(1) << phase)
            $error("op taken in phase %0d with kind %b", phase, kind);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    logic generate_valid;
    logic take;
    logic pop;
    logic op_done;
    logic fence;

    // Ops pass from the generator to the term stage through a two-entry queue, so
    // that neither side's control waits on the other's within a cycle.
    typedef struct packed {
        phase_t            phase;
        logic [3:0]        x;
        logic [4:0]        y;
        logic [4:0]        terms;
        logic [4:0]        slots;
        logic signed [6:0] first;
        logic signed [6:0] second;
        logic [3:0]        format;
        logic [8:0]        address;
        logic [7:0]        tag;
        logic              barrier;
        template_t         pattern;
    } op_t;

    op_t        ops_first;
    op_t        ops_second;
    op_t        op_next;
    logic       ops_write;
    logic       ops_read;
    logic [1:0] ops_count;

    // Rows of the squares and columns of the unit columns wait for their rsqrt.
    assign generate_valid = issuing_phase && settled && has_ops && (!gated_phase || row_ready);
    assign take           = generate_valid && ops_count != 2'd2;
    assign op_done        = slot_last && !hold;
    // The first op of a phase that reads the previous one's results is held at the
    // head of the queue until the pipeline has drained.
    assign pop            = ops_count != 0 && (!op_valid || op_done) && (!op_next.barrier || drained);
    // The empty-pipeline flags are registered. Nothing enters the pipeline while a
    // phase drains, so a flag a cycle old is still true.
    logic root_idle;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            fence     <= 1'b0;
            drained   <= 1'b0;
            root_idle <= 1'b0;
        end else begin
            fence     <= !take && ops_count == 0 && !op_valid && !issued.valid && !issue && !datapath_busy;
            drained   <= !pop && !op_valid && !issued.valid && !issue && !datapath_busy;
            root_idle <= !root_busy && !root_result_valid && !root_valid;
        end
    end
    assign op_next        = ops_read ? ops_second : ops_first;

    always_ff @(posedge clk) begin
        if (take && !ops_write)
            ops_first <= '{phase, x, y[4:0], shape_terms, shape_slots, shape_first, shape_second, shape_format,
                          shape_address, shape_tag, barrier_pending, shape_template};
        if (take && ops_write)
            ops_second <= '{phase, x, y[4:0], shape_terms, shape_slots, shape_first, shape_second, shape_format,
                          shape_address, shape_tag, barrier_pending, shape_template};
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            ops_write <= 1'b0;
            ops_read  <= 1'b0;
            ops_count <= '0;
        end else begin
            if (take)
                ops_write <= !ops_write;
            if (pop)
                ops_read <= !ops_read;
            ops_count <= ops_count + 2'(take) - 2'(pop);
        end
    end

    // Term stage: one slot per cycle, a term in the first op_terms slots
    // An urgent rsqrt request stalls the terms a cycle late; its grant waits for the gap anyway.
    logic request_seen;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            request_seen <= 1'b0;
        else
            request_seen <= multiply_urgent && !multiply_grant;
    end

    // The full test of the weight queue is a flip-flop kept equal to
    // reserved == 16, so that the hold, and with it the pop of the op queue,
    // does not wait for a compare of the count. No room is reserved while the
    // count is full, because the hold stops the expansion's terms.
    logic reserved_full;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            reserved_full <= 1'b0;
        else if (reserved_full)
            reserved_full <= !queue_popped;
        else
            reserved_full <= reserved == 5'd15 && reserve && !queue_popped;
    end

    assign hold = request_seen || op_expand && (reserved_full || !copy_done);

    assign issue = term.valid && !hold;

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            op_valid  <= 1'b0;
            t         <= '0;
            slot_last <= 1'b0;
        end else if (pop) begin
            op_valid  <= 1'b1;
            t         <= '0;
            slot_last <= op_next.slots == 5'd1;
        end else if (op_valid && !hold) begin
            t         <= t + 1'b1;
            slot_last <= t + 5'd2 == op_slots;
            if (op_done)
                op_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            op_expand <= op_next.phase == EXPAND;
            op_terms  <= op_next.terms;
            op_slots  <= op_next.slots;
            op_phase  <= op_next.phase;
            op_row    <= op_next.x;
            op_column <= op_next.y[3:0];
            op_first  <= op_next.first;
            op_second <= op_next.second;
            op_format  <= op_next.format;
            op_address <= op_next.address;
            op_tag     <= op_next.tag;
        end
    end

    // The op's shift is formed in the cycle after each of its terms is issued,
    // from the registered op, and joins the term at the datapath's input, so
    // that neither the pop nor the op queue's select sits in front of its
    // adders. alpha, the only input that changes during a problem, is final
    // before the first op that reads it.
    always_ff @(posedge clk)
        op_shift <= result_shift(op_phase, op_row, op_column, op_first, op_second, alpha, size);

    always_comb begin
        issued_term            = issued;
        issued_term.post.shift = op_shift;
    end

    // slot state of the op's terms
    logic advance;
    logic slot_jump;

    assign advance   = op_valid && !hold;
    assign slot_jump = slot_until_jump == 5'd1;

    always_ff @(posedge clk) begin
        if (pop) begin
            op_template     <= op_next.pattern;
            op_first_column <= op_next.phase == COMBINE && op_next.x == 0;
            slot_a_address  <= op_next.pattern.a_start;
            slot_b_address  <= op_next.pattern.b_start;
            slot_a_jump     <= op_next.pattern.a_jump;
            slot_a_stride   <= op_next.pattern.a_stride_head;
            slot_b_stride   <= op_next.pattern.b_stride_head;
            slot_until_jump <= op_next.pattern.jump_at;
            slot_jumped     <= 1'b0;
            slot_at_jump    <= 1'b0;
            slot_first      <= 1'b1;
            slot_second     <= 1'b0;
            slot_term       <= op_next.terms != 0;
            slot_last_term  <= op_next.terms == 5'd1;
        end else if (advance) begin
            slot_first     <= 1'b0;
            slot_second    <= slot_first;
            slot_term      <= t + 5'd1 < op_terms;
            slot_last_term <= t + 5'd2 == op_terms;
            slot_at_jump   <= slot_jump;
            if (slot_jump) begin
                slot_a_address  <= slot_a_jump;
                slot_b_address  <= op_template.b_jump;
                slot_a_jump     <= slot_a_jump + STRIDE_PIECE;
                slot_a_stride   <= op_template.a_stride_body;
                slot_b_stride   <= op_template.b_stride_body;
                slot_until_jump <= op_template.jump_gap;
                slot_jumped     <= 1'b1;
            end else begin
                slot_a_address <= slot_a_address + slot_a_stride;
                slot_b_address <= slot_b_address + slot_b_stride;
                if (slot_until_jump != 0)
                    slot_until_jump <= slot_until_jump - 1'b1;
            end
        end
    end

    // The issued term addresses the memories, whose data meets it in the datapath two cycles later.
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            issued <= '0;
        end else begin
            issued       <= term;
            issued.valid <= issue;
        end
    end

    assign reserve      = issue && op_expand && slot_first;
    assign column_clear = op_valid && op_first_column && slot_first;

    // next phase after the current one, with the wait it needs
    phase_t            next_phase;
    logic              next_fence;
    logic              next_root;
    logic [3:0]        next_c;

    always_comb begin
        next_phase = IDLE;
        next_fence = 1'b1;
        next_root  = 1'b0;
        next_c     = c;
        case (current)
            NOISE_LOAD:  next_phase = DIAGONAL;
            DIAGONAL: begin
                next_phase = SQUARES;
                next_fence = 1'b0;
            end
            SQUARES:     next_phase = EQUILIBRATE;
            EQUILIBRATE: begin
                next_phase = loaded ? LAMBDA : PIVOT;
                next_c     = '0;
            end
            LAMBDA: begin
                next_phase = PIVOT;
                next_c     = '0;
            end
            PIVOT: begin
                next_phase = NUMERATOR;
                next_fence = 1'b0;
            end
            NUMERATOR: begin
                next_phase = INVERSE_DIAGONAL;
                next_root  = 1'b1;
            end
            INVERSE_DIAGONAL: begin
                next_phase = FACTOR;
                next_fence = 1'b0;
            end
            FACTOR: begin
                if (c < size_less) begin
                    next_phase = PIVOT;
                    next_c     = c + 1'b1;
                end else if (size > 4'd1) begin
                    next_phase = INVERSE_SUM;
                    next_c     = 4'd1;
                end else begin
                    next_phase = COLUMN_NORM;
                end
            end
            INVERSE_SUM: next_phase = INVERSE_SCALE;
            INVERSE_SCALE: begin
                if (c < size_less) begin
                    next_phase = INVERSE_SUM;
                    next_c     = c + 1'b1;
                end else begin
                    next_phase = COLUMN_NORM;
                end
            end
            COLUMN_NORM: begin
                next_phase = UNIT;
                next_fence = 1'b0;
            end
            UNIT: begin
                next_phase = COMBINE;
                next_c     = '0;
            end
            COMBINE: next_phase = COMBINE_SCALE;
            COMBINE_SCALE: begin
                if (c < size_less) begin
                    next_phase = COMBINE;
                    next_c     = c + 1'b1;
                    next_fence = 1'b0;
                end else if (loaded) begin
                    next_phase = LOADED_SQUARE;
                    next_c     = '0;
                end else begin
                    next_phase = COEFFICIENT;
                end
            end
            LOADED_SQUARE: next_phase = LOADED_SUM;
            LOADED_SUM: begin
                next_phase = LOADED_SCALE;
                next_root  = 1'b1;
            end
            LOADED_SCALE: begin
                if (c < size_less) begin
                    next_phase = LOADED_SQUARE;
                    next_c     = c + 1'b1;
                    next_fence = 1'b0;
                end else begin
                    next_phase = COEFFICIENT;
                end
            end
            COEFFICIENT: begin
                next_phase = GAIN_ROOT;
                next_fence = 1'b0;
            end
            GAIN_ROOT:   next_phase = GAIN_NORM;
            GAIN_NORM:   next_phase = loaded ? GAIN_LOADED : EXPAND;
            GAIN_LOADED: next_phase = EXPAND;
            EXPAND:      next_phase = FINISH;
            default: ;
        endcase
    end


    function automatic logic [3:0] first_x(input phase_t next, input logic [3:0] column);
        return next inside {NUMERATOR, FACTOR} ? column + 1'b1 : 4'd0;
    endfunction

    // The successor of a phase and its limits are registered during the phase's
    // first two cycles, in which the generator takes no op.
    logic [3:0] resume_x_end;
    logic       resume_issuing;
    phase_t     after_phase;
    logic       after_fence;
    logic       after_barrier;
    logic       after_wait;
    logic       after_ordered;
    logic       after_root;
    logic [3:0] after_c;
    logic [3:0] after_x;
    logic [3:0] after_left;
    logic [3:0] after_x_end;
    logic       after_issuing;
    logic [1:0] after_kind;
    logic [1:0] phase_age;

    function automatic logic issuing_of(input phase_t next);
        return !(next inside {IDLE, RECEIVE, FINISH, DRAIN});
    endfunction

    logic [3:0] resume_x;
    logic [3:0] resume_left;
    logic [1:0] resume_kind;

    // resume and c hold still while a phase drains
    always_ff @(posedge clk) begin
        resume_x       <= first_x(resume, c);
        resume_left    <= size - first_x(resume, c);
        resume_x_end   <= limit_of(resume, c, size);
        resume_issuing <= issuing_of(resume);
        resume_kind    <= kind_of(resume);
    end

    always_ff @(posedge clk) begin
        after_phase   <= next_phase;
        after_wait    <= next_root;
        after_ordered <= next_fence;
        after_fence   <= after_wait || after_ordered && after_phase inside {COMBINE_SCALE, EXPAND, FINISH};
        after_barrier <= after_ordered;
        after_root    <= after_wait;
        after_c       <= next_c;
        after_x       <= first_x(after_phase, after_c);
        after_left    <= size - first_x(after_phase, after_c);
        after_x_end   <= limit_of(after_phase, after_c, size);
        after_issuing <= issuing_of(after_phase);
        after_kind    <= kind_of(after_phase);
    end

    phase_t     phase_d;
    phase_t     resume_d;
    phase_t     current_d;
    logic       resume_root_d;
    logic [3:0] x_d;
    logic [5:0] y_d;
    logic [5:0] y_plus_d;
    logic [3:0] c_d;
    logic [3:0] x_end_d;
    logic       issuing_phase_d;
    logic [1:0] y_kind_d;
    logic       enter;
    logic       resumed;

    always_comb begin
        phase_d         = phase;
        resume_d        = resume;
        current_d       = current;
        resume_root_d   = resume_root;
        x_d             = x;
        members_left_d  = members_left;
        barrier_d       = take ? 1'b0 : barrier_pending;
        y_d             = y;
        y_plus_d        = y_plus;
        c_d             = c;
        x_end_d         = x_end;
        issuing_phase_d = issuing_phase;
        y_kind_d        = y_kind;
        enter           = 1'b0;
        resumed         = 1'b0;
        case (phase)
            IDLE: begin
                phase_d   = RECEIVE;
                current_d = RECEIVE;
                enter     = 1'b1;
            end

            RECEIVE:
                if (group_take && group_last) begin
                    x_d             = '0;
                    members_left_d  = count;
                    y_d             = '0;
                    y_plus_d        = 6'd1;
                    issuing_phase_d = 1'b1;
                    enter           = 1'b1;
                    if (receive_header || count == 0) begin
                        phase_d   = EXPAND;
                        current_d = EXPAND;
                        x_end_d   = 4'd8;
                        y_kind_d  = Y_PORTS;
                    end else begin
                        phase_d   = loaded ? NOISE_LOAD : DIAGONAL;
                        current_d = loaded ? NOISE_LOAD : DIAGONAL;
                        x_end_d   = count;
                        y_kind_d  = Y_ONCE;
                    end
                end

            // The resumed phase's limits were registered while it drained, so it starts settled.
            DRAIN:
                if (settled && fence && (!resume_root || root_idle)) begin
                    phase_d         = resume;
                    x_d             = resume_x;
                    members_left_d  = resume_left;
                    y_d             = '0;
                    y_plus_d        = 6'd1;
                    x_end_d         = resume_x_end;
                    issuing_phase_d = resume_issuing;
                    y_kind_d        = resume_kind;
                    resumed         = 1'b1;
                end

            FINISH:
                if (fence && outputs_idle) begin
                    phase_d   = IDLE;
                    current_d = IDLE;
                    enter     = 1'b1;
                end

            default:
                if (settled && !has_ops) begin
                    // empty range: the phase has nothing to issue
                    c_d             = after_c;
                    resume_d        = after_phase;
                    current_d       = after_phase;
                    resume_root_d   = after_root;
                    phase_d         = DRAIN;
                    issuing_phase_d = 1'b0;
                    enter           = 1'b1;
                end else if (take) begin
                    if (!y_last) begin
                        y_d      = y_plus;
                        y_plus_d = y_plus + 1'b1;
                    end else begin
                        y_d      = phase == UNIT ? 6'(x) + 1'b1 : 6'd0;
                        y_plus_d = phase == UNIT ? 6'(x) + 6'd2 : 6'd1;
                        x_d = x + 1'b1;
                        members_left_d = members_left - 1'b1;
                        if (x_last) begin
                            c_d           = after_c;
                            resume_d      = after_phase;
                            current_d     = after_phase;
                            resume_root_d = after_root;
                            enter         = 1'b1;
                            if (after_fence) begin
                                phase_d         = DRAIN;
                                issuing_phase_d = 1'b0;
                            end else begin
                                phase_d         = after_phase;
                                barrier_d       = after_barrier;
                                x_d             = after_x;
                                members_left_d  = after_left;
                                y_d             = '0;
                                y_plus_d        = 6'd1;
                                x_end_d         = after_x_end;
                                issuing_phase_d = after_issuing;
                                y_kind_d        = after_kind;
                            end
                        end
                    end
                end
        endcase
    end

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            phase         <= IDLE;
            resume        <= IDLE;
            current       <= IDLE;
            resume_root   <= 1'b0;
            x             <= '0;
            members_left  <= '0;
            barrier_pending <= 1'b0;
            y             <= '0;
            y_plus        <= 6'd1;
            c             <= '0;
            x_end         <= '0;
            issuing_phase <= 1'b0;
            y_kind        <= Y_ONCE;
            phase_age     <= '0;
            receiving     <= 1'b0;
        end else begin
            phase         <= phase_d;
            receiving     <= phase_d == RECEIVE;
            resume        <= resume_d;
            current       <= current_d;
            resume_root   <= resume_root_d;
            x             <= x_d;
            members_left  <= members_left_d;
            barrier_pending <= barrier_d;
            y             <= y_d;
            y_plus        <= y_plus_d;
            c             <= c_d;
            x_end         <= x_end_d;
            issuing_phase <= issuing_phase_d;
            y_kind        <= y_kind_d;
            if (enter)
                phase_age <= '0;
            else if (resumed)
                phase_age <= 2'd2;
            else if (phase_age != 2'd2)
                phase_age <= phase_age + 1'b1;
        end
    end

    // The successor decode reads current, the phase or in a drain the phase it
    // resumes, from a flop of its own instead of through a multiplexer.
`ifndef SYNTHESIS
    // y_plus is checked only once a reset has set it, because a bench may
    // clock the solver before its first reset
    /* verilator lint_off SYNCASYNCNET */
    bit reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset_local)
            reset_seen <= 1'b1;
        if (!reset && !reset_local && current != (phase == DRAIN ? resume : phase))
            $error("current phase %0d, phase %0d, resume %0d", current, phase, resume);
        if (reset_seen && !reset && !reset_local && y_plus != y + 1'b1)
            $error("y_plus %0d beside y %0d", y_plus, y);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // The last-op test and the empty-phase test settle with the phase.
    always_ff @(posedge clk) begin
        if (phase == DRAIN) begin
            x_end_less <= resume_x_end - 1'b1;
            has_ops    <= resume_x < resume_x_end;
        end else begin
            x_end_less <= x_end - 1'b1;
            has_ops    <= x < x_end;
        end
        size_less      <= size - 1'b1;
        size_less_two  <= size - 4'd2;
        members_past_c <= size - c;
    end

    assign settled = phase_age == 2'd2;


    // rsqrt results of the current batch, in the order their jobs were made

    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            root_results <= '0;
        else if (phase == RECEIVE || phase_d == COLUMN_NORM && phase != COLUMN_NORM)
            root_results <= '0;
        else if (root_result_ready)
            root_results <= root_results + 1'b1;
    end

    // Checked against the row after the current one, so that a row that has just
    // advanced is never let through by a stale flag.
    always_ff @(posedge clk) begin
        row_ready   <= 5'(root_results) > 5'(x) + 5'd1 || root_results == size;
        gated_phase <= phase_d == SQUARES || phase_d == UNIT;
    end

    // The last-op flags of the current indices are registered: they are formed for
    // the indices that a take will move to, so no compare sits behind the take.
    // y_plus and size_less_two keep y + 1 and size - 2 in flops, so these
    // compares need no adder in front of them either.
    logic [4:0] y_end_now;
    logic       y_last_now;
    logic       y_last_step;
    logic       y_last_wrap;
    logic       y_last_resumed;

    always_comb begin
        case (y_kind)
            Y_ROW:     y_end_now = 5'(x);
            Y_MEMBERS: y_end_now = 5'(size_less);
            default:   y_end_now = 5'd31;
        endcase
        y_last_now     = y_kind == Y_ONCE || y[4:0] == y_end_now;
        y_last_step    = y_kind == Y_ONCE || y_plus[4:0] == y_end_now;
        y_last_wrap    = y_kind == Y_ONCE
                      || y_kind == Y_MEMBERS && (phase == UNIT ? x == size_less_two : size_less == 0);
        y_last_resumed = resume_kind == Y_ONCE || resume_kind == Y_ROW && resume_x == 0
                      || resume_kind == Y_MEMBERS && size_less == 0;
    end

    always_ff @(posedge clk) begin
        if (phase == DRAIN) begin
            y_last <= y_last_resumed;
            x_last <= resume_x + 1'b1 == resume_x_end;
        end else if (!settled) begin
            y_last <= y_last_now;
            x_last <= x == x_end_less;
        end else if (take) begin
            if (!y_last) begin
                y_last <= y_last_step;
            end else begin
                y_last <= y_last_wrap;
                x_last <= x + 1'b1 == x_end_less;
            end
        end
    end

    // beta_c is the block exponent of the column just combined
    always_ff @(posedge clk) begin
        if (phase == DRAIN && resume == COMBINE_SCALE && fence)
            beta[c[2:0]] <= column_size > 6'd17 ? 5'(column_size - 6'd17) : 5'd0;
    end

    // Decision record, sent while the expansion runs
    logic [4:0]        decision_word;
    logic [1:0]        decision_step;
    logic [18:0]       gain_mantissa;
    logic signed [7:0] gain_exponent;
    logic [3:0]        decision_layer;
    logic [4:0]        gain_s;
    logic signed [5:0] gain_a, gain_e, gain_f;
    logic              gain_word;

    assign decision_busy  = decision_word != 5'd17;

    // The record starts a cycle after the expansion is entered, so the
    // phase decode and the group stream stay out of the enables of the
    // candidate read and the record's layer, which are placed across the
    // lane. The record still ends long before the expansion.
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local)
            decision_start <= 1'b0;
        else
            decision_start <= phase == DRAIN && resume == EXPAND && fence
                           || group_take && group_last && (receive_header || count == 0);
    end

    // The layer of the record word (word - 1, or word - 9 for a gain word) and
    // its tests against K are registers that step with the word, so that the
    // word's adders and compares are not in front of the gain registers and
    // the record word.
    logic [3:0] layer_next;
    logic       layer_used;

    assign layer_next = decision_word == 5'd8 ? 4'd0 : decision_layer + 1'b1;

    // gain word: read the exponents, add them, then shift the mantissa into [2^15, 2^16)
    always_ff @(posedge clk or posedge reset_local) begin
        if (reset_local) begin
            decision_word  <= 5'd17;
            decision_layer <= 4'd8;
            layer_used     <= 1'b0;
            gain_word      <= 1'b0;
            decision_step  <= '0;
            decision_valid <= 1'b0;
        end else begin
            if (decision_start) begin
                decision_word  <= '0;
                decision_layer <= 4'd15;
                layer_used     <= 1'b0;
                gain_word      <= 1'b0;
                decision_step  <= '0;
            end else if (decision_valid) begin
                if (decision_ready) begin
                    decision_valid <= 1'b0;
                    decision_step  <= '0;
                    decision_word  <= decision_word + 1'b1;
                    decision_layer <= layer_next;
                    layer_used     <= layer_next < size;
                    gain_word      <= decision_word >= 5'd8 && layer_next < size;
                end
            end else if (decision_busy) begin
                if (!gain_word)
                    decision_valid <= 1'b1;
                else if (decision_step != 2'd2)
                    decision_step <= decision_step + 1'b1;
                else if (gain_mantissa[18:16] == 0 && (gain_mantissa[15] || gain_mantissa == 0))
                    decision_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!decision_valid && decision_busy && gain_word) begin
            case (decision_step)
                2'd0: begin
                    gain_mantissa <= gain[decision_layer[2:0]];
                    gain_s        <= exponent[decision_layer[2:0]];
                    gain_a        <= root_a[decision_layer[2:0]];
                    gain_e        <= root_e[decision_layer[2:0]];
                    gain_f        <= loaded ? root_f[decision_layer[2:0]] + 6'sd1 : 6'sd0;
                end
                2'd1:
                    gain_exponent <= 8'sd7 + 8'(gain_s) - 8'(gain_a) + 8'(gain_e) + 8'(gain_f);
                default:
                    if (gain_mantissa[18:16] != 0) begin
                        gain_mantissa <= gain_mantissa >> 1;
                        gain_exponent <= gain_exponent + 1'b1;
                    end else if (!gain_mantissa[15] && gain_mantissa != 0) begin
                        gain_mantissa <= gain_mantissa << 1;
                        gain_exponent <= gain_exponent - 1'b1;
                    end
            endcase
        end
    end

    always_comb begin
        if (decision_word == 0)
            decision_data = {16'd0, 3'd0, problem, flags, size};
        else if (decision_word <= 5'd8)
            decision_data = layer_used ? {26'd0, candidate[decision_layer[2:0]]} : 32'hFF;
        else if (layer_used)
            decision_data = {8'd0, gain_exponent, gain_mantissa[15:0]};
        else
            decision_data = '0;
    end

    assign decision_last = decision_word == 5'd16;
endmodule
