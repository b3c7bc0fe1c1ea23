// Zero-forcing solver against the model: every weight word and the decision record
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
module tb_zf_solver #(
    parameter int CYCLE_LIMIT = 5000
);
    localparam int PORTS = 32;
    localparam int LAYERS = 8;
    localparam int WEIGHTS = PORTS * LAYERS;
    localparam int RECORD_WORDS = 17;
    localparam int WAIT_LIMIT = 100_000;
    localparam int MAX_CASES = 256;

    // dp_clk 93.75 MHz
    logic clk;
    logic reset;

    initial begin
        clk = 1'b0;
        forever #5.333 clk = ~clk;
    end

    logic         group_valid;
    logic         group_ready;
    logic         group_ready_next;
    logic [35:0]  group_data;
    logic         group_last;
    logic [31:0]  noise;
    logic         chan_rd_en;
    logic         chan_rd_half;
    logic [8:0]   chan_rd_address;
    logic [135:0] chan_rd_data;
    logic         chan_release;
    logic         weight_valid;
    logic         weight_ready;
    logic [4:0]   weight_problem;
    logic [2:0]   weight_layer;
    logic [4:0]   weight_port;
    logic [31:0]  weight_data;
    logic         decision_valid;
    logic         decision_ready;
    logic [31:0]  decision_data;
    logic         decision_last;

    zf_solver dut (
        .clk, .reset,
        .group_valid, .group_ready, .group_ready_next, .group_data, .group_last,
        .noise,
        .chan_rd_en, .chan_rd_half, .chan_rd_address, .chan_rd_data, .chan_release,
        .weight_valid, .weight_ready, .weight_problem, .weight_layer, .weight_port, .weight_data,
        .decision_valid, .decision_ready, .decision_data, .decision_last
    );

    // Channel store: the four banks side by side, bank b in bits 34 b + 33 to 34 b
    logic         store_wr_en;
    logic [9:0]   store_wr_addr;
    logic [135:0] store_wr_data;

    ram_sdp #(.WIDTH(136), .DEPTH(1024), .OUTPUT_REGISTER(1)) channel_store (
        .wr_clk(clk), .wr_en(store_wr_en), .wr_addr(store_wr_addr), .wr_data(store_wr_data),
        .rd_clk(clk), .rd_en(chan_rd_en), .rd_addr({chan_rd_half, chan_rd_address}),
        .rd_data(chan_rd_data)
    );

    // vectors
    int          case_count;
    string       case_name [$];
    int          case_n [$];
    logic [31:0] case_noise [$];
    int          case_problem [$];
    int          case_half [$];
    int          channel_first [$];
    logic [33:0] channel_words [$];
    int          stream_first [$];
    int          stream_length [$];
    logic [35:0] stream_words [$];
    logic [31:0] expected_words [$];

    task automatic read_vectors();
        string       path;
        string       name;
        int          file;
        int          n, problem, half, length;
        logic [31:0] value;
        logic [16:0] value_i, value_q;
        logic [35:0] word;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", case_count) != 1 || case_count > MAX_CASES)
            $fatal(1, "bad vector header");
        for (int index = 0; index < case_count; index++) begin
            if ($fscanf(file, "%s %d %h %d %d", name, n, value, problem, half) != 5)
                $fatal(1, "case %0d header unreadable", index);
            case_name.push_back(name);
            case_n.push_back(n);
            case_noise.push_back(value);
            case_problem.push_back(problem);
            case_half.push_back(half);
            channel_first.push_back(channel_words.size());
            for (int position = 0; position < n * PORTS; position++) begin
                if ($fscanf(file, "%h %h", value_i, value_q) != 2)
                    $fatal(1, "case %s channel word %0d unreadable", name, position);
                channel_words.push_back({value_i, value_q});
            end
            if ($fscanf(file, "%d", length) != 1)
                $fatal(1, "case %s stream length unreadable", name);
            stream_first.push_back(stream_words.size());
            stream_length.push_back(length);
            for (int position = 0; position < length; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "case %s group word %0d unreadable", name, position);
                stream_words.push_back(word);
            end
            for (int position = 0; position < WEIGHTS + RECORD_WORDS; position++) begin
                if ($fscanf(file, "%h", value) != 1)
                    $fatal(1, "case %s expected word %0d unreadable", name, position);
                expected_words.push_back(value);
            end
        end
        $fclose(file);
    endtask

    // Channel loading: a half is rewritten only after the problem that used
    // it has released it.
    int loaded;
    int released;
    int release_base;

    task automatic load_case(input int index);
        for (int candidate = 0; candidate < case_n[index]; candidate++) begin
            for (int row = 0; row < 8; row++) begin
                logic [135:0] word;
                for (int bank = 0; bank < 4; bank++)
                    word[34 * bank +: 34] = channel_words[channel_first[index] + candidate * PORTS + 8 * bank + row];
                @(negedge clk);
                store_wr_en   = 1'b1;
                store_wr_addr = {1'(case_half[index]), 9'(8 * candidate + row)};
                store_wr_data = word;
            end
        end
        @(negedge clk);
        store_wr_en = 1'b0;
    endtask

    task automatic load_all(input int first, input int last);
        for (int index = first; index <= last; index++) begin
            while (index >= first + 2 && released < release_base + index - first - 1)
                @(negedge clk);
            load_case(index);
            loaded = index + 1;
        end
    endtask

    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && chan_release)
            released <= released + 1;
    end

    // Output checking. Weights may come in any order, each (layer, port) once.
    int expect_case;
    int weights_seen;
    int record_seen;
    bit weight_taken [WEIGHTS];
    int case_errors [MAX_CASES];
    int case_cycles [MAX_CASES];
    bit case_done [MAX_CASES];
    int start_cycle [MAX_CASES];
    int stray_errors;
    bit trace;

    task automatic finish_check(input int index);
        if (weights_seen == WEIGHTS && record_seen == RECORD_WORDS) begin
            case_cycles[index] = cycle - start_cycle[index];
            case_done[index] = 1'b1;
            expect_case = index + 1 < case_count ? index + 1 : -1;
            weights_seen = 0;
            record_seen = 0;
            foreach (weight_taken[position])
                weight_taken[position] = 1'b0;
        end
    endtask

    function automatic void fail_word(input int index, input string what);
        case_errors[index]++;
        if (case_errors[index] <= 4)
            $display("FAIL %s %s", case_name[index], what);
    endfunction

    always @(posedge clk) begin
        if (!reset && weight_valid && weight_ready) begin
            if (expect_case < 0) begin
                stray_errors++;
                $display("FAIL weight without a problem at cycle %0d", cycle);
            end else begin
                int index, position;
                logic [31:0] expected;
                index = expect_case;
                position = 32'(weight_layer) * PORTS + 32'(weight_port);
                expected = expected_words[index * (WEIGHTS + RECORD_WORDS) + position];
                if (trace)
                    $display("%0d %s layer %0d port %0d: %h, expected %h", cycle, case_name[index],
                             weight_layer, weight_port, weight_data, expected);
                if (32'(weight_problem) != case_problem[index])
                    fail_word(index, $sformatf("weight problem %0d", weight_problem));
                if (weight_taken[position])
                    fail_word(index, $sformatf("layer %0d port %0d sent twice", weight_layer, weight_port));
                else if (weight_data !== expected)
                    fail_word(index, $sformatf("layer %0d port %0d: %h, expected %h", weight_layer,
                                               weight_port, weight_data, expected));
                weight_taken[position] = 1'b1;
                weights_seen++;
                finish_check(index);
            end
        end

        if (!reset && decision_valid && decision_ready) begin
            if (expect_case < 0) begin
                stray_errors++;
                $display("FAIL decision word without a problem at cycle %0d", cycle);
            end else begin
                int index;
                logic [31:0] expected;
                index = expect_case;
                expected = expected_words[index * (WEIGHTS + RECORD_WORDS) + WEIGHTS + record_seen];
                if (trace)
                    $display("%0d %s record word %0d: %h, expected %h", cycle, case_name[index], record_seen,
                             decision_data, expected);
                if (record_seen >= RECORD_WORDS || decision_data !== expected
                        || decision_last !== (record_seen == RECORD_WORDS - 1))
                    fail_word(index, $sformatf("record word %0d: %h last %b, expected %h", record_seen,
                                               decision_data, decision_last, expected));
                record_seen++;
                finish_check(index);
            end
        end
    end

    // Random stalls on the output streams and gaps on the input stream
    bit stalls;

    always @(negedge clk) begin
        weight_ready   = stalls ? $urandom_range(3) != 0 : 1'b1;
        decision_ready = stalls ? $urandom_range(1) != 0 : 1'b1;
    end

    // With at_once set, the first word is driven without waiting for the next
    // falling edge, so it meets the first cycle after a reset.
    task automatic send_group(input int index, input bit at_once = 1'b0);
        while (loaded <= index)
            @(negedge clk);
        for (int position = 0; position < stream_length[index]; position++) begin
            if (!(at_once && position == 0))
                @(negedge clk);
            while (stalls && $urandom_range(3) == 0)
                @(negedge clk);
            noise       = case_noise[index];
            group_valid = 1'b1;
            group_data  = stream_words[stream_first[index] + position];
            group_last  = position == stream_length[index] - 1;
            #1;
            while (!group_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            if (position == 0)
                start_cycle[index] = cycle;
            @(negedge clk);
            group_valid = 1'b0;
        end
    endtask

    task automatic wait_done(input int index);
        int waited;
        waited = 0;
        while (!case_done[index] && waited < WAIT_LIMIT) begin
            @(posedge clk);
            waited++;
        end
    endtask

    int passed;
    int failed;

    task automatic run_pass(input string pass, input bit with_stalls);
        stalls = with_stalls;
        for (int index = 0; index < case_count; index++) begin
            case_errors[index] = 0;
            case_done[index] = 1'b0;
            case_cycles[index] = -1;
        end
        expect_case = 0;
        weights_seen = 0;
        record_seen = 0;
        release_base = released;
        loaded = 0;
        fork
            load_all(0, case_count - 1);
        join_none
        for (int index = 0; index < case_count; index++)
            send_group(index);
        wait_done(case_count - 1);
        wait fork;
        repeat (4) @(posedge clk);

        for (int index = 0; index < case_count; index++) begin
            bit    good;
            string verdict;
            good = case_done[index] && case_errors[index] == 0 && (with_stalls || case_cycles[index] <= CYCLE_LIMIT);
            verdict = good ? "" : !case_done[index] ? ", FAIL incomplete" : case_errors[index] != 0
                    ? ", FAIL mismatch" : ", FAIL over the cycle limit";
            if (good)
                passed++;
            else
                failed++;
            $display("%-6s %-18s n = %2d K = %0d N = %0d: %0d cycles%s", pass, case_name[index], case_n[index],
                     stream_words[stream_first[index]][8:5], case_noise[index], case_cycles[index], verdict);
        end
        if (released - release_base != case_count) begin
            failed++;
            $display("FAIL %0d channel releases for %0d problems", released - release_base, case_count);
        end
    endtask

    // dp reset in the middle of a problem, then the same group from the first
    // cycle after the reset
    task automatic reset_pass(input int index, input int reset_after);
        stalls = 1'b0;
        case_errors[index] = 0;
        case_done[index] = 1'b0;
        expect_case = index;
        weights_seen = 0;
        record_seen = 0;
        release_base = released;
        loaded = index;
        load_all(index, index);
        send_group(index);
        while (cycle - start_cycle[index] < reset_after)
            @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        if (case_done[index]) begin
            failed++;
            $display("FAIL %s finished before the reset", case_name[index]);
        end
        case_errors[index] = 0;
        weights_seen = 0;
        record_seen = 0;
        foreach (weight_taken[position])
            weight_taken[position] = 1'b0;
        reset = 1'b0;
        send_group(index, 1'b1);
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
        group_valid   = 1'b0;
        group_data    = '0;
        group_last    = 1'b0;
        noise         = '0;
        store_wr_en   = 1'b0;
        store_wr_addr = '0;
        store_wr_data = '0;
        stalls        = 1'b0;
        expect_case   = -1;
        trace         = $test$plusargs("trace");
        read_vectors();
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;

        run_pass("timed", 1'b0);
        run_pass("stall", 1'b1);
        reset_pass(0, case_cycles[0] / 2);

        if (stray_errors != 0)
            failed++;
        $display("zf_solver: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A unit that stops answering ends the run here with a failure.
    initial begin
        #100ms;
        $display("FAIL no finish after 100 ms of simulated time");
        $display("zf_solver: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
