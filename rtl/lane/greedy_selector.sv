// Greedy group selector of one lane. A problem is loaded from its matrix
// store half (info words and diagonal, with the first scores), then each
// iteration takes the best key, checks the growth floor and, while the group
// can still grow, runs an update pass in which three multiplier lanes form
// r_i[k], the new energy and the new score of every remaining candidate.
// The next winner is known once the last score of a pass has been compared.
// The group (header, members and G) leaves on a valid/ready stream.
module greedy_selector
    import mimo_pkg::*;
#(
    parameter SEED_FILE = "rtl/rsqrt_seed.mem"
) (
    input  logic         clk,
    input  logic         reset,

    input  logic         problem_valid,
    output logic         problem_ready,
    input  logic         problem_half,
    input  logic [5:0]   problem_count,
    input  logic [4:0]   problem_id,
    input  logic [15:0]  problem_floor,

    output logic         matrix_rd_en,
    output logic         matrix_rd_half,
    output logic [10:0]  matrix_rd_addr,
    input  logic [35:0]  matrix_rd_data,
    output logic         matrix_release,

    output logic         group_valid,
    input  logic         group_ready,
    output logic [35:0]  group_data,
    output logic         group_last
);
    localparam int LANE_COUNT   = 3;
    localparam int JOB_DEPTH    = 4;
    localparam int GROUP_DEPTH  = 8;
    localparam int READ_LATENCY = 4;
    localparam int LAST         = READ_LATENCY - 1;

    localparam logic [1:0] STOP_FULL          = 2'd0;
    localparam logic [1:0] STOP_NONE_ELIGIBLE = 2'd1;
    localparam logic [1:0] STOP_FLOOR         = 2'd2;

    typedef enum logic [2:0] {
        STATE_IDLE, STATE_LOAD, STATE_DECIDE, STATE_PREPARE, STATE_PASS, STATE_OUTPUT
    } state_t;

    state_t      state;
    logic [5:0]  count;
    logic [4:0]  problem;
    logic        half;
    logic [15:0] floor_value;
    logic [3:0]  members;
    logic [1:0]  stop_reason;
    logic [5:0]  member_list [LAYERS];
    logic        load_done, pass_done, output_done;

    // Problem start. A count above 48 is taken as 48.
    assign problem_ready  = state == STATE_IDLE && !reset;
    assign matrix_rd_half = half;

    always_ff @(posedge clk) begin
        if (problem_valid && problem_ready) begin
            count       <= problem_count > 6'(CANDIDATES) ? 6'(CANDIDATES) : problem_count;
            problem     <= problem_id;
            half        <= problem_half;
            floor_value <= problem_floor;
        end
    end

    // Matrix store reads. A request (info word of low, or entry (low, high)
    // with low <= high) is registered before its address is formed, and its
    // data is back READ_LATENCY cycles later.
    logic [10:0] row_offset [CANDIDATES];
    logic        request_valid, request_info;
    logic [5:0]  request_low, request_high;
    logic        held_valid, held_info;
    logic [5:0]  held_low, held_high;
    logic signed [17:0] stored_re, stored_im;

    for (genvar row = 0; row < CANDIDATES; row++) begin : offsets
        assign row_offset[row] = 11'(row * (CANDIDATES - 1) - row * (row - 1) / 2);
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            held_valid   <= 1'b0;
            matrix_rd_en <= 1'b0;
        end else begin
            held_valid   <= request_valid;
            matrix_rd_en <= held_valid;
        end
    end

    always_ff @(posedge clk) begin
        held_info      <= request_info;
        held_low       <= request_low;
        held_high      <= request_high;
        matrix_rd_addr <= held_info ? 11'(MATRIX_INFO_BASE) + 11'(held_low)
                                    : row_offset[held_low] + 11'(held_high);
    end

    assign stored_re = matrix_rd_data[35:18];
    assign stored_im = matrix_rd_data[17:0];

    // Candidate tables: info (diagonal, candidate index, exponent, priority)
    // written by the loader, energy written by the collector, one read port.
    // They are block RAMs, so a read is addressed a cycle before its use.
    (* ram_style = "block", no_rw_check *) logic [43:0] info_ram [CANDIDATES];
    (* ram_style = "block", no_rw_check *) logic [24:0] energy_ram [CANDIDATES];
    logic [5:0]  table_address;
    logic [43:0] table_info;
    logic [24:0] table_energy;
    logic        info_write, energy_write;
    logic [5:0]  info_write_address, energy_write_address;
    logic [43:0] info_write_data;
    logic [24:0] energy_write_data;

    always_ff @(posedge clk) begin
        if (info_write)
            info_ram[info_write_address] <= info_write_data;
        if (energy_write)
            energy_ram[energy_write_address] <= energy_write_data;
        table_info   <= info_ram[table_address];
        table_energy <= energy_ram[table_address];
    end

    // Candidate lists: a pass reads one half while the collector writes the
    // candidates still eligible for the next pass into the other. The lists
    // are a block RAM, read at the next value of the dispatch pointer and
    // half, so the read word is the entry that the pointer now names.
    (* ram_style = "block", no_rw_check *) logic [5:0] list_ram [2 * 64];
    logic       list_select, list_select_next;
    logic [5:0] list_count, next_count;
    logic       list_write;
    logic [5:0] list_write_data;
    logic [5:0] dispatch_pointer, dispatch_pointer_next;
    logic [5:0] dispatch_candidate;

    always_ff @(posedge clk) begin
        if (list_write)
            list_ram[{!list_select, next_count}] <= list_write_data;
        dispatch_candidate <= list_ram[{list_select_next, dispatch_pointer_next}];
    end

    // Loader: info word then diagonal of each candidate. An eligible one
    // (nonzero priority, positive diagonal) is scored on lane 0 at once.
    logic [5:0]         load_index;
    logic               load_info_phase, load_issuing;
    logic [LAST:0]      load_pending, load_pending_info;
    logic [5:0]         load_pending_index [READ_LATENCY];
    logic [15:0]        load_priority;
    logic [4:0]         load_exponent;
    logic [5:0]         load_candidate;
    logic signed [17:0] load_diagonal;
    logic               init_valid;
    logic [5:0]         init_candidate;
    logic [24:0]        init_energy;
    logic [15:0]        init_priority;
    logic [4:0]         init_exponent;

    assign load_issuing  = state == STATE_LOAD && load_index != count;
    assign load_diagonal = stored_re;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            load_index      <= '0;
            load_info_phase <= 1'b1;
            load_pending    <= '0;
            init_valid      <= 1'b0;
        end else begin
            if (state == STATE_IDLE) begin
                load_index      <= '0;
                load_info_phase <= 1'b1;
            end else if (load_issuing) begin
                load_info_phase <= !load_info_phase;
                if (!load_info_phase)
                    load_index <= load_index + 6'd1;
            end
            load_pending <= {load_pending[LAST-1:0], load_issuing};
            init_valid   <= info_write && load_priority != '0 && !load_diagonal[17] && load_diagonal != '0;
        end
    end

    always_ff @(posedge clk) begin
        load_pending_info     <= {load_pending_info[LAST-1:0], load_info_phase};
        load_pending_index[0] <= load_index;
        for (int i = 1; i < READ_LATENCY; i++)
            load_pending_index[i] <= load_pending_index[i - 1];

        if (load_pending[LAST] && load_pending_info[LAST]) begin
            load_priority  <= matrix_rd_data[15:0];
            load_exponent  <= matrix_rd_data[20:16];
            load_candidate <= matrix_rd_data[26:21];
        end

        init_candidate <= load_pending_index[LAST];
        init_energy    <= {load_diagonal[16:0], 8'b0};
        init_priority  <= load_priority;
        init_exponent  <= load_exponent;
    end

    assign info_write         = load_pending[LAST] && !load_pending_info[LAST];
    assign info_write_address = load_pending_index[LAST];
    assign info_write_data    = {load_diagonal[16:0], load_candidate, load_exponent, load_priority};

    // Settings of the coming pass
    logic [5:0]  winner;
    logic [2:0]  pass_member;
    logic [16:0] pass_y1;
    logic [4:0]  pass_shift;
    logic [5:0]  pass_mac_length, pass_stage_base, pass_full_last;
    logic [11:0] pass_above_mask;

    // Slot shape and saturation mask of the pass, shared by the lanes. They
    // follow pass_member and pass_shift a cycle late, which is still before
    // the first lane start. The mask covers bits 21 to 32 of the scaled sum,
    // the only ones that the shift decides.
    always_ff @(posedge clk) begin
        pass_mac_length <= 6'(pass_member) << 2;
        pass_stage_base <= pass_member == 3'd0 ? 6'd1 : 6'(pass_member) << 2;
        pass_full_last  <= pass_member == 3'd0 ? 6'd8 : (6'(pass_member) << 2) + 6'd7;
        pass_above_mask <= 12'(({36{1'b1}} << (6'd17 + 6'(pass_shift))) >> 21);
    end

    // Dispatcher: the current list without the winner, each candidate with
    // its energy, priority, exponent and R_iw read ahead into a small FIFO
    logic          dispatch_running;
    logic          dispatch_issue;
    logic          fetch_valid;
    logic [5:0]    fetch_candidate;
    logic [LAST:0] flight, flight_conjugate;
    logic [5:0]    flight_index [READ_LATENCY];
    logic [2:0]    in_flight;
    logic [2:0]    job_count;
    logic [1:0]    job_read, job_write;
    logic [88:0]   job_fifo [JOB_DEPTH];
    logic [88:0]   job_head, job_new;
    logic signed [18:0] job_im;
    logic          job_push, job_pop;
    logic          jobs_exhausted;

    assign in_flight          = 3'(fetch_valid) + 3'($countones(flight));
    assign dispatch_issue     = dispatch_running && dispatch_pointer != list_count
                             && 4'(job_count) + 4'(in_flight) < 4'(JOB_DEPTH);
    assign jobs_exhausted     = dispatch_pointer == list_count && in_flight == '0;

    always_comb begin
        if (state == STATE_DECIDE)
            dispatch_pointer_next = '0;
        else if (dispatch_issue)
            dispatch_pointer_next = dispatch_pointer + 6'd1;
        else
            dispatch_pointer_next = dispatch_pointer;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            dispatch_pointer <= '0;
            fetch_valid      <= 1'b0;
            flight           <= '0;
        end else begin
            dispatch_pointer <= dispatch_pointer_next;
            fetch_valid <= dispatch_issue && dispatch_candidate != winner;
            flight      <= {flight[LAST-1:0], fetch_valid};
        end
    end

    always_ff @(posedge clk) begin
        fetch_candidate  <= dispatch_candidate;
        flight_conjugate <= {flight_conjugate[LAST-1:0], fetch_candidate > winner};
        flight_index[0]  <= fetch_candidate;
        for (int i = 1; i < READ_LATENCY; i++)
            flight_index[i] <= flight_index[i - 1];
    end

    // R_iw below the diagonal is the conjugate of the stored entry, and a
    // negated -131,072 needs the 19th bit
    assign job_im   = flight_conjugate[LAST] ? -19'(stored_im) : 19'(stored_im);
    assign job_push = flight[LAST];

    // The tables are read when R_iw returns rather than at the fetch, so only
    // the index rides through the read latency. The data are the same, since
    // a candidate's energy is written back only after its own result.
    assign job_new  = {job_im, stored_re, table_info[20:16], table_info[15:0], table_energy,
                       flight_index[LAST]};
    assign job_head = job_fifo[job_read];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            job_count <= '0;
            job_read  <= '0;
            job_write <= '0;
        end else begin
            if (job_push)
                job_write <= job_write + 2'd1;
            if (job_pop)
                job_read <= job_read + 2'd1;
            job_count <= job_count + 3'(job_push) - 3'(job_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (job_push)
            job_fifo[job_write] <= job_new;
    end

    // Lanes
    logic                  row_reading;
    logic [2:0]            row_column, row_last;
    logic [2:0]            row_pending;
    logic [2:0]            row_pending_column [2];
    logic [LANE_COUNT-1:0] lane_start, lane_result_take;
    logic [LANE_COUNT-1:0] lane_init, lane_floor;
    logic                  floor_request;
    logic [16:0]           winner_diagonal;
    logic [35:0]           factor_rd_data;
    logic                  job_available;
    wire  [LANE_COUNT-1:0] lane_take, lane_wanted, lane_busy;
    wire  [LANE_COUNT-1:0] lane_rd_en, lane_wr_en, lane_row_read;
    wire  [2:0]            lane_row_column [LANE_COUNT];
    logic [2:0]            row_read_column;
    logic [35:0]           row_word;
    wire  [8:0]            lane_rd_addr [LANE_COUNT];
    wire  [8:0]            lane_wr_addr [LANE_COUNT];
    wire  [35:0]           lane_wr_data [LANE_COUNT];
    wire  [LANE_COUNT-1:0] lane_result_valid;
    wire  [5:0]            lane_result_candidate [LANE_COUNT];
    wire  [24:0]           lane_result_energy [LANE_COUNT];
    wire  [40:0]           lane_result_score [LANE_COUNT];
    wire  [4:0]            lane_result_exponent [LANE_COUNT];
    // Only lane 0 is given the loader's scores and the floor product
    /* verilator lint_off UNUSEDSIGNAL */
    wire  [LANE_COUNT-1:0] lane_floor_done;
    wire  [32:0]           lane_floor_product [LANE_COUNT];
    /* verilator lint_on UNUSEDSIGNAL */

    assign lane_init     = LANE_COUNT'(init_valid);
    assign lane_floor    = LANE_COUNT'(floor_request);
    assign job_available = job_count != '0;
    assign job_pop       = |lane_take;

    for (genvar index = 0; index < LANE_COUNT; index++) begin : lanes
        greedy_selector_lane unit (
            .clk(clk),
            .reset(reset),
            .start(lane_start[index]),
            .member(pass_member),
            .y1(pass_y1),
            .shift(pass_shift),
            .mac_length(pass_mac_length),
            .stage_base(pass_stage_base),
            .full_last(pass_full_last),
            .above_mask(pass_above_mask),
            .row_read(lane_row_read[index]),
            .row_read_column(lane_row_column[index]),
            .row_word(row_word),
            .job_valid(job_available),
            .job_take(lane_take[index]),
            .job_wanted(lane_wanted[index]),
            .job_candidate(job_head[5:0]),
            .job_energy(job_head[30:6]),
            .job_priority(job_head[46:31]),
            .job_exponent(job_head[51:47]),
            .job_re(job_head[69:52]),
            .job_im(job_head[88:70]),
            .factor_rd_en(lane_rd_en[index]),
            .factor_rd_addr(lane_rd_addr[index]),
            .factor_rd_data(factor_rd_data),
            .factor_wr_en(lane_wr_en[index]),
            .factor_wr_addr(lane_wr_addr[index]),
            .factor_wr_data(lane_wr_data[index]),
            .init_valid(lane_init[index]),
            .init_candidate(init_candidate),
            .init_energy(init_energy),
            .init_priority(init_priority),
            .init_exponent(init_exponent),
            .floor_valid(lane_floor[index]),
            .floor_value(floor_value),
            .floor_diagonal(winner_diagonal),
            .floor_done(lane_floor_done[index]),
            .floor_product(lane_floor_product[index]),
            .result_valid(lane_result_valid[index]),
            .result_take(lane_result_take[index]),
            .result_candidate(lane_result_candidate[index]),
            .result_energy(lane_result_energy[index]),
            .result_score(lane_result_score[index]),
            .result_exponent(lane_result_exponent[index]),
            .busy(lane_busy[index])
        );
    end

    // Factor rows, candidate c column j at 8 c + j. At most one lane reads
    // and one writes in a cycle, because the lanes run one cycle apart, and a
    // lane's write port is zero outside its writes.
    logic        factor_rd_en, factor_wr_en;
    logic [8:0]  factor_rd_addr, factor_wr_addr;
    logic [35:0] factor_wr_data;

    always_comb begin
        factor_rd_en   = row_reading;
        factor_rd_addr = {winner, row_column};
        factor_wr_en   = |lane_wr_en;
        factor_wr_addr = '0;
        factor_wr_data = '0;
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
            if (lane_rd_en[lane]) begin
                factor_rd_en   = 1'b1;
                factor_rd_addr = lane_rd_addr[lane];
            end
            factor_wr_addr |= lane_wr_addr[lane];
            factor_wr_data |= lane_wr_data[lane];
        end
    end

    ram_sdp #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1), .NO_READ_DURING_WRITE(1)) factor_store (
        .wr_clk(clk), .wr_en(factor_wr_en), .wr_addr(factor_wr_addr), .wr_data(factor_wr_data),
        .rd_clk(clk), .rd_en(factor_rd_en), .rd_addr(factor_rd_addr), .rd_data(factor_rd_data)
    );

    // Collector: one lane result a cycle. Its energy is written back and, if
    // still positive, it joins the next list and its key
    // ((B + 2 s) << 23) | (top 24 bits of P & 0x7FFFFF) is compared.
    function automatic logic [5:0] leading_zeros(input logic [63:0] value);
        logic [6:0] zeros [64];
        logic       any   [64];
        for (int i = 0; i < 64; i++) begin
            any[i]   = value[i];
            zeros[i] = 7'(!value[i]);
        end
        // The count of an all-zero half is only used when its neighbour is
        // zero too, so a merge needs no adder
        for (int size = 2; size <= 64; size *= 2) begin
            for (int node = 0; node < 64 / size; node++) begin
                logic       high_any;
                logic [6:0] high_zeros, low_zeros;
                high_any    = any[2 * node + 1];
                high_zeros  = zeros[2 * node + 1];
                low_zeros   = zeros[2 * node];
                any[node]   = high_any | any[2 * node];
                zeros[node] = high_any ? high_zeros : 7'(size / 2) | low_zeros;
            end
        end
        return zeros[0][5:0];
    endfunction

    logic [1:0]  pick;
    logic        pick_valid;
    logic        taken_valid;
    logic [5:0]  taken_candidate;
    logic [24:0] taken_energy;
    logic [40:0] taken_score;
    logic [4:0]  taken_exponent;
    logic        key_valid [3];
    logic [5:0]  key_candidate [3];
    logic [4:0]  key_exponent [2];
    logic [40:0] key_score [2];
    logic [5:0]  key_zeros;
    logic [6:0]  key_length;
    logic [22:0] key_mantissa;
    logic [29:0] key;
    logic        key_better;
    logic        best_valid;
    logic [29:0] best_key;
    logic [5:0]  best_candidate;
    logic        collector_busy;

    always_comb begin
        pick       = 2'd0;
        pick_valid = 1'b0;
        for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
            if (lane_result_valid[lane]) begin
                pick       = 2'(lane);
                pick_valid = 1'b1;
            end
        end
        lane_result_take = pick_valid ? LANE_COUNT'(1) << pick : '0;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            taken_valid  <= 1'b0;
            key_valid[0] <= 1'b0;
            key_valid[1] <= 1'b0;
            key_valid[2] <= 1'b0;
        end else begin
            taken_valid  <= pick_valid;
            key_valid[0] <= list_write;
            key_valid[1] <= key_valid[0];
            key_valid[2] <= key_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        taken_candidate <= lane_result_candidate[pick];
        taken_energy    <= lane_result_energy[pick];
        taken_score     <= lane_result_score[pick];
        taken_exponent  <= lane_result_exponent[pick];

        key_candidate[0] <= taken_candidate;
        key_exponent[0]  <= taken_exponent;
        key_score[0]     <= taken_score;
        key_candidate[1] <= key_candidate[0];
        key_candidate[2] <= key_candidate[1];
        key_exponent[1]  <= key_exponent[0];
        key_zeros    <= leading_zeros({key_score[0], 23'b0});
        key_score[1] <= key_score[0];
        key_length   <= 7'd41 - 7'(key_zeros) + {1'b0, key_exponent[1], 1'b0};
        key_mantissa <= 23'((key_score[1] << key_zeros) >> 17);
    end

    assign energy_write         = taken_valid;
    assign energy_write_address = taken_candidate;
    assign energy_write_data    = taken_energy;
    assign list_write           = taken_valid && taken_energy != '0;
    assign list_write_data      = taken_candidate;

    // Ties go to the lower compact index
    assign key        = {key_length, key_mantissa};
    assign key_better = !best_valid || {key, ~key_candidate[2]} > {best_key, ~best_candidate};

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            best_valid <= 1'b0;
        else if (state == STATE_IDLE || state == STATE_PREPARE)
            best_valid <= 1'b0;
        else if (key_valid[2])
            best_valid <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (key_valid[2] && key_better) begin
            best_key       <= key;
            best_candidate <= key_candidate[2];
        end
    end

    assign collector_busy = |lane_result_valid || taken_valid || key_valid[0] || key_valid[1] || key_valid[2];

    // Decision: the winner's energy and diagonal are read at step 0, the
    // floor product and the rsqrt start at step 1, and once the floor is
    // known the winner joins and its factor row is read for the next pass.
    logic [1:0]        decide_step;
    logic [24:0]       winner_energy;
    logic              floor_known, floor_stop, grow;
    logic              rsqrt_request, rsqrt_ready, rsqrt_done;
    logic [16:0]       rsqrt_y1;
    logic signed [5:0] rsqrt_a;
    logic              y1_valid;

    rsqrt_unit #(.WIDTH(25), .SEED_FILE(SEED_FILE)) inverse_root (
        .clk(clk), .reset(reset),
        .in_valid(rsqrt_request), .in_ready(rsqrt_ready), .x(winner_energy),
        .out_valid(rsqrt_done), .y1(rsqrt_y1), .a(rsqrt_a)
    );

    assign floor_request = state == STATE_DECIDE && decide_step == 2'd1;
    assign rsqrt_request = floor_request && members != 4'd7;
    assign floor_known   = state == STATE_DECIDE && decide_step == 2'd2 && lane_floor_done[0];
    assign floor_stop    = {winner_energy, 8'b0} < lane_floor_product[0];
    assign grow          = floor_known && !floor_stop && members != 4'd7;

    always_ff @(posedge clk) begin
        if (state == STATE_DECIDE && decide_step == 2'd0) begin
            winner          <= best_candidate;
            winner_energy   <= table_energy;
            winner_diagonal <= table_info[43:27];
        end
        if (floor_known && !floor_stop) begin
            member_list[members[2:0]] <= winner;
            pass_member               <= members[2:0];
        end
        if (rsqrt_done) begin
            pass_y1    <= rsqrt_y1;
            pass_shift <= 5'(6'sd20 - rsqrt_a);
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            y1_valid <= 1'b0;
        else if (state == STATE_DECIDE)
            y1_valid <= 1'b0;
        else if (rsqrt_done)
            y1_valid <= 1'b1;
    end

    // Winner's factor row r_w[0..k-1], written between passes. One copy
    // serves the three lanes, because each lane reads it only in the cycle
    // its own factor read returns, and those cycles differ.
    logic [35:0] row_ram [8];

    always_ff @(posedge clk) begin
        if (row_pending[1])
            row_ram[row_pending_column[1]] <= factor_rd_data;
    end

    always_comb begin
        row_read_column = '0;
        for (int lane = 0; lane < LANE_COUNT; lane++)
            row_read_column |= lane_row_read[lane] ? lane_row_column[lane] : 3'd0;
    end

    assign row_word = row_ram[row_read_column];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            row_reading <= 1'b0;
            row_pending <= '0;
        end else begin
            if (grow)
                row_reading <= members != '0;
            else if (row_reading && row_column == row_last)
                row_reading <= 1'b0;
            row_pending <= {row_pending[1:0], row_reading};
        end
    end

    always_ff @(posedge clk) begin
        if (grow) begin
            row_column <= '0;
            row_last   <= 3'(members - 4'd1);
        end else if (row_reading) begin
            row_column <= row_column + 3'd1;
        end
        row_pending_column[0] <= row_column;
        row_pending_column[1] <= row_pending_column[0];
    end

    // Pass start and end. The lanes start one cycle apart once three jobs
    // are ready (or all there are). The pass cannot end before the last
    // lane's busy flag, which lags by a cycle, has come up.
    logic                  lanes_go;
    logic [LANE_COUNT+1:0] start_delay;

    assign lanes_go   = state == STATE_PREPARE && y1_valid && !row_reading && row_pending == '0
                     && (job_count >= 3'd3 || jobs_exhausted);
    assign lane_start = start_delay[LANE_COUNT-1:0];

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            start_delay <= '0;
        else
            start_delay <= {start_delay[LANE_COUNT:0], lanes_go};
    end

    assign load_done = state == STATE_LOAD && !load_issuing && load_pending == '0 && !init_valid
                    && lane_busy == '0 && !collector_busy;
    assign pass_done = state == STATE_PASS && start_delay == '0 && lane_busy == '0
                    && jobs_exhausted && job_count == '0 && !collector_busy;

    // load_done and pass_done hold only in their own states
    assign list_select_next = list_select ^ (load_done || pass_done);

`ifndef SYNTHESIS
    // The schedule relies on these never happening. The checks look at reset
    // so that they stay quiet until the first reset has reached every flop.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (!reset && rsqrt_request && !rsqrt_ready)
            $error("rsqrt busy at a decision");
        if (!reset && |lane_wanted && !job_available && !jobs_exhausted)
            $error("a lane found no job while the dispatcher was still fetching");
        if (!reset && ($countones(lane_wanted) > 1 || $countones({lane_rd_en, row_reading}) > 1
                || $countones(lane_wr_en) > 1 || $countones(lane_row_read) > 1))
            $error("two lanes on one port");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Group stream: header, members, then G in member order through an
    // eight-word FIFO, deep enough to cover the read latency. A word is only
    // requested when the FIFO has room for it.
    logic          out_header, out_gram, out_final;
    logic [3:0]    out_member, out_member_next;
    logic [5:0]    out_member_id;
    logic [2:0]    out_row, out_column, last_member;
    logic [5:0]    out_row_member, out_column_member, out_low, out_high;
    logic          out_header_push, out_member_push, out_gram_issue;
    logic [LAST:0] out_flight, out_flight_conjugate, out_flight_last;
    logic [3:0]    group_count, group_count_next;
    logic [LAST:0] out_flight_next;
    logic [2:0]    group_read, group_write;
    logic [36:0]   group_fifo [GROUP_DEPTH];
    logic          group_push, group_pop, group_room;
    logic [36:0]   group_new;
    logic          group_staged;
    logic [36:0]   group_stage;

    assign last_member       = 3'(members - 4'd1);
    assign out_row_member    = member_list[out_row];
    assign out_column_member = member_list[out_column];
    assign out_low           = out_row_member < out_column_member ? out_row_member : out_column_member;
    assign out_high          = out_row_member < out_column_member ? out_column_member : out_row_member;

    assign out_member_next = state != STATE_OUTPUT ? 4'd0 : out_member + 4'(out_member_push);
    assign out_header_push = state == STATE_OUTPUT && out_header && group_room;
    assign out_member_push = state == STATE_OUTPUT && !out_header && out_member != members && group_room;
    assign out_gram_issue  = state == STATE_OUTPUT && !out_header && out_member == members && out_gram
                          && group_room;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            out_header <= 1'b1;
            out_member <= '0;
            out_row    <= '0;
            out_column <= '0;
            out_gram   <= 1'b0;
            out_final  <= 1'b0;
            out_flight <= '0;
        end else begin
            out_member <= out_member_next;
            if (state != STATE_OUTPUT) begin
                out_header <= 1'b1;
                out_row    <= '0;
                out_column <= '0;
                out_final  <= 1'b0;
            end else begin
                if (out_header_push) begin
                    out_header <= 1'b0;
                    out_gram   <= members != '0;
                end
                if (out_gram_issue) begin
                    if (out_column != last_member) begin
                        out_column <= out_column + 3'd1;
                    end else if (out_row != last_member) begin
                        out_row    <= out_row + 3'd1;
                        out_column <= out_row + 3'd1;
                    end else begin
                        out_gram <= 1'b0;
                    end
                end
                if (group_push && group_new[36])
                    out_final <= 1'b1;
            end
            out_flight <= out_flight_next;
        end
    end

    // The member's compact index is looked up a cycle ahead of its word
    always_ff @(posedge clk) begin
        out_member_id        <= member_list[out_member_next[2:0]];
        out_flight_conjugate <= {out_flight_conjugate[LAST-1:0], out_row_member > out_column_member};
        out_flight_last      <= {out_flight_last[LAST-1:0], out_row == last_member};
    end

    always_comb begin
        group_push = 1'b0;
        group_new  = '0;
        if (out_flight[LAST]) begin
            group_push = 1'b1;
            group_new  = {out_flight_last[LAST], stored_re, out_flight_conjugate[LAST] ? -stored_im : stored_im};
        end else if (out_header_push) begin
            group_push = 1'b1;
            group_new  = {members == '0, 24'b0, stop_reason, half, members, problem};
        end else if (out_member_push) begin
            group_push = 1'b1;
            group_new  = {1'b0, 19'b0, table_info[20:16], table_info[26:21], out_member_id};
        end
    end

    assign group_pop        = group_valid && group_ready;
    assign group_count_next = group_count + 4'(group_staged) - 4'(group_pop);
    assign out_flight_next  = {out_flight[LAST-1:0], out_gram_issue};

    // The room test is registered from the next count, the staged word and
    // the flight, so that the output's pushes and the member lookup behind
    // them start from a flop.
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            group_room <= 1'b1;
        else
            group_room <= 5'(group_count_next) + 5'(group_push) + 5'($countones(out_flight_next))
                          < 5'(GROUP_DEPTH);
    end

    // Each word waits a cycle in a register before the FIFO, because the
    // member words come straight from the info table's read port.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            group_staged   <= 1'b0;
            group_count    <= '0;
            group_read     <= '0;
            group_write    <= '0;
            matrix_release <= 1'b0;
        end else begin
            group_staged <= group_push;
            if (group_staged)
                group_write <= group_write + 3'd1;
            if (group_pop)
                group_read <= group_read + 3'd1;
            group_count    <= group_count_next;
            matrix_release <= group_staged && group_stage[36];
        end
    end

    always_ff @(posedge clk) begin
        if (group_push)
            group_stage <= group_new;
        if (group_staged)
            group_fifo[group_write] <= group_stage;
    end

    assign group_valid = group_count != '0;
    assign group_data  = group_fifo[group_read][35:0];
    assign group_last  = group_fifo[group_read][36];
    assign output_done = state == STATE_OUTPUT && out_final && !group_staged && group_count == '0;

    // Shared reads of the matrix store and of the candidate tables
    always_comb begin
        request_valid = 1'b0;
        request_info  = 1'b0;
        request_low   = load_index;
        request_high  = load_index;
        case (state)
            STATE_LOAD: begin
                request_valid = load_issuing;
                request_info  = load_info_phase;
            end
            STATE_OUTPUT: begin
                request_valid = out_gram_issue;
                request_low   = out_low;
                request_high  = out_high;
            end
            default: begin
                request_valid = fetch_valid;
                request_low   = fetch_candidate < winner ? fetch_candidate : winner;
                request_high  = fetch_candidate < winner ? winner : fetch_candidate;
            end
        endcase
    end

    // Table reads a cycle ahead: a fetch one stage before the end of its
    // flight, a group member on the lookup that also loads out_member_id, and
    // otherwise the best candidate, which holds through the last cycle of a
    // load or pass because the collector is idle by then.
    always_comb begin
        if (state == STATE_OUTPUT)
            table_address = member_list[out_member_next[2:0]];
        else if (flight[LAST-1])
            table_address = flight_index[LAST-1];
        else
            table_address = best_candidate;
    end

`ifndef SYNTHESIS
    // A block RAM read that meets a write to its address on the same edge
    // returns an undefined word, so no read that is used may do so.
    logic table_wanted;

    assign table_wanted = state == STATE_OUTPUT || flight[LAST-1] || load_done || pass_done;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (!reset && table_wanted && (info_write && info_write_address == table_address
                                       || energy_write && energy_write_address == table_address))
            $error("candidate table read and written at one address on the same edge");
        if (!reset && list_write && {!list_select, next_count} == {list_select_next, dispatch_pointer_next})
            $error("candidate list read and written at one address on the same edge");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Control
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state            <= STATE_IDLE;
            members          <= '0;
            stop_reason      <= STOP_FULL;
            decide_step      <= '0;
            dispatch_running <= 1'b0;
            list_select      <= 1'b0;
            list_count       <= '0;
            next_count       <= '0;
        end else begin
            if (list_write)
                next_count <= next_count + 6'd1;

            case (state)
                STATE_IDLE: begin
                    members    <= '0;
                    list_count <= '0;
                    next_count <= '0;
                    if (problem_valid)
                        state <= STATE_LOAD;
                end

                STATE_LOAD, STATE_PASS: begin
                    if (load_done || pass_done) begin
                        dispatch_running <= 1'b0;
                        list_select      <= list_select_next;
                        list_count       <= next_count;
                        next_count       <= '0;
                        decide_step      <= '0;
                        state            <= STATE_DECIDE;
                    end
                end

                STATE_DECIDE: begin
                    if (decide_step != 2'd2)
                        decide_step <= decide_step + 2'd1;
                    if (decide_step == 2'd0 && !best_valid) begin
                        stop_reason <= STOP_NONE_ELIGIBLE;
                        state       <= STATE_OUTPUT;
                    end
                    if (floor_known && floor_stop) begin
                        stop_reason <= STOP_FLOOR;
                        state       <= STATE_OUTPUT;
                    end else if (floor_known) begin
                        members <= members + 4'd1;
                        if (grow) begin
                            dispatch_running <= 1'b1;
                            state            <= STATE_PREPARE;
                        end else begin
                            stop_reason <= STOP_FULL;
                            state       <= STATE_OUTPUT;
                        end
                    end
                end

                STATE_PREPARE: begin
                    if (lanes_go)
                        state <= STATE_PASS;
                end

                STATE_OUTPUT: begin
                    if (output_done)
                        state <= STATE_IDLE;
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end
endmodule
