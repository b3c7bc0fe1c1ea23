// Correlation engine between its channel store and matrix store, against the model
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PINCONNECTEMPTY */
module tb_correlation_engine #(
    // The specification leaves the pipeline fill open. 11 cycles from take to
    // done is what this engine shows at every n from 1 to 48, and the count is
    // held exact so that a row change costing a cycle fails.
    parameter int FILL = 11
);
    localparam int CANDIDATES = 48;
    localparam int PORTS = 32;
    localparam int INFO_BASE = 1176;
    localparam int MAX_CASES = 256;
    localparam int MAX_SLOTS = MAX_CASES + 1;
    localparam int RESET_AFTER = 4000;
    localparam int WAIT_LIMIT = 200_000;


    // dp_clk 93.75 MHz, sel_clk 75 MHz
    logic dp_clk;
    logic sel_clk;
    logic dp_reset;
    logic sel_reset;

    initial begin
        dp_clk = 1'b0;
        forever #5.333 dp_clk = ~dp_clk;
    end

    initial begin
        sel_clk = 1'b0;
        forever #6.667 sel_clk = ~sel_clk;
    end

    // channel store fill side
    logic         fill_ready;
    logic         fill_half;
    logic [3:0]   fill_wr_en;
    logic         fill_wr_half;
    logic [8:0]   fill_wr_addr;
    logic [135:0] fill_wr_data;
    logic [26:0]  fill_wr_info;
    logic         fill_done;
    logic [5:0]   fill_count;
    logic [4:0]   fill_problem;
    logic         chan_release;

    // engine to stores
    logic         read_valid;
    logic         read_half;
    logic [5:0]   read_count;
    logic [4:0]   read_problem;
    logic         read_take;
    logic         corr_rd_en;
    logic         corr_rd_half;
    logic [8:0]   corr_rd_addr;
    logic [135:0] corr_rd_data;
    logic [3:0]   corr_rd_info;
    logic [1:0]   half_free;
    logic         matrix_wr_en;
    logic         matrix_wr_half;
    logic [10:0]  matrix_wr_addr;
    logic [35:0]  matrix_wr_data;
    logic         matrix_done;
    logic         matrix_done_half;
    logic [5:0]   matrix_done_count;
    logic [4:0]   matrix_done_problem;
    logic [1:0]   drop;

    // matrix store selector side
    logic         problem_valid;
    logic         problem_ready;
    logic         problem_half;
    logic [5:0]   problem_count;
    logic [4:0]   problem_id;
    logic         matrix_rd_en;
    logic         matrix_rd_half;
    logic [10:0]  matrix_rd_addr;
    logic [35:0]  matrix_rd_data;
    logic         matrix_release;

    channel_store channels (
        .clk(dp_clk), .reset(dp_reset),
        .fill_ready, .fill_half,
        .wr_en(fill_wr_en), .wr_half(fill_wr_half), .wr_addr(fill_wr_addr), .wr_data(fill_wr_data),
        .wr_info(fill_wr_info), .fill_done, .fill_count, .fill_problem,
        .read_valid, .read_half, .read_count, .read_problem, .read_take,
        .corr_rd_en, .corr_rd_half, .corr_rd_addr, .corr_rd_data, .corr_rd_info,
        .solver_rd_en(1'b0), .solver_rd_half(1'b0), .solver_rd_addr(9'd0), .solver_rd_data(),
        .chan_release, .drop
    );

    correlation_engine dut (
        .clk(dp_clk), .reset(dp_reset),
        .chan_valid(read_valid), .chan_half(read_half), .chan_count(read_count), .chan_problem(read_problem),
        .chan_take(read_take),
        .chan_rd_en(corr_rd_en), .chan_rd_half(corr_rd_half), .chan_rd_addr(corr_rd_addr),
        .chan_rd_data(corr_rd_data), .chan_rd_info(corr_rd_info),
        .matrix_free(half_free),
        .matrix_wr_en, .matrix_wr_half, .matrix_wr_addr, .matrix_wr_data,
        .matrix_done, .matrix_done_half, .matrix_done_count, .matrix_done_problem,
        .busy()
    );

    matrix_store matrices (
        .dp_clk, .dp_reset, .sel_clk, .sel_reset,
        .half_free,
        .wr_en(matrix_wr_en), .wr_half(matrix_wr_half), .wr_addr(matrix_wr_addr), .wr_data(matrix_wr_data),
        .done(matrix_done), .done_half(matrix_done_half), .done_count(matrix_done_count),
        .done_problem(matrix_done_problem), .done_floor(16'd0), .drop,
        .problem_valid, .problem_ready, .problem_half, .problem_count, .problem_id, .problem_floor(),
        .matrix_rd_en, .matrix_rd_half, .matrix_rd_addr, .matrix_rd_data, .matrix_release
    );

    // vectors
    int          case_count;
    string       case_name [$];
    int          case_n [$];
    int          info_first [$];
    logic [26:0] info_words [$];
    int          channel_first [$];
    logic [33:0] channel_words [$];
    int          expected_first [$];
    logic [35:0] expected_words [$];

    function automatic int entries(input int n);
        return n * (n + 1) / 2;
    endfunction

    function automatic int address_of(input int i, input int j);
        return i * CANDIDATES - i * (i - 1) / 2 + (j - i);
    endfunction

    task automatic read_vectors();
        string       path;
        string       name;
        int          file;
        int          n;
        logic [15:0] priority_value;
        logic [7:0]  candidate, exponent;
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
            if ($fscanf(file, "%s %d", name, n) != 2)
                $fatal(1, "case %0d header unreadable", index);
            case_name.push_back(name);
            case_n.push_back(n);
            info_first.push_back(info_words.size());
            for (int c = 0; c < n; c++) begin
                if ($fscanf(file, "%h %h %h", candidate, exponent, priority_value) != 3)
                    $fatal(1, "case %s candidate %0d unreadable", name, c);
                info_words.push_back({candidate[5:0], exponent[4:0], priority_value});
            end
            channel_first.push_back(channel_words.size());
            for (int position = 0; position < n * PORTS; position++) begin
                if ($fscanf(file, "%h %h", value_i, value_q) != 2)
                    $fatal(1, "case %s channel word %0d unreadable", name, position);
                channel_words.push_back({value_i, value_q});
            end
            expected_first.push_back(expected_words.size());
            for (int position = 0; position < entries(n) + n; position++) begin
                if ($fscanf(file, "%h", word) != 1)
                    $fatal(1, "case %s expected word %0d unreadable", name, position);
                expected_words.push_back(word);
            end
        end
        $fclose(file);
    endtask

    // Expected word at a store address, or -1 when the address is not the problem's
    function automatic int expected_index(input int index, input int address);
        int n;
        n = case_n[index];
        if (address >= INFO_BASE)
            return address - INFO_BASE < n ? entries(n) + address - INFO_BASE : -1;
        for (int i = 0, position = 0; i < n; i++) begin
            if (address >= address_of(i, i) && address <= address_of(i, n - 1))
                return position + address - address_of(i, i);
            position += n - i;
        end
        return -1;
    endfunction

    // A slot is one run of a case, so a case can run again after a reset.
    int slot_case [MAX_SLOTS];

    // Fill side, as channel_rebuild writes: every word of banks 0 and 1 carries the info word
    task automatic fill_case(input int slot, input bit at_once = 1'b0);
        logic half;
        int   index;
        index = slot_case[slot];
        if (!at_once)
            @(negedge dp_clk);
        while (!fill_ready)
            @(negedge dp_clk);
        half = fill_half;
        for (int candidate = 0; candidate < case_n[index]; candidate++) begin
            for (int row = 0; row < 8; row++) begin
                logic [135:0] word;
                for (int bank = 0; bank < 4; bank++)
                    word[34 * bank +: 34] = channel_words[channel_first[index] + candidate * PORTS + 8 * bank + row];
                fill_wr_en   = 4'b1111;
                fill_wr_half = half;
                fill_wr_addr = 9'(8 * candidate + row);
                fill_wr_data = word;
                fill_wr_info = info_words[info_first[index] + candidate];
                @(negedge dp_clk);
            end
        end
        fill_wr_en   = 4'b0000;
        fill_done    = 1'b1;
        fill_count   = 6'(case_n[index]);
        fill_problem = 5'(index);
        @(negedge dp_clk);
        fill_done = 1'b0;
        @(negedge dp_clk);
    endtask

    // Engine timing and its writes, checked as they happen
    int  dp_cycle;
    int  take_cycle [MAX_SLOTS];
    int  done_cycle [MAX_SLOTS];
    int  case_cycles [MAX_SLOTS];
    int  write_errors [MAX_SLOTS];
    int  writes_seen [MAX_SLOTS];
    bit  written [MAX_SLOTS][1536];
    int  taken;
    int  finished;

    always @(posedge dp_clk) begin
        dp_cycle <= dp_cycle + 1;
        if (!dp_reset && read_valid && read_take) begin
            take_cycle[taken] = dp_cycle;
            taken++;
        end
        if (!dp_reset && matrix_wr_en) begin
            int slot, index, position;
            slot = finished;
            index = slot_case[slot];
            position = expected_index(index, int'(matrix_wr_addr));
            writes_seen[slot]++;
            if (position < 0 || written[slot][matrix_wr_addr]
                    || matrix_wr_data !== expected_words[expected_first[index] + position]) begin
                write_errors[slot]++;
                if (write_errors[slot] <= 3)
                    $display("FAIL %s write %0d at address %0d: %h, expected %h", case_name[index],
                             writes_seen[slot], matrix_wr_addr, matrix_wr_data,
                             position < 0 ? 36'hx : expected_words[expected_first[index] + position]);
            end
            written[slot][matrix_wr_addr] = 1'b1;
        end
        if (!dp_reset && matrix_done) begin
            case_cycles[finished] = dp_cycle - take_cycle[finished];
            done_cycle[finished] = dp_cycle;
            finished++;
        end
    end

    // Selector side: take each offered problem, read the half back and release it
    int  read_errors [MAX_SLOTS];
    bit  read_done [MAX_SLOTS];
    int  offered;
    bit  trace;

    task automatic read_word(input logic half, input int address, output logic [35:0] word);
        @(negedge sel_clk);
        matrix_rd_en   = 1'b1;
        matrix_rd_half = half;
        matrix_rd_addr = 11'(address);
        @(negedge sel_clk);
        matrix_rd_en = 1'b0;
        @(negedge sel_clk);
        word = matrix_rd_data;
    endtask

    task automatic take_problem(input int slot);
        logic        half;
        logic [35:0] word;
        int          index, n, waited;
        index = slot_case[slot];
        begin
            waited = 0;
            @(negedge sel_clk);
            while (!problem_valid && waited < WAIT_LIMIT) begin
                @(negedge sel_clk);
                waited++;
            end
            if (!problem_valid) begin
                $display("FAIL %s never offered to the selector", case_name[index]);
                return;
            end
            if (offered != slot) begin
                read_errors[slot]++;
                $display("FAIL %0d problems offered before %s", offered, case_name[index]);
            end
            n = case_n[index];
            half = problem_half;
            if (32'(problem_count) != n || 32'(problem_id) != index % 32) begin
                read_errors[slot]++;
                $display("FAIL %s offered with count %0d problem %0d", case_name[index], problem_count, problem_id);
            end
            problem_ready = 1'b1;
            @(negedge sel_clk);
            problem_ready = 1'b0;
            offered++;

            for (int position = 0; position < entries(n) + n; position++) begin
                int address;
                address = position < entries(n) ? 0 : INFO_BASE + position - entries(n);
                if (position < entries(n))
                    for (int i = 0, first = 0; i < n; i++) begin
                        if (position >= first && position < first + n - i)
                            address = address_of(i, i) + position - first;
                        first += n - i;
                    end
                read_word(half, address, word);
                if (trace)
                    $display("%s address %0d: %h, expected %h", case_name[index], address, word,
                             expected_words[expected_first[index] + position]);
                if (word !== expected_words[expected_first[index] + position]) begin
                    read_errors[slot]++;
                    if (read_errors[slot] <= 3)
                        $display("FAIL %s stored word at %0d: %h, expected %h", case_name[index], address,
                                 word, expected_words[expected_first[index] + position]);
                end
            end

            // release the matrix half, and the channel half as the solver would
            @(negedge sel_clk);
            matrix_release = 1'b1;
            @(negedge sel_clk);
            matrix_release = 1'b0;
            @(negedge dp_clk);
            chan_release = 1'b1;
            @(negedge dp_clk);
            chan_release = 1'b0;
            read_done[slot] = 1'b1;
        end
    endtask

    // dp reset in the middle of a problem, then the same problem again from
    // the first cycle after the reset
    task automatic reset_pass(input int slot);
        int waited;
        fill_case(slot);
        waited = 0;
        while (taken <= slot && waited < WAIT_LIMIT) begin
            @(negedge dp_clk);
            waited++;
        end
        repeat (RESET_AFTER) @(negedge dp_clk);
        dp_reset = 1'b1;
        repeat (3) @(negedge dp_clk);
        write_errors[slot] = 0;
        writes_seen[slot] = 0;
        foreach (written[slot][address])
            written[slot][address] = 1'b0;
        taken = slot;
        dp_reset = 1'b0;
        fork
            fill_case(slot, 1'b1);
            take_problem(slot);
        join
    endtask

    int passed;
    int failed;

    initial begin
        dp_reset       = 1'b1;
        sel_reset      = 1'b1;
        fill_wr_en     = '0;
        fill_wr_half   = 1'b0;
        fill_wr_addr   = '0;
        fill_wr_data   = '0;
        fill_wr_info   = '0;
        fill_done      = 1'b0;
        fill_count     = '0;
        fill_problem   = '0;
        chan_release   = 1'b0;
        problem_ready  = 1'b0;
        matrix_rd_en   = 1'b0;
        matrix_rd_half = 1'b0;
        matrix_rd_addr = '0;
        matrix_release = 1'b0;
        trace          = $test$plusargs("trace");
        read_vectors();
        repeat (4) @(posedge sel_clk);
        @(negedge dp_clk);
        dp_reset = 1'b0;
        @(negedge sel_clk);
        sel_reset = 1'b0;
        repeat (8) @(posedge dp_clk);

        for (int slot = 0; slot < case_count; slot++)
            slot_case[slot] = slot;
        fork
            for (int slot = 0; slot < case_count; slot++)
                fill_case(slot);
            for (int slot = 0; slot < case_count; slot++)
                take_problem(slot);
        join
        slot_case[case_count] = 0;
        reset_pass(case_count);

        for (int slot = 0; slot <= case_count; slot++) begin
            int    index, n, bound;
            bit    good;
            string verdict;
            index = slot_case[slot];
            n = case_n[index];
            bound = entries(n) * 8 + FILL;
            good = read_done[slot] && write_errors[slot] == 0 && read_errors[slot] == 0
                && writes_seen[slot] == entries(n) + n
                && (n == 0 ? case_cycles[slot] <= bound : case_cycles[slot] == bound);
            verdict = good ? "" : !read_done[slot] ? ", FAIL not finished"
                    : write_errors[slot] != 0 || read_errors[slot] != 0 ? ", FAIL mismatch"
                    : writes_seen[slot] != entries(n) + n ? $sformatf(", FAIL %0d writes", writes_seen[slot])
                    : $sformatf(", FAIL expected %0d cycles", bound);
            if (good)
                passed++;
            else
                failed++;
            if (slot == case_count)
                verdict = {verdict, ", after a dp reset in mid-problem"};
            else if (slot > 0)
                verdict = {verdict, $sformatf(", taken %0d cycles after the previous done",
                                              take_cycle[slot] - done_cycle[slot - 1])};
            $display("%-14s n = %2d: %0d entries, %0d cycles%s", case_name[index], n, entries(n),
                     case_cycles[slot], verdict);
        end
        $display("correlation_engine: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A unit that stops answering ends the run here with a failure.
    initial begin
        #100ms;
        $display("FAIL no finish after 100 ms of simulated time");
        $display("correlation_engine: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
