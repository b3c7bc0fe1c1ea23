// Channel rebuild between the candidate store and the channel store, against the model
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PINCONNECTEMPTY */
module tb_channel_rebuild #(
    // The specification gives 64 cycles per candidate (32 ports x 4 beams on
    // two complex MACs) and no figure for the pipeline, so FILL is what this
    // rebuild shows from start to done. The count is held exact.
    parameter int FILL = 54
);
    localparam int PORTS = 32;
    localparam int SUBBANDS = 7;
    localparam int MAX_PROBLEMS = 256;
    localparam int WAIT_LIMIT = 100_000;

    localparam int CYCLES_PER_CANDIDATE = 64;

    // rx_clk 125 MHz, dp_clk 93.75 MHz
    logic rx_clk;
    logic dp_clk;
    logic rx_reset;
    logic dp_reset;

    initial begin
        rx_clk = 1'b0;
        forever #4 rx_clk = ~rx_clk;
    end

    initial begin
        dp_clk = 1'b0;
        forever #5.333 dp_clk = ~dp_clk;
    end

    // candidate store
    logic             cand_wr_valid;
    logic             cand_wr_buffer;
    logic [5:0]       cand_wr_index;
    logic             cand_wr_info;
    logic [2:0]       cand_wr_subband;
    logic [2:0]       cand_wr_coef;
    logic [47:0]      cand_wr_data;
    logic             cand_clear_valid;
    logic             cand_clear_buffer;
    logic             cand_rd_en;
    logic             cand_rd_buffer;
    logic [10:0]      cand_rd_addr;
    logic [63:0]      cand_rd_data;
    logic [1:0][47:0] cand_valid;

    // rebuild
    logic             start_valid;
    logic             start_ready;
    logic             start_buffer;
    logic [2:0]       start_subband;
    logic [4:0]       start_problem;
    logic             done;
    logic             busy;
    logic             codebook_wr_en;
    logic [10:0]      codebook_wr_addr;
    logic [31:0]      codebook_wr_data;

    // channel store
    logic             fill_ready;
    logic             fill_half;
    logic [3:0]       chan_wr_en;
    logic             chan_wr_half;
    logic [8:0]       chan_wr_addr;
    logic [135:0]     chan_wr_data;
    logic [26:0]      chan_wr_info;
    logic             fill_done;
    logic [5:0]       fill_count;
    logic [4:0]       fill_problem;
    logic             read_valid;
    logic             read_half;
    logic [5:0]       read_count;
    logic [4:0]       read_problem;
    logic             read_take;
    logic             corr_rd_en;
    logic             corr_rd_half;
    logic [8:0]       corr_rd_addr;
    logic [135:0]     corr_rd_data;
    logic [3:0]       corr_rd_info;
    logic             chan_release;

    candidate_store candidates (
        .rx_clk, .rx_reset,
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_index, .cand_wr_info, .cand_wr_subband, .cand_wr_coef,
        .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .dp_clk, .rd_en(cand_rd_en), .rd_buffer(cand_rd_buffer), .rd_addr(cand_rd_addr),
        .rd_data(cand_rd_data), .valid(cand_valid)
    );

    channel_rebuild dut (
        .clk(dp_clk), .reset(dp_reset),
        .start_valid, .start_ready, .start_buffer, .start_subband, .start_problem, .done, .busy,
        .cand_rd_en, .cand_rd_buffer, .cand_rd_addr, .cand_rd_data, .cand_valid,
        .codebook_wr_en, .codebook_wr_addr, .codebook_wr_data,
        .chan_fill_ready(fill_ready), .chan_fill_half(fill_half),
        .chan_wr_en, .chan_wr_half, .chan_wr_addr, .chan_wr_data, .chan_wr_info,
        .chan_fill_done(fill_done), .chan_fill_count(fill_count), .chan_fill_problem(fill_problem)
    );

    channel_store channels (
        .clk(dp_clk), .reset(dp_reset),
        .fill_ready, .fill_half,
        .wr_en(chan_wr_en), .wr_half(chan_wr_half), .wr_addr(chan_wr_addr), .wr_data(chan_wr_data),
        .wr_info(chan_wr_info), .fill_done, .fill_count, .fill_problem,
        .read_valid, .read_half, .read_count, .read_problem, .read_take,
        .corr_rd_en, .corr_rd_half, .corr_rd_addr, .corr_rd_data, .corr_rd_info,
        .solver_rd_en(1'b0), .solver_rd_half(1'b0), .solver_rd_addr(9'd0), .solver_rd_data(),
        .chan_release, .drop(2'b00)
    );

    // expected problems, filled by the reader and checked by the taker
    string       problem_name [MAX_PROBLEMS];
    string       problem_pass [MAX_PROBLEMS];
    bit          spaced;
    bit          reset_next;
    int          problem_n [MAX_PROBLEMS];
    int          problem_id [MAX_PROBLEMS];
    logic [26:0] info_words [MAX_PROBLEMS][48];
    logic [33:0] channel_words [MAX_PROBLEMS][48 * 32];
    int          problem_count;
    int          started;
    int          checked;
    int          start_cycle [MAX_PROBLEMS];
    int          problem_cycles [MAX_PROBLEMS];
    int          problem_errors [MAX_PROBLEMS];
    bit          problem_checked [MAX_PROBLEMS];
    int          finished;
    int          dp_cycle;
    bit          trace;

    always @(posedge dp_clk) begin
        dp_cycle <= dp_cycle + 1;
        if (!dp_reset && done) begin
            problem_cycles[finished] = dp_cycle - start_cycle[finished];
            finished++;
        end
    end

    // candidate writes on rx_clk
    task automatic cand_write(input logic buffer, input int index, input bit info, input int subband,
                              input int coefficient, input logic [47:0] data);
        @(negedge rx_clk);
        cand_wr_valid   = 1'b1;
        cand_wr_buffer  = buffer;
        cand_wr_index   = 6'(index);
        cand_wr_info    = info;
        cand_wr_subband = 3'(subband);
        cand_wr_coef    = 3'(coefficient);
        cand_wr_data    = data;
        @(negedge rx_clk);
        cand_wr_valid = 1'b0;
    endtask

    task automatic wait_idle();
        int waited;
        waited = 0;
        while ((finished < started || checked < started || busy) && waited < WAIT_LIMIT) begin
            @(negedge dp_clk);
            waited++;
        end
    endtask

    task automatic load_buffer(input int file);
        int          buffer, count;
        int          index [48];
        logic [15:0] priority_value;
        logic [31:0] beams, word;
        if ($fscanf(file, "%d %d", buffer, count) != 2)
            $fatal(1, "load header unreadable");
        wait_idle();
        @(negedge rx_clk);
        cand_clear_valid  = 1'b1;
        cand_clear_buffer = 1'(buffer);
        @(negedge rx_clk);
        cand_clear_valid = 1'b0;
        for (int c = 0; c < count; c++) begin
            if ($fscanf(file, "%h %h %h", index[c], priority_value, beams) != 3)
                $fatal(1, "load candidate %0d unreadable", c);
            cand_write(1'(buffer), index[c], 1'b1, 0, 0, {priority_value, beams});
        end
        for (int c = 0; c < count; c++)
            for (int subband = 0; subband < SUBBANDS; subband++)
                for (int coefficient = 0; coefficient < 8; coefficient++) begin
                    if ($fscanf(file, "%h", word) != 1)
                        $fatal(1, "load coefficient unreadable");
                    cand_write(1'(buffer), index[c], 1'b0, subband, coefficient, {16'd0, word});
                end
        // the valid flags cross to dp_clk as levels, so let them settle
        repeat (4) @(negedge dp_clk);
    endtask

    task automatic load_codebook(input int file);
        logic [31:0] word;
        wait_idle();
        for (int address = 0; address < 2048; address++) begin
            if ($fscanf(file, "%h", word) != 1)
                $fatal(1, "codebook word %0d unreadable", address);
            @(negedge dp_clk);
            codebook_wr_en   = 1'b1;
            codebook_wr_addr = 11'(address);
            codebook_wr_data = word;
        end
        @(negedge dp_clk);
        codebook_wr_en = 1'b0;
    endtask

    task automatic run_problem(input int file);
        string       name;
        int          buffer, subband, problem, n, slot;
        logic [7:0]  candidate, exponent;
        logic [15:0] priority_value;
        logic [16:0] value_i, value_q;
        if ($fscanf(file, "%s %d %d %d %d", name, buffer, subband, problem, n) != 5)
            $fatal(1, "problem header unreadable");
        slot = problem_count;
        if (slot >= MAX_PROBLEMS)
            $fatal(1, "more than %0d problems", MAX_PROBLEMS);
        problem_name[slot] = name;
        problem_n[slot] = n;
        problem_id[slot] = problem;
        for (int c = 0; c < n; c++) begin
            if ($fscanf(file, "%h %h %h", candidate, exponent, priority_value) != 3)
                $fatal(1, "%s candidate %0d unreadable", name, c);
            info_words[slot][c] = {candidate[5:0], exponent[4:0], priority_value};
        end
        for (int position = 0; position < n * PORTS; position++) begin
            logic [33:0] word;
            if ($fscanf(file, "%h", word) != 1)
                $fatal(1, "%s channel word %0d unreadable", name, position);
            channel_words[slot][position] = word;
        end
        problem_pass[slot] = reset_next ? "reset" : spaced ? "spaced" : "back";
        problem_count++;

        // Back to back, a problem is offered as soon as the rebuild is ready.
        // Spaced, it waits until the previous one is done and the channel
        // store has moved on.
        if (spaced) begin
            while (finished < started || checked < started)
                @(negedge dp_clk);
            repeat (2) @(negedge dp_clk);
        end
        @(negedge dp_clk);
        offer_start(buffer, subband, problem, slot);

        // A dp reset halfway through, then the same problem offered from the
        // first cycle after it
        if (reset_next) begin
            reset_next = 1'b0;
            while (dp_cycle - start_cycle[slot] < CYCLES_PER_CANDIDATE * n / 2)
                @(negedge dp_clk);
            dp_reset = 1'b1;
            repeat (3) @(negedge dp_clk);
            started--;
            dp_reset = 1'b0;
            offer_start(buffer, subband, problem, slot);
        end
    endtask

    task automatic offer_start(input int buffer, input int subband, input int problem, input int slot);
        start_valid   = 1'b1;
        start_buffer  = 1'(buffer);
        start_subband = 3'(subband);
        start_problem = 5'(problem);
        #1;
        while (!start_ready) begin
            @(negedge dp_clk);
            #1;
        end
        @(posedge dp_clk);
        start_cycle[slot] = dp_cycle;
        started++;
        @(negedge dp_clk);
        start_valid = 1'b0;
    endtask

    task automatic run_vectors(input bit spaced_starts);
        string path, keyword;
        int    file;
        spaced = spaced_starts;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        forever begin
            if ($fscanf(file, "%s", keyword) != 1)
                $fatal(1, "vector file ends without end");
            if (keyword == "end")
                break;
            else if (keyword == "codebook")
                load_codebook(file);
            else if (keyword == "load")
                load_buffer(file);
            else if (keyword == "problem") begin
                run_problem(file);
                if (!reset_next && problem_pass[problem_count - 1] == "reset")
                    break;
            end
            else
                $fatal(1, "unknown block %s", keyword);
        end
        $fclose(file);
        wait_idle();
    endtask

    // Channel store reader: takes each filled half as the correlation engine
    // would, reads every word back and releases it.
    task automatic read_store(input logic half, input int address, output logic [135:0] data,
                              output logic [3:0] info);
        @(negedge dp_clk);
        corr_rd_en   = 1'b1;
        corr_rd_half = half;
        corr_rd_addr = 9'(address);
        @(negedge dp_clk);
        corr_rd_en = 1'b0;
        @(negedge dp_clk);
        data = corr_rd_data;
        info = corr_rd_info;
    endtask

    task automatic fail_word(input int slot, input string what);
        problem_errors[slot]++;
        if (problem_errors[slot] <= 4)
            $display("FAIL %s %s", problem_name[slot], what);
    endtask

    task automatic take_halves();
        forever begin
            int          slot, n;
            logic        half;
            logic [31:0] info;
            logic [135:0] data;
            logic [3:0]  nibble;
            @(negedge dp_clk);
            if (!read_valid)
                continue;
            slot = checked;
            n = problem_n[slot];
            half = read_half;
            if (32'(read_count) != n || 32'(read_problem) != problem_id[slot])
                fail_word(slot, $sformatf("filled with count %0d problem %0d", read_count, read_problem));
            read_take = 1'b1;
            @(negedge dp_clk);
            read_take = 1'b0;

            for (int c = 0; c < n; c++) begin
                for (int row = 0; row < 8; row++) begin
                    read_store(half, 8 * c + row, data, nibble);
                    info[4 * row +: 4] = nibble;
                    for (int bank = 0; bank < 4; bank++) begin
                        logic [33:0] expected;
                        expected = channel_words[slot][c * PORTS + 8 * bank + row];
                        if (trace)
                            $display("%s candidate %0d port %0d: %h, expected %h", problem_name[slot], c,
                                     8 * bank + row, data[34 * bank +: 34], expected);
                        if (data[34 * bank +: 34] !== expected)
                            fail_word(slot, $sformatf("compact %0d port %0d: %h, expected %h", c,
                                                      8 * bank + row, data[34 * bank +: 34], expected));
                    end
                end
                if (info !== {5'd0, info_words[slot][c]})
                    fail_word(slot, $sformatf("compact %0d info %h, expected %h", c, info,
                                              info_words[slot][c]));
            end

            @(negedge dp_clk);
            chan_release = 1'b1;
            @(negedge dp_clk);
            chan_release = 1'b0;
            problem_checked[slot] = 1'b1;
            checked++;
        end
    endtask

    int passed;
    int failed;

    initial begin
        rx_reset          = 1'b1;
        dp_reset          = 1'b1;
        cand_wr_valid     = 1'b0;
        cand_wr_buffer    = 1'b0;
        cand_wr_index     = '0;
        cand_wr_info      = 1'b0;
        cand_wr_subband   = '0;
        cand_wr_coef      = '0;
        cand_wr_data      = '0;
        cand_clear_valid  = 1'b0;
        cand_clear_buffer = 1'b0;
        start_valid       = 1'b0;
        start_buffer      = 1'b0;
        start_subband     = '0;
        start_problem     = '0;
        codebook_wr_en    = 1'b0;
        codebook_wr_addr  = '0;
        codebook_wr_data  = '0;
        read_take         = 1'b0;
        corr_rd_en        = 1'b0;
        corr_rd_half      = 1'b0;
        corr_rd_addr      = '0;
        chan_release      = 1'b0;
        trace             = $test$plusargs("trace");
        repeat (4) @(posedge dp_clk);
        @(negedge rx_clk);
        rx_reset = 1'b0;
        @(negedge dp_clk);
        dp_reset = 1'b0;
        repeat (4) @(posedge dp_clk);

        fork
            take_halves();
        join_none
        run_vectors(1'b1);
        run_vectors(1'b0);
        reset_next = 1'b1;
        run_vectors(1'b1);
        disable fork;

        for (int slot = 0; slot < problem_count; slot++) begin
            int    n, bound;
            bit    good;
            string verdict;
            n = problem_n[slot];
            bound = CYCLES_PER_CANDIDATE * n + FILL;
            good = problem_checked[slot] && problem_errors[slot] == 0
                && (n == 0 ? problem_cycles[slot] <= bound : problem_cycles[slot] == bound);
            verdict = good ? "" : !problem_checked[slot] ? ", FAIL not filled"
                    : problem_errors[slot] != 0 ? ", FAIL mismatch" : $sformatf(", FAIL expected %0d cycles", bound);
            if (good)
                passed++;
            else
                failed++;
            $display("%-6s %-18s n = %2d: %0d cycles%s", problem_pass[slot], problem_name[slot], n,
                     problem_cycles[slot], verdict);
        end
        $display("channel_rebuild: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A unit that stops answering ends the run here with a failure.
    initial begin
        #100ms;
        $display("FAIL no finish after 100 ms of simulated time");
        $display("channel_rebuild: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
