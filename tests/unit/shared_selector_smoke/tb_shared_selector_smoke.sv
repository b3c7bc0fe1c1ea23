// Shared back-end of one carrier against the model, with both lanes' stores around it
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module tb_back_end_smoke #(
    parameter int PAIR = 0,
    parameter int PACE_CYCLES = 7 * 9408
);
    import mimo_pkg::*;

    localparam int PLACES = PROBLEMS_PER_LANE;
    localparam int BASE = 2 * PAIR * PLACES;
    localparam int WEIGHTS = LAYERS * PORTS;
    localparam int RECORD_WORDS = DECISION_WORDS;
    localparam int STORE_WORDS = MATRIX_ENTRIES + CANDIDATES;
    localparam int CHANNEL_WORDS = CANDIDATES * PORTS;
    localparam int MAX_PROBLEMS = 64;
    localparam int CASES = 7;

    // phases, as numbered by vectors.py
    localparam int ROUND_ROBIN = 0;
    localparam int ONE_LANE = 1;
    localparam int UNBALANCED = 2;
    localparam int TAGS_NOISE = 3;
    localparam int DECISION_STALLS = 4;
    localparam int THROUGHPUT = 5;
    localparam int PHASES = 6;

    localparam realtime DP_PERIOD = 10.666;
    localparam realtime SEL_PERIOD = 13.334;

    // The back-end must keep the correlation pace, two problems per 9,408
    // dp_clk cycles, plus the first selector pass at its 3,765-cycle limit.
    localparam realtime THROUGHPUT_LIMIT = PACE_CYCLES * DP_PERIOD + 3765 * SEL_PERIOD;

    // clocks and resets
    logic dp_clk;
    logic sel_clk;
    logic dp_reset = 1'b1;
    logic sel_reset = 1'b1;

    initial begin
        dp_clk = 1'b0;
        forever #(DP_PERIOD / 2) dp_clk = ~dp_clk;
    end

    initial begin
        sel_clk = 1'b0;
        forever #(SEL_PERIOD / 2) sel_clk = ~sel_clk;
    end

    // device under test
    logic [1:0]                   problem_valid;
    logic [1:0]                   problem_ready;
    logic [1:0]                   problem_half;
    logic [5:0]                   problem_count [2];
    logic [4:0]                   problem_id [2];
    logic [15:0]                  problem_floor [2];
    logic [1:0]                   matrix_rd_en;
    logic                         matrix_rd_half;
    logic [10:0]                  matrix_rd_addr;
    logic [35:0]                  matrix_rd_data [2];
    logic [1:0]                   matrix_release;
    logic [1:0]                   chan_rd_en;
    logic                         chan_rd_half;
    logic [8:0]                   chan_rd_addr;
    logic [135:0]                 chan_rd_data [2];
    logic [1:0]                   chan_release;
    logic [4:0]                   noise_problem;
    logic [31:0]                  noise_value [2];
    logic [PROBLEMS_PER_LANE-1:0] problem_tags [2];
    logic [1:0]                   weight_valid;
    logic [1:0]                   weight_ready;
    logic [1:0]                   weight_tag;
    logic [4:0]                   weight_problem;
    logic [2:0]                   weight_layer;
    logic [4:0]                   weight_port;
    logic [31:0]                  weight_data;
    logic [1:0]                   decision_valid;
    logic [1:0]                   decision_ready;
    logic [1:0]                   decision_tag;
    logic [31:0]                  decision_data;
    logic                         decision_last;

    back_end #(.PAIR(PAIR)) dut (.*);

    // matrix and channel stores of the two lanes
    logic [1:0]   matrix_wr_en;
    logic [11:0]  matrix_wr_addr [2];
    logic [35:0]  matrix_wr_data [2];
    logic [1:0]   chan_wr_en;
    logic [9:0]   chan_wr_addr [2];
    logic [135:0] chan_wr_data [2];

    for (genvar lane = 0; lane < 2; lane++) begin : stores
        ram_sdp #(.WIDTH(36), .DEPTH(4096), .OUTPUT_REGISTER(1)) matrix (
            .wr_clk(dp_clk), .wr_en(matrix_wr_en[lane]), .wr_addr(matrix_wr_addr[lane]),
            .wr_data(matrix_wr_data[lane]),
            .rd_clk(sel_clk), .rd_en(matrix_rd_en[lane]), .rd_addr({matrix_rd_half, matrix_rd_addr}),
            .rd_data(matrix_rd_data[lane])
        );

        ram_sdp #(.WIDTH(136), .DEPTH(1024), .OUTPUT_REGISTER(1)) channel (
            .wr_clk(dp_clk), .wr_en(chan_wr_en[lane]), .wr_addr(chan_wr_addr[lane]), .wr_data(chan_wr_data[lane]),
            .rd_clk(dp_clk), .rd_en(chan_rd_en[lane]), .rd_addr({chan_rd_half, chan_rd_addr}),
            .rd_data(chan_rd_data[lane])
        );
    end

    // vectors
    int          problems;
    string       name_of [MAX_PROBLEMS];
    int          phase_of [MAX_PROBLEMS];
    int          lane_of [MAX_PROBLEMS];
    int          n_of [MAX_PROBLEMS];
    logic [15:0] floor_of [MAX_PROBLEMS];
    logic [31:0] noise_of [MAX_PROBLEMS];
    int          members_of [MAX_PROBLEMS];
    int          stop_of [MAX_PROBLEMS];
    logic [35:0] matrix_words [MAX_PROBLEMS][STORE_WORDS];
    logic [33:0] channel_words [MAX_PROBLEMS][CHANNEL_WORDS];
    logic [31:0] weight_words [MAX_PROBLEMS][WEIGHTS];
    logic [31:0] record_words [MAX_PROBLEMS][RECORD_WORDS];

    task automatic read_vectors();
        string       path, name;
        int          file, phase, lane, n, members, stop;
        logic [15:0] floor;
        logic [31:0] noise, word;
        logic [35:0] matrix_word;
        logic [16:0] value_i, value_q;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", problems) != 1 || problems < 1 || problems > MAX_PROBLEMS)
            $fatal(1, "bad vector header");
        for (int index = 0; index < problems; index++) begin
            if ($fscanf(file, "%s %d %d %d %h %h %d %d", name, phase, lane, n, floor, noise, members, stop) != 8
                    || phase >= PHASES || lane > 1 || n > CANDIDATES)
                $fatal(1, "problem %0d header unreadable", index);
            name_of[index] = name;
            phase_of[index] = phase;
            lane_of[index] = lane;
            n_of[index] = n;
            floor_of[index] = floor;
            noise_of[index] = noise;
            members_of[index] = members;
            stop_of[index] = stop;
            for (int address = 0; address < STORE_WORDS; address++) begin
                if ($fscanf(file, "%h", matrix_word) != 1)
                    $fatal(1, "%s matrix word %0d unreadable", name, address);
                matrix_words[index][address] = matrix_word;
            end
            for (int position = 0; position < n * PORTS; position++) begin
                if ($fscanf(file, "%h %h", value_i, value_q) != 2)
                    $fatal(1, "%s channel word %0d unreadable", name, position);
                channel_words[index][position] = {value_i, value_q};
            end
            for (int position = 0; position < WEIGHTS; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "%s weight %0d unreadable", name, position);
                weight_words[index][position] = word;
            end
            for (int position = 0; position < RECORD_WORDS; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "%s record word %0d unreadable", name, position);
                record_words[index][position] = word;
            end
        end
        $fclose(file);
    endtask

    // state of each problem
    int      id_of [MAX_PROBLEMS];
    int      half_of [MAX_PROBLEMS];
    logic    tag_of [MAX_PROBLEMS];
    int      errors_of [MAX_PROBLEMS];
    int      weights_seen [MAX_PROBLEMS];
    bit      weight_taken [MAX_PROBLEMS][WEIGHTS];
    int      record_seen [MAX_PROBLEMS];
    bit      done_of [MAX_PROBLEMS];
    realtime taken_at [MAX_PROBLEMS];
    realtime done_at [MAX_PROBLEMS];

    // state of each lane
    int   planned [2][$];
    int   offered [2][$];
    int   matrix_held [2][$];
    int   channel_held [2][$];
    int   outputs [2][$];
    bit   matrix_busy [2][2];
    bit   channel_busy [2][2];
    int   fill_half [2];
    int   place [2];
    bit   fill_open [2];
    bit   offer_open [2];
    int   takes [2];
    int   uses [2][2];
    int   matrix_releases [2][2];
    int   channel_releases [2][2];
    logic [31:0] noise_table [2][PLACES];

    // check counters, indexed by case number
    int   case_errors [CASES + 1];
    int   phase_now;
    int   contested_takes;
    int   last_served;
    int   tag_checks;
    int   record_lane;
    int   record_stalls;
    int   stray_words;
    bit   bad;
    int   bad_problem;

    function automatic void complain(input int number, input string text);
        case_errors[number]++;
        if (case_errors[number] <= 5)
            $display("FAIL case %0d: %s at %0t", number, text, $time);
    endfunction

    function automatic void mismatch(input int index, input string text);
        errors_of[index]++;
        if (errors_of[index] <= 4)
            $display("FAIL %s (problem %0d, lane %0d): %s", name_of[index], id_of[index], lane_of[index], text);
    endfunction

    // Each lane's noise lookup answers by place, so a lookup on the wrong
    // lane returns that lane's noise of the same place.
    always_comb begin
        for (int lane = 0; lane < 2; lane++)
            noise_value[lane] = noise_table[lane][(32'(noise_problem) - BASE) % PLACES];
    end

    // Filling a half waits for both of its releases, as the rebuild and the
    // correlation engine do.
    task automatic fill(input int lane, input int index);
        int half, words;
        half = fill_half[lane];
        matrix_busy[lane][half] = 1'b1;
        channel_busy[lane][half] = 1'b1;
        uses[lane][half]++;
        half_of[index] = half;
        id_of[index] = BASE + PLACES * lane + place[lane];
        noise_table[lane][place[lane]] = noise_of[index];
        tag_of[index] = problem_tags[lane][place[lane]] ^ (bad && index == bad_problem);
        place[lane]++;

        words = STORE_WORDS > 8 * n_of[index] ? STORE_WORDS : 8 * n_of[index];
        for (int word = 0; word < words; word++) begin
            matrix_wr_en[lane] = word < STORE_WORDS;
            matrix_wr_addr[lane] = {1'(half), 11'(word)};
            matrix_wr_data[lane] = matrix_words[index][word < STORE_WORDS ? word : 0];
            chan_wr_en[lane] = word < 8 * n_of[index];
            chan_wr_addr[lane] = {1'(half), 9'(word)};
            for (int bank = 0; bank < 4; bank++)
                chan_wr_data[lane][34 * bank +: 34] = channel_words[index][(word / 8) * PORTS + 8 * bank + word % 8];
            @(negedge dp_clk);
        end
        matrix_wr_en[lane] = 1'b0;
        chan_wr_en[lane] = 1'b0;
        fill_half[lane] ^= 1;
        offered[lane].push_back(index);
    endtask

    task automatic filler(input int lane);
        forever begin
            @(negedge dp_clk);
            if (fill_open[lane] && planned[lane].size() != 0 && !matrix_busy[lane][fill_half[lane]]
                    && !channel_busy[lane][fill_half[lane]])
                fill(lane, planned[lane].pop_front());
        end
    endtask

    // matrix store offers
    always @(negedge sel_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (offer_open[lane] && offered[lane].size() != 0) begin
                int index;
                index = offered[lane][0];
                problem_valid[lane] <= 1'b1;
                problem_half[lane]  <= 1'(half_of[index]);
                problem_count[lane] <= 6'(n_of[index]);
                problem_id[lane]    <= 5'(id_of[index]);
                problem_floor[lane] <= floor_of[index];
            end else begin
                problem_valid[lane] <= 1'b0;
            end
        end
    end

    // takes, matrix reads and releases (sel_clk)
    always @(posedge sel_clk) begin
        if (!sel_reset) begin
            if (&(problem_valid & problem_ready))
                complain(1, "both lanes taken in one cycle");
            for (int lane = 0; lane < 2; lane++) begin
                if (problem_valid[lane] && problem_ready[lane]) begin
                    int index;
                    index = offered[lane].pop_front();
                    if (&problem_valid) begin
                        if (phase_now == ROUND_ROBIN)
                            contested_takes++;
                        if (lane == last_served)
                            complain(1, $sformatf("lane %0d served twice while both offered", lane));
                    end
                    last_served = lane;
                    takes[lane]++;
                    taken_at[index] = $realtime;
                    matrix_held[lane].push_back(index);
                    channel_held[lane].push_back(index);
                    outputs[lane].push_back(index);
                end
            end

            if (&matrix_rd_en)
                complain(3, "matrix reads on both lanes");
            for (int lane = 0; lane < 2; lane++) begin
                if (matrix_rd_en[lane] && (matrix_held[lane].size() == 0
                        || matrix_rd_half != 1'(half_of[matrix_held[lane][0]])))
                    complain(3, $sformatf("matrix read on lane %0d half %0d, not its oldest taken half", lane,
                                          matrix_rd_half));
                if (matrix_release[lane]) begin
                    if (matrix_held[lane].size() == 0) begin
                        complain(3, $sformatf("matrix release on lane %0d with no half taken", lane));
                    end else begin
                        int index;
                        index = matrix_held[lane].pop_front();
                        matrix_releases[lane][half_of[index]]++;
                        matrix_busy[lane][half_of[index]] = 1'b0;
                    end
                end
            end
        end
    end

    // channel reads and releases (dp_clk)
    always @(posedge dp_clk) begin
        if (!dp_reset) begin
            if (&chan_rd_en)
                complain(3, "channel reads on both lanes");
            for (int lane = 0; lane < 2; lane++) begin
                if (chan_rd_en[lane] && (channel_held[lane].size() == 0
                        || chan_rd_half != 1'(half_of[channel_held[lane][0]])))
                    complain(3, $sformatf("channel read on lane %0d half %0d, not its oldest taken half", lane,
                                          chan_rd_half));
                if (chan_release[lane]) begin
                    if (channel_held[lane].size() == 0) begin
                        complain(3, $sformatf("channel release on lane %0d with no half taken", lane));
                    end else begin
                        int index;
                        index = channel_held[lane].pop_front();
                        channel_releases[lane][half_of[index]]++;
                        channel_busy[lane][half_of[index]] = 1'b0;
                    end
                end
            end
        end
    end

    // weights and decision records
    function automatic void finish(input int lane, input int index);
        if (weights_seen[index] == WEIGHTS && record_seen[index] == RECORD_WORDS) begin
            done_of[index] = 1'b1;
            done_at[index] = $realtime;
            void'(outputs[lane].pop_front());
        end
    endfunction

    always @(posedge dp_clk) begin
        if (!dp_reset) begin
            if (&weight_valid) begin
                complain(4, "weight valid on both lanes");
            end
            for (int lane = 0; lane < 2; lane++) begin
                if (weight_valid[lane] && weight_ready[lane]) begin
                    if (outputs[lane].size() == 0 || weights_seen[outputs[lane][0]] == WEIGHTS) begin
                        stray_words++;
                        complain(4, $sformatf("weight of problem %0d on lane %0d, which expects none", weight_problem,
                                              lane));
                    end else begin
                        int index, position;
                        index = outputs[lane][0];
                        position = 32'(weight_layer) * PORTS + 32'(weight_port);
                        if (32'(weight_problem) != id_of[index])
                            complain(4, $sformatf("weight of problem %0d on lane %0d, expected problem %0d",
                                                  weight_problem, lane, id_of[index]));
                        tag_checks++;
                        if (weight_tag[lane] !== tag_of[index])
                            complain(5, $sformatf("weight tag %b on lane %0d for problem %0d, expected %b",
                                                  weight_tag[lane], lane, id_of[index], tag_of[index]));
                        if (weight_taken[index][position])
                            mismatch(index, $sformatf("layer %0d port %0d sent twice", weight_layer, weight_port));
                        else if (weight_data !== weight_words[index][position])
                            mismatch(index, $sformatf("layer %0d port %0d: %h, expected %h", weight_layer,
                                                      weight_port, weight_data, weight_words[index][position]));
                        weight_taken[index][position] = 1'b1;
                        weights_seen[index]++;
                        finish(lane, index);
                    end
                end
            end

            if (&decision_valid)
                complain(6, "decision valid on both lanes");
            if (record_lane >= 0 && decision_valid[1 - record_lane])
                complain(6, $sformatf("decision valid on lane %0d inside a record of lane %0d", 1 - record_lane,
                                      record_lane));
            if (record_lane >= 0 && decision_valid[record_lane] && !decision_ready[record_lane]
                    && decision_ready[1 - record_lane])
                record_stalls++;
            for (int lane = 0; lane < 2; lane++) begin
                if (decision_valid[lane] && decision_ready[lane]) begin
                    if (outputs[lane].size() == 0 || record_seen[outputs[lane][0]] == RECORD_WORDS) begin
                        stray_words++;
                        complain(4, $sformatf("decision word on lane %0d, which expects none", lane));
                    end else begin
                        int index, word;
                        logic [31:0] expected;
                        index = outputs[lane][0];
                        word = record_seen[index];
                        expected = record_words[index][word];
                        if (word == 0)
                            expected[12:8] = 5'(id_of[index]);
                        tag_checks++;
                        if (decision_tag !== {2{tag_of[index]}})
                            complain(5, $sformatf("decision tag %b on lane %0d for problem %0d, expected %b",
                                                  decision_tag, lane, id_of[index], tag_of[index]));
                        if (word == 0 && 32'(decision_data[12:8]) != id_of[index])
                            complain(4, $sformatf("record of problem %0d on lane %0d, expected problem %0d",
                                                  decision_data[12:8], lane, id_of[index]));
                        if (decision_data !== expected || decision_last !== (word == RECORD_WORDS - 1))
                            mismatch(index, $sformatf("record word %0d: %h last %b, expected %h", word,
                                                      decision_data, decision_last, expected));
                        record_seen[index]++;
                        record_lane = decision_last ? -1 : lane;
                        finish(lane, index);
                    end
                end
            end
        end
    end

    // lane_control's readiness
    int weight_stall_percent;
    int decision_stall_percent;

    always @(negedge dp_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            weight_ready[lane]   <= $urandom_range(99) >= weight_stall_percent;
            decision_ready[lane] <= $urandom_range(99) >= decision_stall_percent;
        end
    end

    // phases
    bit phase_good [PHASES];
    realtime phase_time [PHASES];

    task automatic run_phase(input int phase, input string title);
        int      count, waited, limit;
        realtime start;
        bit      good;

        phase_now = phase;
        place[0] = 0;
        place[1] = 0;
        count = 0;
        for (int index = 0; index < problems; index++) begin
            if (phase_of[index] == phase) begin
                planned[lane_of[index]].push_back(index);
                count++;
            end
        end

        // The lanes hold different tags for the same place, as when they
        // serve different slots, and a new set each phase.
        problem_tags[0] = 7'($urandom);
        problem_tags[1] = phase == TAGS_NOISE ? ~problem_tags[0] : 7'($urandom);

        weight_stall_percent = phase == THROUGHPUT ? 0 : 25;
        decision_stall_percent = phase == THROUGHPUT ? 0 : phase == DECISION_STALLS ? 75 : 30;

        // Both lanes start with both halves full where they must offer
        // together from the first cycle.
        fill_open[0] = 1'b1;
        fill_open[1] = phase != UNBALANCED;
        if (phase == ROUND_ROBIN || phase == THROUGHPUT) begin
            while (offered[0].size() < 2 || offered[1].size() < 2)
                @(negedge sel_clk);
        end
        @(negedge sel_clk);
        start = $realtime;
        offer_open[0] = 1'b1;
        offer_open[1] = 1'b1;

        if (phase == UNBALANCED) begin
            while (planned[0].size() != 0 || offered[0].size() != 0)
                @(negedge dp_clk);
            fill_open[1] = 1'b1;
        end

        limit = 12_000 * count;
        waited = 0;
        good = 1'b0;
        while (waited < limit && !good) begin
            @(posedge dp_clk);
            waited++;
            good = 1'b1;
            for (int index = 0; index < problems; index++)
                if (phase_of[index] == phase && !done_of[index])
                    good = 1'b0;
        end
        phase_time[phase] = 0;
        for (int index = 0; index < problems; index++)
            if (phase_of[index] == phase && done_of[index] && done_at[index] - start > phase_time[phase])
                phase_time[phase] = done_at[index] - start;

        // both stores idle again before the next phase
        repeat (20) @(posedge sel_clk);
        for (int lane = 0; lane < 2; lane++) begin
            if (matrix_held[lane].size() != 0 || channel_held[lane].size() != 0 || offered[lane].size() != 0
                    || planned[lane].size() != 0) begin
                good = 1'b0;
                $display("FAIL %s: lane %0d still holds %0d matrix and %0d channel halves, %0d offered, %0d planned",
                         title, lane, matrix_held[lane].size(), channel_held[lane].size(), offered[lane].size(),
                         planned[lane].size());
            end
        end
        offer_open[0] = 1'b0;
        offer_open[1] = 1'b0;

        for (int index = 0; index < problems; index++) begin
            if (phase_of[index] == phase) begin
                $display("%-15s lane %0d problem %2d %-14s n = %2d K = %0d N = %0d: %0s", title, lane_of[index],
                         id_of[index], name_of[index], n_of[index], members_of[index], noise_of[index],
                         !done_of[index] ? "FAIL incomplete" : errors_of[index] != 0 ? "FAIL mismatch"
                         : $sformatf("%0.1f us from take to last word", (done_at[index] - taken_at[index]) / 1000));
                if (!done_of[index] || errors_of[index] != 0)
                    good = 1'b0;
            end
        end
        $display("%-15s %0d problems in %0.1f us", title, count, phase_time[phase] / 1000);
        phase_good[phase] = good;
    endtask

    int passed;
    int failed;

    task automatic verdict(input int number, input string title, input bit good, input string detail);
        if (good)
            passed++;
        else
            failed++;
        $display("case %0d %-37s %s%s", number, title, good ? "passed" : "FAILED", detail);
    endtask

    initial begin
        bit good;

        problem_valid = '0;
        problem_half = '0;
        problem_count = '{default: '0};
        problem_id = '{default: '0};
        problem_floor = '{default: '0};
        problem_tags = '{default: '0};
        weight_ready = '0;
        decision_ready = '0;
        matrix_wr_en = '0;
        chan_wr_en = '0;
        matrix_wr_addr = '{default: '0};
        matrix_wr_data = '{default: '0};
        chan_wr_addr = '{default: '0};
        chan_wr_data = '{default: '0};
        for (int lane = 0; lane < 2; lane++)
            for (int slot = 0; slot < PLACES; slot++)
                noise_table[lane][slot] = '0;
        last_served = -1;
        record_lane = -1;
        bad = $test$plusargs("bad");
        read_vectors();

        // the --bad run expects the wrong tag for the first loaded problem of lane 1
        bad_problem = -1;
        for (int index = problems - 1; index >= 0; index--)
            if (phase_of[index] == TAGS_NOISE && lane_of[index] == 1)
                bad_problem = index;

        repeat (5) @(posedge sel_clk);
        @(negedge dp_clk);
        dp_reset = 1'b0;
        @(negedge sel_clk);
        sel_reset = 1'b0;
        repeat (5) @(posedge sel_clk);

        fork
            filler(0);
            filler(1);
        join_none

        run_phase(ROUND_ROBIN, "round robin");
        run_phase(ONE_LANE, "one lane");
        run_phase(UNBALANCED, "unbalanced");
        run_phase(TAGS_NOISE, "tags and noise");
        run_phase(DECISION_STALLS, "decision stalls");
        run_phase(THROUGHPUT, "throughput");

        verdict(1, "both lanes offer, round robin", phase_good[ROUND_ROBIN] && case_errors[1] == 0
                && contested_takes >= 6, $sformatf(" (%0d takes with both lanes offering)", contested_takes));
        verdict(2, "one lane, then unbalanced", phase_good[ONE_LANE] && phase_good[UNBALANCED], "");

        good = case_errors[3] == 0;
        for (int lane = 0; lane < 2; lane++)
            for (int half = 0; half < 2; half++)
                if (matrix_releases[lane][half] != uses[lane][half] || channel_releases[lane][half] != uses[lane][half])
                begin
                    good = 1'b0;
                    $display("FAIL lane %0d half %0d used %0d times, %0d matrix and %0d channel releases", lane, half,
                             uses[lane][half], matrix_releases[lane][half], channel_releases[lane][half]);
                end
        verdict(3, "releases reach their lane in order", good,
                $sformatf(" (matrix %0d + %0d, channel %0d + %0d)", matrix_releases[0][0] + matrix_releases[0][1],
                          matrix_releases[1][0] + matrix_releases[1][1], channel_releases[0][0]
                          + channel_releases[0][1], channel_releases[1][0] + channel_releases[1][1]));

        good = case_errors[4] == 0 && stray_words == 0;
        for (int index = 0; index < problems; index++)
            if (!done_of[index])
                good = 1'b0;
        verdict(4, "problem order within each lane", good, "");
        verdict(5, "tags and noise of the owner", phase_good[TAGS_NOISE] && case_errors[5] == 0 && tag_checks > 0,
                $sformatf(" (%0d tags checked)", tag_checks));
        verdict(6, "decision record stays on its lane", phase_good[DECISION_STALLS] && case_errors[6] == 0
                && record_stalls > 0, $sformatf(" (%0d stalled record cycles with the other lane ready)",
                                                 record_stalls));
        verdict(7, "throughput, 14 problems, n = 48, K = 8", phase_good[THROUGHPUT]
                && phase_time[THROUGHPUT] <= THROUGHPUT_LIMIT,
                $sformatf(" (%0.1f us = %0d dp_clk cycles, limit %0.1f us)", phase_time[THROUGHPUT] / 1000,
                          int'(phase_time[THROUGHPUT] / DP_PERIOD), THROUGHPUT_LIMIT / 1000));

        $display("back_end_smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL no finish after 20 ms of simulated time");
        $display("back_end_smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
