// Four-state smoke run of the greedy selector: group streams against the model, no unknown control output
`timescale 1ns / 1ps

module tb_greedy_selector_smoke;
    localparam int STORE_WORDS = 1224;
    localparam int MAX_CASES   = 32;
    localparam int MAX_STREAM  = 64;
    localparam int WAIT_LIMIT  = 20000;

    logic clk = 1'b0;
    logic reset;

    always #6.667 clk = ~clk;

    logic        problem_valid, problem_ready, problem_half;
    logic [5:0]  problem_count;
    logic [4:0]  problem_id;
    logic [15:0] problem_floor;
    logic        matrix_rd_en, matrix_rd_half, matrix_release;
    logic [10:0] matrix_rd_addr;
    logic [35:0] matrix_rd_data;
    logic        group_valid, group_ready, group_last;
    logic [35:0] group_data;

    greedy_selector dut (
        .clk(clk), .reset(reset),
        .problem_valid(problem_valid), .problem_ready(problem_ready), .problem_half(problem_half),
        .problem_count(problem_count), .problem_id(problem_id), .problem_floor(problem_floor),
        .matrix_rd_en(matrix_rd_en), .matrix_rd_half(matrix_rd_half), .matrix_rd_addr(matrix_rd_addr),
        .matrix_rd_data(matrix_rd_data), .matrix_release(matrix_release),
        .group_valid(group_valid), .group_ready(group_ready), .group_data(group_data),
        .group_last(group_last)
    );

    // Matrix store, both halves, data two cycles after the read strobe
    logic [35:0] store [0:4095];
    logic [35:0] store_word;

    always @(posedge clk) begin
        if (matrix_rd_en)
            store_word <= store[{matrix_rd_half, matrix_rd_addr}];
        matrix_rd_data <= store_word;
    end

    // Vectors
    integer      case_count;
    reg [8*32:1] case_name [0:MAX_CASES-1];
    integer      case_n [0:MAX_CASES-1];
    integer      case_floor [0:MAX_CASES-1];
    integer      case_problem [0:MAX_CASES-1];
    integer      case_half [0:MAX_CASES-1];
    logic [35:0] case_store [0:MAX_CASES*STORE_WORDS-1];
    integer      stream_length [0:MAX_CASES-1];
    logic [35:0] stream_word [0:MAX_CASES*MAX_STREAM-1];

    task read_vectors;
        reg [8*256:1] path;
        integer file, index, position, length, n, floor, problem, half;
        reg [8*32:1] name;
        reg [35:0] word;
        begin
            if (!$value$plusargs("vectors=%s", path))
                $fatal(1, "no +vectors file");
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "cannot open the vectors");
            if ($fscanf(file, "%d", case_count) != 1 || case_count > MAX_CASES)
                $fatal(1, "bad vector header");
            for (index = 0; index < case_count; index = index + 1) begin
                if ($fscanf(file, "%s %d %h %d %d", name, n, floor, problem, half) != 5)
                    $fatal(1, "case %0d header unreadable", index);
                case_name[index]    = name;
                case_n[index]       = n;
                case_floor[index]   = floor;
                case_problem[index] = problem;
                case_half[index]    = half;
                for (position = 0; position < STORE_WORDS; position = position + 1) begin
                    if ($fscanf(file, "%h", word) != 1)
                        $fatal(1, "case %0d store unreadable", index);
                    case_store[index * STORE_WORDS + position] = word;
                end
                if ($fscanf(file, "%d", length) != 1 || length > MAX_STREAM)
                    $fatal(1, "case %0d stream length unreadable", index);
                stream_length[index] = length;
                for (position = 0; position < length; position = position + 1) begin
                    if ($fscanf(file, "%h", word) != 1)
                        $fatal(1, "case %0d stream unreadable", index);
                    stream_word[index * MAX_STREAM + position] = word;
                end
            end
            $fclose(file);
        end
    endtask

    // Unknown outputs: every control output after the first clock edge of
    // reset, and data and addresses whenever they are qualified
    // Icarus' $isunknown reports known values as unknown, so we test the
    // XOR reduction, which is x when any bit is x or z
    integer unknown;
    logic   checking = 1'b0;

    function automatic logic unknown_bits(input logic [47:0] value);
        return (^value) === 1'bx;
    endfunction

    always @(posedge clk) begin
        if (checking) begin
            if (unknown_bits({problem_ready, matrix_rd_en, matrix_release, group_valid})
                    || (matrix_rd_en && unknown_bits({matrix_rd_half, matrix_rd_addr}))
                    || (group_valid && unknown_bits({group_data, group_last}))) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("FAIL unknown output at %0t: ready %b rd_en %b address %h release %b valid %b data %h",
                             $time, problem_ready, matrix_rd_en, matrix_rd_addr, matrix_release, group_valid,
                             group_data);
            end
        end
    end

    // Random stalls on group_ready
    integer seed = 3;

    always @(negedge clk)
        group_ready <= ($random(seed) & 3) != 0;

    // One problem: load its half, offer it, then compare the stream
    integer passed, failed, releases;

    always @(posedge clk)
        if (checking && matrix_release === 1'b1)
            releases = releases + 1;

    task run_case(input integer index);
        integer position, errors, waited, released_before;
        begin
            for (position = 0; position < STORE_WORDS; position = position + 1)
                store[case_half[index] * 2048 + position] = case_store[index * STORE_WORDS + position];
            released_before = releases;
            @(negedge clk);
            problem_valid = 1'b1;
            problem_half  = case_half[index];
            problem_count = case_n[index];
            problem_id    = case_problem[index];
            problem_floor = case_floor[index];
            @(posedge clk);
            while (problem_ready !== 1'b1)
                @(posedge clk);
            @(negedge clk);
            problem_valid = 1'b0;

            errors = 0;
            position = 0;
            waited = 0;
            while (position < stream_length[index] && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
                if (group_valid === 1'b1 && group_ready === 1'b1) begin
                    if (group_data !== stream_word[index * MAX_STREAM + position]
                            || group_last !== (position == stream_length[index] - 1)) begin
                        errors = errors + 1;
                        if (errors <= 3)
                            $display("FAIL %0s word %0d: %h last %b, expected %h", case_name[index], position,
                                     group_data, group_last, stream_word[index * MAX_STREAM + position]);
                    end
                    position = position + 1;
                end
            end
            repeat (4) @(posedge clk);
            if (position < stream_length[index]) begin
                errors = errors + 1;
                $display("FAIL %0s: %0d of %0d words", case_name[index], position, stream_length[index]);
            end
            if (releases != released_before + 1) begin
                errors = errors + 1;
                $display("FAIL %0s: %0d matrix releases", case_name[index], releases - released_before);
            end
            if (errors == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
            $display("%-18s n = %2d: %0s", case_name[index], case_n[index], errors == 0 ? "pass" : "FAIL");
        end
    endtask

    integer index;

    initial begin
        passed        = 0;
        failed        = 0;
        unknown       = 0;
        releases      = 0;
        reset         = 1'b0;
        problem_valid = 1'b0;
        problem_half  = 1'b0;
        problem_count = '0;
        problem_id    = '0;
        problem_floor = '0;
        read_vectors();
        // +early checks four cycles before reset is first asserted, when no
        // flop has a value yet, which must fail
        if ($test$plusargs("early")) begin
            checking = 1'b1;
            repeat (4) @(posedge clk);
        end
        reset = 1'b1;
        @(posedge clk);
        #1 checking = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        for (index = 0; index < case_count; index = index + 1)
            run_case(index);
        if (unknown != 0)
            failed = failed + 1;
        $display("greedy_selector_smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
