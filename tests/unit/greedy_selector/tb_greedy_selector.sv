// Greedy selector against the model: group streams word for word, cycles per problem
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
module tb_greedy_selector #(
    parameter int CYCLE_LIMIT = 3700
);
    // The limit holds at n = 48 and scales with the cycle formula of
    // selector.rst, which model/schedule.py uses for the slot latency.
    function automatic int cycle_formula(input int n);
        int members;
        int total;
        members = n < 8 ? n : 8;
        if (members == 0)
            return 4;
        total = 2 * n + 20 + 16 * members + members * (members + 1) / 2 + members + 6 + 8;
        for (int k = 0; k < members - 1; k++)
            total += (n - k - 1 + 2) / 3 * ((4 * k > 1 ? 4 * k : 1) + 8) + 26;
        return total;
    endfunction

    function automatic int cycle_bound(input int n);
        return CYCLE_LIMIT * cycle_formula(n) / cycle_formula(48);
    endfunction

    localparam int STORE_WORDS = 1224;
    localparam int WAIT_LIMIT = 50_000;
    localparam int MAX_CASES = 256;

    // sel_clk 75 MHz, dp_clk 93.75 MHz for the store's write port
    logic clk;
    logic write_clk;
    logic reset;

    initial begin
        clk = 1'b0;
        forever #6.667 clk = ~clk;
    end

    initial begin
        write_clk = 1'b0;
        forever #5.333 write_clk = ~write_clk;
    end

    logic        problem_valid;
    logic        problem_ready;
    logic        problem_half;
    logic [5:0]  problem_count;
    logic [4:0]  problem_id;
    logic [15:0] problem_floor;
    logic        matrix_rd_en;
    logic        matrix_rd_half;
    logic [10:0] matrix_rd_addr;
    logic [35:0] matrix_rd_data;
    logic        matrix_release;
    logic        group_valid;
    logic        group_ready;
    logic [35:0] group_data;
    logic        group_last;

    greedy_selector dut (
        .clk, .reset,
        .problem_valid, .problem_ready, .problem_half, .problem_count, .problem_id, .problem_floor,
        .matrix_rd_en, .matrix_rd_half, .matrix_rd_addr, .matrix_rd_data, .matrix_release,
        .group_valid, .group_ready, .group_data, .group_last
    );

    // matrix store, both halves
    logic        store_wr_en;
    logic [11:0] store_wr_addr;
    logic [35:0] store_wr_data;

    ram_sdp #(.WIDTH(36), .DEPTH(4096), .OUTPUT_REGISTER(1)) matrix_store (
        .wr_clk(write_clk), .wr_en(store_wr_en), .wr_addr(store_wr_addr), .wr_data(store_wr_data),
        .rd_clk(clk), .rd_en(matrix_rd_en), .rd_addr({matrix_rd_half, matrix_rd_addr}),
        .rd_data(matrix_rd_data)
    );

    // vectors
    int          case_count;
    string       case_name [$];
    int          case_n [$];
    logic [15:0] case_floor [$];
    int          case_problem [$];
    int          case_half [$];
    logic [35:0] store_words [$];
    int          stream_first [$];
    int          stream_length [$];
    logic [35:0] stream_words [$];

    task automatic read_vectors();
        string       path;
        string       name;
        int          file;
        int          n, problem, half, length;
        logic [15:0] floor;
        logic [35:0] word;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", case_count) != 1 || case_count > MAX_CASES)
            $fatal(1, "bad vector header");
        for (int index = 0; index < case_count; index++) begin
            if ($fscanf(file, "%s %d %h %d %d", name, n, floor, problem, half) != 5)
                $fatal(1, "case %0d header unreadable", index);
            case_name.push_back(name);
            case_n.push_back(n);
            case_floor.push_back(floor);
            case_problem.push_back(problem);
            case_half.push_back(half);
            for (int address = 0; address < STORE_WORDS; address++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "case %s store word %0d unreadable", name, address);
                store_words.push_back(word);
            end
            if ($fscanf(file, "%d", length) != 1)
                $fatal(1, "case %s stream length unreadable", name);
            stream_first.push_back(stream_words.size());
            stream_length.push_back(length);
            for (int position = 0; position < length; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "case %s stream word %0d unreadable", name, position);
                stream_words.push_back(word);
            end
        end
        $fclose(file);
    endtask

    // Store loading: a half is rewritten only after the problem that used it
    // has released it, as the correlation engine would.
    int loaded;
    int released;
    int load_base;

    task automatic load_case(input int index);
        for (int address = 0; address < STORE_WORDS; address++) begin
            @(negedge write_clk);
            store_wr_en   = 1'b1;
            store_wr_addr = {1'(case_half[index]), 11'(address)};
            store_wr_data = store_words[index * STORE_WORDS + address];
        end
        @(negedge write_clk);
        store_wr_en = 1'b0;
    endtask

    task automatic load_all(input int first, input int last);
        for (int index = first; index <= last; index++) begin
            while (index >= first + 2 && released < load_base + index - first - 1)
                @(negedge write_clk);
            load_case(index);
            loaded = index + 1;
        end
    endtask

    // cycle counter and release count
    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && matrix_release)
            released <= released + 1;
    end

    // Output checking. expect_case is the case whose stream comes next, or -1
    // while no output is allowed.
    int  expect_case;
    int  expect_word;
    int  case_errors [MAX_CASES];
    int  case_cycles [MAX_CASES];
    bit  case_done [MAX_CASES];
    int  start_cycle [MAX_CASES];
    int  stream_errors;
    bit  trace;
    logic        held_valid;
    logic [35:0] held_data;
    logic        held_last;

    always @(posedge clk) begin
        if (reset) begin
            held_valid = 1'b0;
        end else begin
            if (held_valid && !(group_valid && group_data === held_data && group_last === held_last)) begin
                stream_errors++;
                if (stream_errors <= 5)
                    $display("FAIL stream changed while not ready at cycle %0d", cycle);
            end
            held_valid = group_valid && !group_ready;
            held_data  = group_data;
            held_last  = group_last;

            if (group_valid && group_ready) begin
                if (expect_case < 0) begin
                    stream_errors++;
                    $display("FAIL unexpected group word %h at cycle %0d", group_data, cycle);
                end else begin
                    int index;
                    logic [35:0] expected;
                    logic        expected_last;
                    index = expect_case;
                    expected = expect_word < stream_length[index]
                             ? stream_words[stream_first[index] + expect_word] : 'x;
                    expected_last = expect_word == stream_length[index] - 1;
                    if (trace)
                        $display("%0d %s word %0d: %h last %b, expected %h", cycle, case_name[index], expect_word,
                                 group_data, group_last, expected);
                    if (group_data !== expected || group_last !== expected_last) begin
                        case_errors[index]++;
                        if (case_errors[index] <= 3)
                            $display("FAIL %s word %0d: %h last %b, expected %h last %b", case_name[index],
                                     expect_word, group_data, group_last, expected, expected_last);
                    end
                    expect_word++;
                    if (group_last || expect_word > stream_length[index]) begin
                        case_cycles[index] = cycle - start_cycle[index];
                        case_done[index] = 1'b1;
                        expect_case = index + 1 < case_count ? index + 1 : -1;
                        expect_word = 0;
                    end
                end
            end
        end
    end

    // Random stalls on group_ready
    logic random_ready;

    always @(negedge clk)
        group_ready = random_ready ? $urandom_range(3) != 0 : 1'b1;

    task automatic start_problem(input int index);
        while (loaded <= index)
            @(negedge clk);
        @(negedge clk);
        problem_valid = 1'b1;
        problem_half  = 1'(case_half[index]);
        problem_count = 6'(case_n[index]);
        problem_id    = 5'(case_problem[index]);
        problem_floor = case_floor[index];
        #1;
        while (!problem_ready) begin
            @(negedge clk);
            #1;
        end
        @(posedge clk);
        start_cycle[index] = cycle;
        @(negedge clk);
        problem_valid = 1'b0;
    endtask

    task automatic wait_done(input int index);
        int waited;
        waited = 0;
        while (!case_done[index] && waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
        end
    endtask

    task automatic run_pass(input bit stalls);
        random_ready = stalls;
        for (int index = 0; index < case_count; index++) begin
            case_errors[index] = 0;
            case_done[index] = 1'b0;
            case_cycles[index] = -1;
        end
        expect_case = 0;
        expect_word = 0;
        load_base = released;
        loaded = 0;
        fork
            load_all(0, case_count - 1);
        join_none
        for (int index = 0; index < case_count; index++)
            start_problem(index);
        wait_done(case_count - 1);
        wait fork;
        repeat (4) @(posedge clk);
        if (released - load_base != case_count) begin
            failed++;
            $display("FAIL %0d matrix releases for %0d problems", released - load_base, case_count);
        end
    endtask

    int passed;
    int failed;

    task automatic score(input string pass, input bit timed);
        for (int index = 0; index < case_count; index++) begin
            bit    good;
            string verdict;
            good = case_done[index] && case_errors[index] == 0 && (!timed || case_cycles[index] <= cycle_bound(case_n[index]));
            if (good)
                passed++;
            else
                failed++;
            verdict = good ? "" : !case_done[index] ? ", FAIL no group" : case_errors[index] != 0
                    ? ", FAIL mismatch" : ", FAIL over the cycle limit";
            $display("%-6s %-18s n = %2d K = %0d: %0d cycles (limit %0d)%s", pass, case_name[index],
                     case_n[index], stream_words[stream_first[index]][8:5], case_cycles[index],
                     cycle_bound(case_n[index]), verdict);
        end
    endtask

    // Reset in mid-problem, then the same problem offered in the first cycle after it
    task automatic reset_pass(input int index, input int reset_after);
        expect_case = index;
        expect_word = 0;
        case_errors[index] = 0;
        case_done[index] = 1'b0;
        random_ready = 1'b0;
        load_base = released;
        loaded = index;
        load_all(index, index);
        start_problem(index);
        repeat (reset_after) @(posedge clk);
        @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        if (case_done[index]) begin
            failed++;
            $display("FAIL %s finished before the reset", case_name[index]);
        end
        case_errors[index] = 0;
        expect_word = 0;
        reset = 1'b0;
        problem_valid = 1'b1;
        #1;
        if (!problem_ready) begin
            failed++;
            $display("FAIL problem not taken in the first cycle after reset");
            problem_valid = 1'b0;
            start_problem(index);
        end else begin
            @(posedge clk);
            start_cycle[index] = cycle;
            @(negedge clk);
            problem_valid = 1'b0;
        end
        wait_done(index);
        if (case_done[index] && case_errors[index] == 0) begin
            passed++;
            $display("reset  %-18s rerun after a reset %0d cycles into it: %0d cycles", case_name[index],
                     reset_after, case_cycles[index]);
        end else begin
            failed++;
            $display("reset  %-18s FAIL after reset", case_name[index]);
        end
    endtask

    initial begin
        reset         = 1'b1;
        problem_valid = 1'b0;
        problem_half  = 1'b0;
        problem_count = '0;
        problem_id    = '0;
        problem_floor = '0;
        store_wr_en   = 1'b0;
        store_wr_addr = '0;
        store_wr_data = '0;
        random_ready  = 1'b0;
        expect_case   = -1;
        trace         = $test$plusargs("trace");
        read_vectors();
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        run_pass(1'b0);
        score("timed", 1'b1);
        run_pass(1'b1);
        score("stall", 1'b0);
        reset_pass(0, case_cycles[0] / 2);

        if (stream_errors != 0)
            failed++;
        $display("greedy_selector: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A unit that stops answering ends the run here with a failure.
    initial begin
        #100ms;
        $display("FAIL no finish after 100 ms of simulated time");
        $display("greedy_selector: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
