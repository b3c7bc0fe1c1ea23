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
    logic   resume_root;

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
    logic [3:0]        root_results;

    // loop state: x outer, y inner, t term within an op, c column or diagonal
    logic [3:0] x;
    logic [5:0] y;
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

    assign group_ready = phase == RECEIVE;
    assign group_take  = group_valid && group_ready;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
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
        if (group_take) begin
            if (receive_header) begin
                problem    <= group_data[4:0];
                count      <= group_last ? 4'd0 : group_data[8:5] > 4'd8 ? 4'd8 : group_data[8:5];
                half       <= group_data[9];
                flags      <= {2'd0, group_data[11:10]};
                noise_held <= noise;
                loaded     <= noise != 0;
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
    logic [2:0]   copy_arrive;
    logic [5:0]   copy_arrive_index [3];
    logic [135:0] copy_word;
    logic [5:0]   copy_index;
    logic [2:0]   copy_bank;
    logic         copy_write;
    logic [8:0]   copy_address;
    logic [35:0]  copy_data;
    logic [6:0]   copy_total;

    assign copy_total = {count, 3'd0};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            copy_active  <= 1'b0;
            copy_done    <= 1'b0;
            copy_reads   <= '0;
            copy_cycle   <= '0;
            copy_arrive  <= '0;
            copy_bank    <= 3'd4;
            chan_release <= 1'b0;
        end else begin
            chan_release <= 1'b0;
            copy_arrive  <= {copy_arrive[1:0], chan_rd_en};
            if (phase == IDLE) begin
                copy_done  <= 1'b0;
                copy_reads <= '0;
                copy_cycle <= '0;
            end else if (phase == RECEIVE && group_take && group_last) begin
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
            if (copy_bank == 3'd3 && !copy_active && copy_arrive == 3'd0 && !copy_done) begin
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
    logic [33:0] copy_bank_word;

    always_comb begin
        case (copy_bank[1:0])
            2'd0:    copy_bank_word = copy_word[33:0];
            2'd1:    copy_bank_word = copy_word[67:34];
            2'd2:    copy_bank_word = copy_word[101:68];
            default: copy_bank_word = copy_word[135:102];
        endcase
        copy_write   = copy_bank != 3'd4;
        copy_address = {1'b1, copy_index[5:3], copy_bank[1:0], copy_index[2:0]};
        copy_data    = {copy_bank_word[33], copy_bank_word[33:17], copy_bank_word[16], copy_bank_word[16:0]};
    end

    // Memories
    term_t        term;
    term_t        issued;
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

    ram_sdp #(.WIDTH(36), .DEPTH(512)) work_a (
        .wr_clk(clk), .wr_en(work_write), .wr_addr(work_address), .wr_data(work_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(issued.a_address), .rd_data(work_a_data)
    );

    ram_sdp #(.WIDTH(36), .DEPTH(512)) work_b (
        .wr_clk(clk), .wr_en(work_write), .wr_addr(work_address), .wr_data(work_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(issued.b_address), .rd_data(work_b_data)
    );

    // Channels above address 256; the rsqrt seeds sit in the first 96 words.
    assign channel_read_address = issued.a_channel ? issued.a_address : {2'd0, seed_address};

    ram_sdp #(.WIDTH(36), .DEPTH(512), .INIT_FILE(SEED_FILE)) channel (
        .wr_clk(clk), .wr_en(copy_write), .wr_addr(copy_address), .wr_data(copy_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(channel_read_address), .rd_data(channel_data)
    );

    // Datapath and rsqrt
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
        .clk, .reset,
        .term(issued),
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
        .clk, .reset,
        .job_valid(root_valid), .job_value(root_value), .job_tag(root_tag), .busy(root_busy),
        .seed_rd_address(seed_address), .seed_rd_data(channel_data[16:0]),
        .multiply_request, .multiply_grant, .multiply_a, .multiply_b, .product_valid, .product,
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

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            alpha        <= '0;
            root_results <= '0;
        end else begin
            if (phase == RECEIVE)
                alpha <= '0;
            else if (root_result_ready && root_result_tag[4:3] == ROOT_Y && root_result_exponent > alpha)
                alpha <= root_result_exponent;
            if (phase == COLUMN_NORM && x == 0 && t == 0)
                root_results <= '0;
            else if (root_result_ready)
                root_results <= root_results + 1'b1;
        end
    end

    // Weight queue, with room reserved for every op in flight
    logic [39:0] queue [16];
    logic [4:0]  queue_write;
    logic [4:0]  queue_read;
    logic [4:0]  reserved;
    logic        queue_pop;
    logic        queue_empty;
    logic        reserve;

    assign queue_empty  = queue_write == queue_read;
    assign weight_valid = !queue_empty;
    assign queue_pop    = weight_valid && weight_ready;
    assign weight_data  = queue[queue_read[3:0]][31:0];
    assign weight_layer = queue[queue_read[3:0]][39:37];
    assign weight_port  = queue[queue_read[3:0]][36:32];
    assign weight_problem = problem;

    always_ff @(posedge clk) begin
        if (result_valid)
            queue[queue_write[3:0]] <= {result_tag, result_data};
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            queue_write <= '0;
            queue_read  <= '0;
            reserved    <= '0;
        end else begin
            if (result_valid)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            reserved <= reserved + 5'(reserve) - 5'(queue_pop);
        end
    end

    // Term of the current phase
    logic [3:0]        x_end;
    logic [5:0]        y_end;
    logic [5:0]        y_first_next;
    logic [4:0]        terms;
    logic [4:0]        slots;
    logic              hold;
    logic [3:0]        i_row;
    logic [3:0]        j_index;
    logic [3:0]        size;
    logic signed [6:0] shift;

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

    localparam logic [2:0] GT = 3'd0, YY = 3'd1, MI = 3'd2, UN = 3'd3, BM = 3'd4, CM = 3'd5;
    localparam logic [2:0] SCALAR_Y = 3'd0, SCALAR_U = 3'd1, SCALAR_V = 3'd2, SCALAR_KAPPA = 3'd3,
                           SCALAR_LAMBDA = 3'd4, SCALAR_LOAD = 3'd5, SCALAR_DIAGONAL = 3'd6;

    function automatic logic [7:0] root_job(input logic [1:0] kind, input logic [3:0] member);
        return {3'd0, kind, member[2:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    assign size = count;

    always_comb begin
        term            = '0;
        term.load       = LOAD_NONE;
        term.a_constant = CONSTANT_ZERO;
        term.a_mode     = A_COMPLEX;
        term.b_mode     = B_COMPLEX;
        term.post.format = FORMAT_SATURATE;
        x_end           = size;
        y_end           = 6'd1;
        y_first_next    = '0;
        terms           = 5'd1;
        slots           = 5'd1;
        i_row           = '0;
        j_index         = '0;
        shift           = '0;

        case (phase)
            NOISE_LOAD: begin
                term.load         = LOAD_NOISE;
                term.post.shift   = 7'(exponent[x[2:0]]) * 7'sd2 - 7'sd18;
                term.post.format  = FORMAT_CLAMP;
                term.post.address = scalar(SCALAR_LOAD, x);
            end

            DIAGONAL: begin
                terms = 5'd4;
                slots = 5'd5;
                case (t[1:0])
                    2'd0: begin
                        term.a_mode    = A_HIGH;
                        term.a_address = scalar(SCALAR_LOAD, x);
                        term.b_mode    = B_ONE;
                    end
                    2'd1: begin
                        term.shift     = 1'b1;
                        term.a_mode    = A_LOW;
                        term.a_address = scalar(SCALAR_LOAD, x);
                        term.b_mode    = B_ONE;
                    end
                    2'd2: begin
                        term.a_address = matrix(GT, x, x);
                        term.b_mode    = B_FOUR;
                    end
                    default: begin
                        term.a_mode     = A_CONSTANT;
                        term.a_constant = CONSTANT_TWO;
                        term.b_mode     = B_ONE;
                    end
                endcase
                term.post.format  = FORMAT_PIECES2_ROOT;
                term.post.address = piece(3'd5, x);
                term.post.tag     = root_job(ROOT_Y, x);
            end

            SQUARES: begin
                y_end          = 6'(x) + 1'b1;
                terms          = 5'd2;
                slots          = 5'd2;
                term.shift     = t[0];
                term.a_mode    = t[0] ? A_LOW : A_HIGH;
                term.a_address = scalar(SCALAR_Y, x);
                term.b_mode    = B_SPLIT;
                term.b_address = scalar(SCALAR_Y, y[3:0]);
                term.post.shift   = 7'sd17;
                term.post.format  = FORMAT_RAW;
                term.post.address = matrix(YY, x, y[3:0]);
            end

            EQUILIBRATE: begin
                y_end          = 6'(x) + 1'b1;
                term.b_mode    = B_SPLIT;
                term.b_address = matrix(YY, x, y[3:0]);
                if (y[3:0] == x) begin
                    terms             = 5'd2;
                    slots             = 5'd3;
                    term.shift        = t[0];
                    term.a_address    = piece(t[0] ? 3'd5 : 3'd6, x);
                    term.post.shift   = 7'sd32 - 7'(root_a[x[2:0]]) * 7'sd2;
                    term.post.format  = FORMAT_PIECES2;
                    term.post.address = scalar(SCALAR_DIAGONAL, x);
                end else begin
                    term.a_address    = matrix(GT, x, y[3:0]);
                    term.post.shift   = 7'sd30 - 7'(root_a[x[2:0]]) - 7'(root_a[y[2:0]]);
                    term.post.address = matrix(GT, x, y[3:0]);
                end
            end

            LAMBDA: begin
                terms          = 5'd2;
                slots          = 5'd2;
                term.shift     = t[0];
                term.a_mode    = t[0] ? A_LOW : A_HIGH;
                term.a_address = scalar(SCALAR_LOAD, x);
                term.b_mode    = B_SPLIT;
                term.b_address = matrix(YY, x, x);
                term.post.shift   = 7'sd32 - 7'(root_a[x[2:0]]) * 7'sd2;
                term.post.format  = FORMAT_RAW;
                term.post.address = scalar(SCALAR_LAMBDA, x);
            end

            // d_c = (T[c][c] << 17) - sum over j < c of |L[c][j]|^2
            PIVOT: begin
                x_end = 4'd1;
                terms = c == 0 ? 5'd3 : 5'(c) + 5'd2;
                slots = terms;
                j_index = 4'(t) - 4'd2;
                if (t == 0) begin
                    term.a_address = scalar(3'd7, c);
                    term.b_mode    = B_ONE;
                end else if (t == 1) begin
                    term.shift     = 1'b1;
                    term.a_address = scalar(SCALAR_DIAGONAL, c);
                    term.b_mode    = B_ONE;
                end else begin
                    term.shift     = t == 2;
                    if (c == 0) begin
                        term.a_mode = A_CONSTANT;
                        term.b_mode = B_ONE;
                    end else begin
                        term.subtract  = 1'b1;
                        term.a_address = matrix(GT, c, j_index);
                        term.b_mode    = B_CONJUGATE;
                        term.b_address = matrix(GT, c, j_index);
                    end
                end
                term.post.format = FORMAT_ROOT;
                term.post.tag    = root_job(ROOT_U, c);
            end

            // num = (T[i][c] << 17) - sum over j < c of L[i][j] conj(L[c][j])
            NUMERATOR: begin
                terms   = c == 0 ? 5'd2 : 5'(c) + 5'd1;
                slots   = terms + 5'd2;
                j_index = 4'(t) - 4'd1;
                if (t == 0) begin
                    term.a_address = matrix(GT, x, c);
                    term.b_mode    = B_ONE;
                end else begin
                    term.shift = t == 1;
                    if (c == 0) begin
                        term.a_mode = A_CONSTANT;
                        term.b_mode = B_ONE;
                    end else begin
                        term.subtract  = 1'b1;
                        term.a_address = matrix(GT, x, j_index);
                        term.b_mode    = B_CONJUGATE;
                        term.b_address = matrix(GT, c, j_index);
                    end
                end
                term.post.format  = FORMAT_PIECES3;
                term.post.address = piece(3'd0, x);
            end

            INVERSE_DIAGONAL: begin
                x_end             = 4'd1;
                term.a_mode       = A_CONSTANT;
                term.a_constant   = CONSTANT_QUARTER;
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_U, c);
                term.post.shift   = 7'sd16 - 7'(root_b[c[2:0]]);
                term.post.address = matrix(MI, c, c);
            end

            FACTOR: begin
                terms             = 5'd3;
                slots             = 5'd3;
                term.shift        = t != 0;
                term.a_address    = piece(3'(5'd2 - t), x);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_U, c);
                term.post.shift   = 7'sd33 - 7'(root_b[c[2:0]]);
                term.post.address = matrix(GT, x, c);
            end

            // acc = sum over j = x to i - 1 of L[i][j] M[j][x], with i = x + c
            INVERSE_SUM: begin
                x_end             = size - c;
                i_row             = x + c;
                terms             = 5'(c);
                slots             = terms + 5'd1;
                j_index           = x + 4'(t);
                term.a_address    = matrix(GT, i_row, j_index);
                term.b_address    = matrix(MI, j_index, x);
                term.post.shift   = 7'sd17;
                term.post.format  = FORMAT_PIECES2;
                term.post.address = piece(3'd3, i_row);
            end

            INVERSE_SCALE: begin
                x_end             = size - c;
                i_row             = x + c;
                terms             = 5'd2;
                slots             = 5'd2;
                term.shift        = t[0];
                term.subtract     = 1'b1;
                term.a_address    = piece(t[0] ? 3'd3 : 3'd4, i_row);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_U, i_row);
                term.post.shift   = 7'sd16 - 7'(root_b[i_row[2:0]]);
                term.post.address = matrix(MI, i_row, x);
            end

            COLUMN_NORM: begin
                terms            = size - x;
                slots            = terms;
                i_row            = x + 4'(t);
                term.a_address   = matrix(MI, i_row, x);
                term.b_mode      = B_CONJUGATE;
                term.b_address   = matrix(MI, i_row, x);
                term.post.format = FORMAT_ROOT;
                term.post.tag    = root_job(ROOT_V, x);
            end

            UNIT: begin
                y_end             = 6'(size);
                y_first_next      = 6'(x) + 1'b1;
                term.a_address    = matrix(MI, y[3:0], x);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_V, x);
                term.post.shift   = 7'sd16 - 7'(root_e[x[2:0]]);
                term.post.address = matrix(UN, y[3:0], x);
            end

            // acc = sum over i >= max(x, c) of conj(M[i][x]) U[i][c]
            COMBINE: begin
                i_row            = x > c ? x : c;
                terms            = 5'(size - i_row);
                slots            = terms;
                i_row            = i_row + 4'(t);
                term.a_mode      = A_CONJUGATE;
                term.a_address   = matrix(MI, i_row, x);
                term.b_address   = matrix(UN, i_row, c);
                term.post.format = FORMAT_BUFFER;
                term.post.tag    = {5'd0, x[2:0]};
            end

            COMBINE_SCALE: begin
                term.load         = LOAD_BUFFER;
                term.a_address    = {6'd0, x[2:0]};
                term.post.shift   = 7'(beta[c[2:0]]);
                term.post.address = matrix(BM, x, c);
            end

            LOADED_SQUARE: begin
                slots             = 5'd3;
                term.a_address    = matrix(BM, x, c);
                term.b_mode       = B_CONJUGATE;
                term.b_address    = matrix(BM, x, c);
                term.post.format  = FORMAT_PIECES3;
                term.post.address = piece(3'd0, x);
            end

            // total = sum over j of lambda_j |B[j][c]|^2, by pieces from the top
            LOADED_SUM: begin
                x_end = 4'd1;
                terms = {size, 1'b0} + 5'(size);
                slots = terms;
                if (t < 5'(size)) begin
                    j_index        = 4'(t);
                    term.a_address = piece(3'd2, j_index);
                end else if (t < {size, 1'b0}) begin
                    j_index        = 4'(t - 5'(size));
                    term.shift     = j_index == 0;
                    term.a_address = piece(3'd1, j_index);
                end else begin
                    j_index        = 4'(t - {size, 1'b0});
                    term.shift     = j_index == 0;
                    term.a_address = piece(3'd0, j_index);
                end
                term.b_mode      = B_SPLIT;
                term.b_address   = scalar(SCALAR_LAMBDA, j_index);
                term.post.shift  = 7'sd45 - 7'(beta[c[2:0]]) * 7'sd2;
                term.post.format = FORMAT_ROOT_LOADED;
                term.post.tag    = root_job(ROOT_KAPPA, c);
            end

            LOADED_SCALE: begin
                term.a_address    = matrix(BM, x, c);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_KAPPA, c);
                term.post.shift   = 7'sd17;
                term.post.address = matrix(BM, x, c);
            end

            COEFFICIENT: begin
                y_end             = 6'(size);
                term.a_address    = matrix(BM, x, y[3:0]);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_Y, x);
                term.post.shift   = 7'sd17 + 7'(alpha) - 7'(root_a[x[2:0]]);
                term.post.address = matrix(CM, x, y[3:0]);
            end

            GAIN_ROOT: begin
                terms             = 5'd2;
                slots             = 5'd3;
                term.shift        = t[0];
                term.a_address    = piece(t[0] ? 3'd5 : 3'd6, x);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_Y, x);
                term.post.shift   = 7'sd33 - 7'(root_a[x[2:0]]) * 7'sd2;
                term.post.format  = FORMAT_PIECES2;
                term.post.address = piece(3'd0, x);
            end

            GAIN_NORM: begin
                terms             = 5'd2;
                slots             = loaded ? 5'd3 : 5'd2;
                term.shift        = t[0];
                term.a_address    = piece(t[0] ? 3'd0 : 3'd1, x);
                term.b_mode       = B_SPLIT;
                term.b_address    = scalar(SCALAR_V, x);
                term.post.shift   = 7'sd16;
                term.post.format  = loaded ? FORMAT_PIECES2 : FORMAT_GAIN;
                term.post.address = piece(3'd3, x);
                term.post.tag     = {5'd0, x[2:0]};
            end

            GAIN_LOADED: begin
                terms            = 5'd2;
                slots            = 5'd2;
                term.shift       = t[0];
                term.a_address   = piece(t[0] ? 3'd3 : 3'd4, x);
                term.b_mode      = B_SPLIT;
                term.b_address   = scalar(SCALAR_KAPPA, x);
                term.post.shift  = 7'sd17;
                term.post.format = FORMAT_GAIN;
                term.post.tag    = {5'd0, x[2:0]};
            end

            // w[y][x] = sum over j of conj(h_j[y]) C[j][x], zero for x >= K
            EXPAND: begin
                x_end            = 4'd8;
                y_end            = 6'd32;
                term.post.format = FORMAT_WEIGHT;
                term.post.tag    = {x[2:0], y[4:0]};
                if (x < size) begin
                    terms            = 5'(size);
                    slots            = terms;
                    term.a_channel   = 1'b1;
                    term.a_mode      = A_CONJUGATE;
                    term.a_address   = {1'b1, t[2:0], y[4:0]};
                    term.b_address   = matrix(CM, 4'(t), x);
                    shift            = 7'sd42 - 7'(alpha) - 7'(beta[x[2:0]])
                                     - (loaded ? 7'(root_f[x[2:0]]) + 7'sd1 : 7'sd0);
                    term.post.shift  = shift;
                end else begin
                    term.a_mode = A_CONSTANT;
                    term.b_mode = B_ONE;
                end
            end

            default: ;
        endcase

        term.first = t == 0;
        term.last  = t == terms - 1'b1;
        term.valid = t < terms;
    end

    // Issue and loop advance
    logic op_end;
    logic x_last;
    logic y_last;
    logic issuing_phase;
    logic fence;

    assign issuing_phase = !(phase inside {IDLE, RECEIVE, FINISH, DRAIN});
    assign op_end  = t == slots - 1'b1;
    assign y_last  = y + 1'b1 >= y_end;
    assign x_last  = x + 1'b1 >= x_end;
    assign fence   = !datapath_busy && !issue && !issued.valid;

    always_comb begin
        hold = multiply_request;
        if (phase == EXPAND && (reserved == 5'd16 || !copy_done))
            hold = 1'b1;
        if (phase == UNIT && root_results <= x)
            hold = 1'b1;
        if (x >= x_end)
            hold = 1'b1;
    end

    assign issue        = issuing_phase && !hold && term.valid;

    // The issued term addresses the memories, whose data meets it in the datapath a cycle later.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            issued <= '0;
        end else begin
            issued       <= term;
            issued.valid <= issue;
        end
    end
    assign reserve      = issue && phase == EXPAND && term.first;
    assign column_clear = phase == COMBINE && x == 0 && t == 0;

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
        case (phase)
            NOISE_LOAD:  next_phase = DIAGONAL;
            DIAGONAL: begin
                next_phase = SQUARES;
                next_root  = 1'b1;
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
                if (c + 1'b1 < size) begin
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
                if (c + 1'b1 < size) begin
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
                if (c + 1'b1 < size) begin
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
                if (c + 1'b1 < size) begin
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

    logic decision_start;
    logic decision_busy;

    function automatic logic [3:0] first_x(input phase_t next, input logic [3:0] column);
        return next inside {NUMERATOR, FACTOR} ? column + 1'b1 : 4'd0;
    endfunction

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            phase       <= IDLE;
            resume      <= IDLE;
            resume_root <= 1'b0;
            x           <= '0;
            y           <= '0;
            t           <= '0;
            c           <= '0;
        end else begin
            case (phase)
                IDLE:
                    phase <= RECEIVE;

                RECEIVE:
                    if (group_take && group_last) begin
                        x <= '0;
                        y <= '0;
                        t <= '0;
                        if (receive_header || count == 0) begin
                            phase <= EXPAND;
                        end else begin
                            phase <= NOISE_LOAD;
                        end
                    end

                DRAIN:
                    if (fence && (!resume_root || (!root_busy && !root_result_valid))) begin
                        phase <= resume;
                        x     <= first_x(resume, c);
                        y     <= '0;
                        t     <= '0;
                    end

                FINISH:
                    if (fence && queue_empty && reserved == 0 && !decision_busy)
                        phase <= IDLE;

                default:
                    if (x >= x_end) begin
                        // empty range: the phase has nothing to issue
                        c           <= next_c;
                        resume      <= next_phase;
                        resume_root <= next_root;
                        phase       <= DRAIN;
                    end else if (!hold) begin
                        if (!op_end) begin
                            t <= t + 1'b1;
                        end else begin
                            t <= '0;
                            if (!y_last) begin
                                y <= y + 1'b1;
                            end else begin
                                y <= y_first_next;
                                x <= x + 1'b1;
                                if (x_last) begin
                                    c           <= next_c;
                                    resume      <= next_phase;
                                    resume_root <= next_root;
                                    if (next_fence || next_root) begin
                                        phase <= DRAIN;
                                    end else begin
                                        phase <= next_phase;
                                        x     <= first_x(next_phase, next_c);
                                        y     <= '0;
                                    end
                                end
                            end
                        end
                    end
            endcase
        end
    end

    // beta_c is the block exponent of the column just combined
    always_ff @(posedge clk) begin
        if (phase == DRAIN && resume == COMBINE_SCALE && fence)
            beta[c[2:0]] <= column_size > 6'd17 ? 5'(column_size - 6'd17) : 5'd0;
    end

    // Decision record, sent while the expansion runs
    logic [4:0]        decision_word;
    logic              decision_prepared;
    logic [18:0]       gain_mantissa;
    logic signed [7:0] gain_exponent;
    logic [3:0]        decision_layer;

    assign decision_start = phase == DRAIN && resume == EXPAND && fence
                         || phase == RECEIVE && group_take && group_last && (receive_header || count == 0);
    assign decision_busy  = decision_word != 5'd17;
    assign decision_layer = decision_word > 5'd8 ? 4'(decision_word - 5'd9) : 4'(decision_word - 5'd1);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            decision_word     <= 5'd17;
            decision_prepared <= 1'b0;
            decision_valid    <= 1'b0;
        end else begin
            if (decision_start) begin
                decision_word     <= '0;
                decision_prepared <= 1'b0;
            end else if (decision_valid) begin
                if (decision_ready) begin
                    decision_valid    <= 1'b0;
                    decision_prepared <= 1'b0;
                    decision_word     <= decision_word + 1'b1;
                end
            end else if (decision_busy) begin
                if (decision_word <= 5'd8 || decision_layer >= size) begin
                    decision_valid <= 1'b1;
                end else if (!decision_prepared) begin
                    decision_prepared <= 1'b1;
                end else if (gain_mantissa[18:16] != 0) begin
                    // shift into [2^15, 2^16), one bit per cycle
                end else if (!gain_mantissa[15] && gain_mantissa != 0) begin
                end else begin
                    decision_valid <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!decision_valid && decision_busy && decision_word > 5'd8 && decision_layer < size) begin
            if (!decision_prepared) begin
                gain_mantissa <= gain[decision_layer[2:0]];
                gain_exponent <= 8'sd7 + 8'(exponent[decision_layer[2:0]]) - 8'(root_a[decision_layer[2:0]])
                               + 8'(root_e[decision_layer[2:0]])
                               + (loaded ? 8'(root_f[decision_layer[2:0]]) + 8'sd1 : 8'sd0);
            end else if (gain_mantissa[18:16] != 0) begin
                gain_mantissa <= gain_mantissa >> 1;
                gain_exponent <= gain_exponent + 1'b1;
            end else if (!gain_mantissa[15] && gain_mantissa != 0) begin
                gain_mantissa <= gain_mantissa << 1;
                gain_exponent <= gain_exponent - 1'b1;
            end
        end
    end

    always_comb begin
        if (decision_word == 0)
            decision_data = {16'd0, 3'd0, problem, flags, size};
        else if (decision_word <= 5'd8)
            decision_data = decision_layer < size ? {26'd0, candidate[decision_layer[2:0]]} : 32'hFF;
        else if (decision_layer < size)
            decision_data = {8'd0, gain_exponent, gain_mantissa[15:0]};
        else
            decision_data = '0;
    end

    assign decision_last = decision_word == 5'd16;
endmodule
