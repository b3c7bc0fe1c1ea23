// Shared selector against the model, with both lanes' matrix stores and group sinks around it
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
module tb_shared_selector_smoke;
    import mimo_pkg::*;

    localparam int PLACES = PROBLEMS_PER_LANE;
    localparam int STORE_WORDS = MATRIX_ENTRIES + CANDIDATES;
    localparam int STREAM_WORDS = 1 + LAYERS + LAYERS * (LAYERS + 1) / 2;
    localparam int MAX_PROBLEMS = 64;
    localparam int CASES = 7;

    // phases, as numbered by vectors.py
    localparam int ROUND_ROBIN = 0;
    localparam int ONE_LANE = 1;
    localparam int UNBALANCED = 2;
    localparam int FLOORS = 3;
    localparam int STALLS = 4;
    localparam int THROUGHPUT = 5;
    localparam int PHASES = 6;

    localparam realtime SEL_PERIOD = 13.334;

    // Fourteen problems at n = 48 within the unit limit of 3,700 sel_clk
    // cycles each, a little under seven correlations (52,684 cycles).
    localparam int THROUGHPUT_LIMIT = 14 * 3_700;

    // A sink holds its ready low this long in the first group of the stall
    // phase, so that the other lane's offer must wait.
    localparam int HOLD_CYCLES = 1_500;

    logic clk;
    logic reset = 1'b1;

    initial begin
        clk = 1'b0;
        forever #(SEL_PERIOD / 2) clk = ~clk;
    end

    // device under test
    logic [1:0]  problem_valid;
    logic [1:0]  problem_ready;
    logic [1:0]  problem_half;
    logic [5:0]  problem_count [2];
    logic [4:0]  problem_id [2];
    logic [15:0] problem_floor [2];
    logic [1:0]  matrix_rd_en;
    logic        matrix_rd_half;
    logic [10:0] matrix_rd_addr;
    logic [35:0] matrix_rd_data [2];
    logic [1:0]  matrix_release;
    logic [1:0]  group_valid;
    logic [1:0]  group_ready;
    logic [35:0] group_data;
    logic        group_last;

    shared_selector dut (.*);

    // matrix stores of the two lanes, two-cycle read
    logic [1:0]  matrix_wr_en;
    logic [11:0] matrix_wr_addr [2];
    logic [35:0] matrix_wr_data [2];

    for (genvar lane = 0; lane < 2; lane++) begin : stores
        ram_sdp #(.WIDTH(36), .DEPTH(4096), .OUTPUT_REGISTER(1)) matrix (
            .wr_clk(clk), .wr_en(matrix_wr_en[lane]), .wr_addr(matrix_wr_addr[lane]),
            .wr_data(matrix_wr_data[lane]),
            .rd_clk(clk), .rd_en(matrix_rd_en[lane]), .rd_addr({matrix_rd_half, matrix_rd_addr}),
            .rd_data(matrix_rd_data[lane])
        );
    end

    // vectors
    int          problems;
    string       name_of [MAX_PROBLEMS];
    int          phase_of [MAX_PROBLEMS];
    int          lane_of [MAX_PROBLEMS];
    int          n_of [MAX_PROBLEMS];
    logic [15:0] floor_of [MAX_PROBLEMS];
    int          members_of [MAX_PROBLEMS];
    int          stop_of [MAX_PROBLEMS];
    int          length_of [MAX_PROBLEMS];
    logic [35:0] matrix_words [MAX_PROBLEMS][STORE_WORDS];
    logic [35:0] stream_words [MAX_PROBLEMS][STREAM_WORDS];

    task automatic read_vectors();
        string       path, name;
        int          file, phase, lane, n, members, stop, length;
        logic [15:0] floor;
        logic [35:0] word;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", problems) != 1 || problems < 1 || problems > MAX_PROBLEMS)
            $fatal(1, "bad vector header");
        for (int index = 0; index < problems; index++) begin
            if ($fscanf(file, "%s %d %d %d %h %d %d %d", name, phase, lane, n, floor, members, stop, length) != 8
                    || phase >= PHASES || lane > 1 || n > CANDIDATES || length < 1 || length > STREAM_WORDS)
                $fatal(1, "problem %0d header unreadable", index);
            name_of[index] = name;
            phase_of[index] = phase;
            lane_of[index] = lane;
            n_of[index] = n;
            floor_of[index] = floor;
            members_of[index] = members;
            stop_of[index] = stop;
            length_of[index] = length;
            for (int address = 0; address < STORE_WORDS; address++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "%s matrix word %0d unreadable", name, address);
                matrix_words[index][address] = word;
            end
            for (int position = 0; position < length; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "%s group word %0d unreadable", name, position);
                stream_words[index][position] = word;
            end
        end
        if ($fscanf(file, "%h", word) == 1)
            $fatal(1, "vector file longer than its header says");
        $fclose(file);
    endtask

    // state of each problem
    int      pair;
    int      id_of [MAX_PROBLEMS];
    int      half_of [MAX_PROBLEMS];
    int      errors_of [MAX_PROBLEMS];
    int      words_seen [MAX_PROBLEMS];
    bit      done_of [MAX_PROBLEMS];
    int      taken_at [MAX_PROBLEMS];
    int      done_at [MAX_PROBLEMS];

    // state of each lane
    int   planned [2][$];
    int   offered [2][$];
    int   matrix_held [2][$];
    int   outputs [2][$];
    bit   matrix_busy [2][2];
    int   fill_half [2];
    int   place [2];
    bit   fill_open [2];
    bit   offer_open [2];
    int   takes [2];
    int   uses [2][2];
    int   releases [2][2];
    int   hold_left [2];
    bit   hold_done [2];

    // check counters, indexed by case number
    int   case_errors [CASES + 1];
    int   cycle;
    int   phase_now;
    int   in_hand;
    int   contested_takes;
    int   lone_repeats;
    int   last_served;
    int   group_lane;
    int   toggled_stalls;
    int   waited_cycles;
    int   stray_words;
    logic [1:0] ready_before;

    function automatic int lane_number(input int lane);
        return pair + 2 * lane;
    endfunction

    function automatic void complain(input int number, input string text);
        case_errors[number]++;
        if (case_errors[number] <= 5)
            $display("FAIL case %0d: %s at cycle %0d", number, text, cycle);
    endfunction

    function automatic void mismatch(input int index, input string text);
        errors_of[index]++;
        if (errors_of[index] <= 4)
            $display("FAIL %s (problem %0d, lane %0d): %s", name_of[index], id_of[index], lane_number(lane_of[index]),
                     text);
    endfunction

    // Filling a half waits for its release, as the correlation engine does.
    task automatic fill(input int lane, input int index);
        int half;
        half = fill_half[lane];
        matrix_busy[lane][half] = 1'b1;
        uses[lane][half]++;
        half_of[index] = half;
        id_of[index] = PLACES * pair + 2 * PLACES * lane + place[lane];
        place[lane]++;

        for (int word = 0; word < STORE_WORDS; word++) begin
            matrix_wr_en[lane] = 1'b1;
            matrix_wr_addr[lane] = {1'(half), 11'(word)};
            matrix_wr_data[lane] = matrix_words[index][word];
            @(negedge clk);
        end
        matrix_wr_en[lane] = 1'b0;
        fill_half[lane] ^= 1;
        offered[lane].push_back(index);
    endtask

    task automatic filler(input int lane);
        forever begin
            @(negedge clk);
            if (fill_open[lane] && planned[lane].size() != 0 && !matrix_busy[lane][fill_half[lane]])
                fill(lane, planned[lane].pop_front());
        end
    endtask

    // matrix store offers
    always @(negedge clk) begin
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

    // takes, reads and releases
    always @(posedge clk) begin
        cycle++;
        if (!reset) begin
            if (&problem_ready)
                complain(1, "problem_ready on both lanes");
            if (in_hand >= 0 && |problem_ready)
                complain(6, $sformatf("problem_ready %b while the group of %s is not out", problem_ready,
                                      name_of[in_hand]));
            for (int lane = 0; lane < 2; lane++) begin
                if (problem_valid[lane] && problem_ready[lane]) begin
                    int index;
                    index = offered[lane].pop_front();
                    if (&problem_valid) begin
                        if (phase_now == ROUND_ROBIN)
                            contested_takes++;
                        if (lane == last_served)
                            complain(1, $sformatf("lane %0d served twice in a row while both offered",
                                              lane_number(lane)));
                    end else if (lane == last_served) begin
                        lone_repeats++;
                    end
                    last_served = lane;
                    takes[lane]++;
                    taken_at[index] = cycle;
                    in_hand = index;
                    matrix_held[lane].push_back(index);
                    outputs[lane].push_back(index);
                end
            end

            if (&matrix_rd_en)
                complain(3, "matrix reads on both lanes");
            for (int lane = 0; lane < 2; lane++) begin
                if (matrix_rd_en[lane] && (matrix_held[lane].size() == 0
                        || matrix_rd_half != 1'(half_of[matrix_held[lane][0]])))
                    complain(3, $sformatf("matrix read on lane %0d half %0d, not its oldest taken half",
                                          lane_number(lane), matrix_rd_half));
                if (matrix_release[lane]) begin
                    if (matrix_held[lane].size() == 0) begin
                        complain(3, $sformatf("matrix release on lane %0d with no half taken", lane_number(lane)));
                    end else begin
                        int index;
                        index = matrix_held[lane].pop_front();
                        releases[lane][half_of[index]]++;
                        matrix_busy[lane][half_of[index]] = 1'b0;
                    end
                end
            end
        end
    end

    // group streams
    always @(posedge clk) begin
        if (!reset) begin
            if (&group_valid)
                complain(6, "group valid on both lanes");
            if (group_lane >= 0 && group_valid[1 - group_lane])
                complain(6, $sformatf("group valid on lane %0d inside a group of lane %0d",
                                      lane_number(1 - group_lane), lane_number(group_lane)));
            if (group_lane >= 0 && group_valid[group_lane] && !group_ready[group_lane]
                    && group_ready[1 - group_lane] != ready_before[1 - group_lane])
                toggled_stalls++;
            if (in_hand >= 0 && (|(group_valid & ~group_ready)) && problem_valid[1 - lane_of[in_hand]])
                waited_cycles++;
            ready_before = group_ready;

            for (int lane = 0; lane < 2; lane++) begin
                if (group_valid[lane] && group_ready[lane]) begin
                    if (outputs[lane].size() == 0) begin
                        stray_words++;
                        complain(4, $sformatf("group word %h on lane %0d, which expects none", group_data,
                                              lane_number(lane)));
                    end else begin
                        int index, word;
                        logic [35:0] expected;
                        index = outputs[lane][0];
                        word = words_seen[index];
                        expected = word < length_of[index] ? stream_words[index][word] : 'x;
                        if (word == 0) begin
                            expected[4:0] = 5'(id_of[index]);
                            expected[9] = 1'(half_of[index]);
                            if (32'(group_data[4:0]) != id_of[index])
                                complain(4, $sformatf("group of problem %0d on lane %0d, expected problem %0d",
                                                      group_data[4:0], lane_number(lane), id_of[index]));
                        end
                        if (word >= length_of[index] || group_data !== expected
                                || group_last !== (word == length_of[index] - 1))
                            mismatch(index, $sformatf("group word %0d: %h last %b, expected %h", word, group_data,
                                                      group_last, expected));
                        words_seen[index]++;
                        group_lane = group_last ? -1 : lane;
                        if (group_last) begin
                            done_of[index] = words_seen[index] == length_of[index];
                            done_at[index] = cycle;
                            in_hand = -1;
                            void'(outputs[lane].pop_front());
                        end
                    end
                end
            end
        end
    end

    // group sinks
    int stall_percent;

    always @(negedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (phase_now == STALLS && !hold_done[lane] && group_valid[lane]) begin
                hold_done[lane] = 1'b1;
                hold_left[lane] = HOLD_CYCLES;
            end
            if (hold_left[lane] > 0)
                hold_left[lane]--;
            group_ready[lane] <= hold_left[lane] == 0 && $urandom_range(99) >= stall_percent;
        end
    end

    // phases
    bit phase_good [PHASES];
    int phase_cycles [PHASES];

    task automatic run_phase(input int phase, input string title);
        int start, count, limit, first_takes;
        bit good;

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
        stall_percent = phase == THROUGHPUT ? 0 : phase == STALLS ? 60 : 25;
        limit = cycle + 4_000 * count + 2 * HOLD_CYCLES;

        // Both halves of both lanes are full before the offers open where the
        // lanes must offer together from the first cycle.
        fill_open[0] = 1'b1;
        fill_open[1] = phase != UNBALANCED;
        if (phase == ROUND_ROBIN || phase == FLOORS || phase == STALLS || phase == THROUGHPUT) begin
            while ((offered[0].size() < 2 || offered[1].size() < 2) && cycle < limit)
                @(negedge clk);
        end
        @(negedge clk);
        start = cycle;
        first_takes = takes[0];
        offer_open[0] = 1'b1;
        offer_open[1] = 1'b1;

        // lane s + 2 joins after two of lane s's problems have been taken
        if (phase == UNBALANCED) begin
            while (takes[0] < first_takes + 2 && cycle < limit)
                @(negedge clk);
            fill_open[1] = 1'b1;
        end

        good = 1'b0;
        while (cycle < limit && !good) begin
            @(posedge clk);
            good = 1'b1;
            for (int index = 0; index < problems; index++)
                if (phase_of[index] == phase && !done_of[index])
                    good = 1'b0;
        end
        phase_cycles[phase] = 0;
        for (int index = 0; index < problems; index++)
            if (phase_of[index] == phase && done_of[index] && done_at[index] - start > phase_cycles[phase])
                phase_cycles[phase] = done_at[index] - start;

        // both stores idle again before the next phase
        repeat (20) @(posedge clk);
        for (int lane = 0; lane < 2; lane++) begin
            if (matrix_held[lane].size() != 0 || offered[lane].size() != 0 || planned[lane].size() != 0) begin
                good = 1'b0;
                $display("FAIL %s: lane %0d still holds %0d halves, %0d offered, %0d planned", title, lane_number(lane),
                         matrix_held[lane].size(), offered[lane].size(), planned[lane].size());
            end
        end
        offer_open[0] = 1'b0;
        offer_open[1] = 1'b0;

        for (int index = 0; index < problems; index++) begin
            if (phase_of[index] == phase) begin
                $display("%-12s lane %0d problem %2d %-16s n = %2d floor %h K = %0d stop %0d: %0s", title,
                         lane_number(lane_of[index]), id_of[index], name_of[index], n_of[index], floor_of[index],
                         members_of[index], stop_of[index],
                         !done_of[index] ? "FAIL incomplete" : errors_of[index] != 0 ? "FAIL mismatch"
                         : $sformatf("%0d cycles from take to last word", done_at[index] - taken_at[index]));
                if (!done_of[index] || errors_of[index] != 0)
                    good = 1'b0;
            end
        end
        $display("%-12s %0d problems in %0d cycles", title, count, phase_cycles[phase]);
        phase_good[phase] = good;
    endtask

    int passed;
    int failed;

    task automatic verdict(input int number, input string title, input bit good, input string detail);
        if (good)
            passed++;
        else
            failed++;
        $display("case %0d %-40s %s%s", number, title, good ? "passed" : "FAILED", detail);
    endtask

    initial begin
        bit good;
        int limit;

        problem_valid = '0;
        problem_half = '0;
        problem_count = '{default: '0};
        problem_id = '{default: '0};
        problem_floor = '{default: '0};
        group_ready = '0;
        ready_before = '0;
        matrix_wr_en = '0;
        matrix_wr_addr = '{default: '0};
        matrix_wr_data = '{default: '0};
        last_served = -1;
        group_lane = -1;
        in_hand = -1;
        phase_now = -1;
        if (!$value$plusargs("pair=%d", pair) || pair < 0 || pair > 1)
            $fatal(1, "no +pair=0 or +pair=1");
        if (!$value$plusargs("throughput_limit=%d", limit))
            limit = THROUGHPUT_LIMIT;
        read_vectors();

        repeat (5) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        repeat (5) @(posedge clk);

        fork
            filler(0);
            filler(1);
        join_none

        run_phase(ROUND_ROBIN, "round robin");
        run_phase(ONE_LANE, "one lane");
        run_phase(UNBALANCED, "unbalanced");
        run_phase(FLOORS, "floors");
        run_phase(STALLS, "stalls");
        run_phase(THROUGHPUT, "throughput");

        verdict(1, "both lanes offer, taken in turn", phase_good[ROUND_ROBIN] && case_errors[1] == 0
                && contested_takes >= 6, $sformatf(" (%0d takes with both lanes offering)", contested_takes));
        verdict(2, "one lane alone, then unbalanced", phase_good[ONE_LANE] && phase_good[UNBALANCED]
                && lone_repeats >= 3, $sformatf(" (%0d takes of the lane served last, the other idle)",
                                                 lone_repeats));

        good = case_errors[3] == 0;
        for (int lane = 0; lane < 2; lane++)
            for (int half = 0; half < 2; half++)
                if (releases[lane][half] != uses[lane][half]) begin
                    good = 1'b0;
                    $display("FAIL lane %0d half %0d used %0d times, released %0d times", lane_number(lane), half,
                             uses[lane][half], releases[lane][half]);
                end
        verdict(3, "releases reach their lane in order", good,
                $sformatf(" (lane %0d: %0d + %0d, lane %0d: %0d + %0d)", pair, releases[0][0], releases[0][1],
                          pair + 2, releases[1][0], releases[1][1]));

        good = case_errors[4] == 0 && stray_words == 0;
        for (int index = 0; index < problems; index++)
            if (!done_of[index] || errors_of[index] != 0)
                good = 1'b0;
        verdict(4, "every group in order on its own lane", good, $sformatf(" (%0d + %0d groups)", takes[0],
                                                                           takes[1]));
        verdict(5, "floor of the owning lane", phase_good[FLOORS], "");
        verdict(6, "group held to its lane, stall holds both", phase_good[STALLS] && case_errors[6] == 0
                && toggled_stalls > 0 && waited_cycles >= HOLD_CYCLES,
                $sformatf(" (%0d stalled cycles with the other ready toggling, %0d with the other lane waiting)",
                          toggled_stalls, waited_cycles));
        verdict(7, "throughput, 14 problems, n = 48, K = 8", phase_good[THROUGHPUT]
                && phase_cycles[THROUGHPUT] <= limit,
                $sformatf(" (%0d sel_clk cycles, %0.1f us, limit %0d)", phase_cycles[THROUGHPUT],
                          phase_cycles[THROUGHPUT] * SEL_PERIOD / 1000, limit));

        $display("shared_selector_smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL no finish after 5 ms of simulated time");
        $display("shared_selector_smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
