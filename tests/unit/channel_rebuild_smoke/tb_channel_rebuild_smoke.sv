// Rebuild and correlation chain from the candidate store to the matrix store, against the model's cases and a reference
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
`timescale 1ns/1ps
module tb_channel_rebuild_smoke;
    import mimo_pkg::*;

    localparam int MAX_CASES = 20;
    localparam int WAIT_LIMIT = 200_000;

    logic rx_clk = 1'b0;
    logic dp_clk = 1'b0;
    logic sel_clk = 1'b0;
    logic rx_reset = 1'b1;
    logic dp_reset = 1'b1;
    logic sel_reset = 1'b1;

    always #4.000 rx_clk = ~rx_clk;
    always #5.333 dp_clk = ~dp_clk;
    always #6.667 sel_clk = ~sel_clk;

    // candidate store writes (rx_clk)
    logic        cand_wr_valid = 1'b0;
    logic        cand_wr_buffer = 1'b0;
    logic [5:0]  cand_wr_index = '0;
    logic        cand_wr_info = 1'b0;
    logic [2:0]  cand_wr_subband = '0;
    logic [2:0]  cand_wr_coef = '0;
    logic [47:0] cand_wr_data = '0;
    logic        cand_clear_valid = 1'b0;
    logic        cand_clear_buffer = 1'b0;

    // rebuild control (dp_clk)
    logic        start_valid = 1'b0;
    logic        start_ready;
    logic        start_buffer = 1'b0;
    logic [2:0]  start_subband = '0;
    logic [4:0]  start_problem = '0;
    logic        rebuild_done;
    logic        rebuild_busy;
    logic        codebook_wr_en = 1'b0;
    logic [10:0] codebook_wr_addr = '0;
    logic [31:0] codebook_wr_data = '0;

    // selector side (sel_clk) and solver side (dp_clk)
    logic        problem_valid;
    logic        problem_ready = 1'b0;
    logic        problem_half;
    logic [5:0]  problem_count;
    logic [4:0]  problem_id;
    logic        matrix_rd_en = 1'b0;
    logic        matrix_rd_half = 1'b0;
    logic [10:0] matrix_rd_addr = '0;
    logic [35:0] matrix_rd_data;
    logic        matrix_release = 1'b0;
    logic        solver_rd_en = 1'b0;
    logic        solver_rd_half = 1'b0;
    logic [8:0]  solver_rd_addr = '0;
    logic [135:0] solver_rd_data;
    logic        chan_release = 1'b0;

    // chain
    logic             cand_rd_en, cand_rd_buffer;
    logic [10:0]      cand_rd_addr;
    logic [63:0]      cand_rd_data;
    logic [1:0][47:0] cand_valid;
    logic             fill_ready, fill_half;
    logic [3:0]       chan_wr_en;
    logic             chan_wr_half;
    logic [8:0]       chan_wr_addr;
    logic [135:0]     chan_wr_data;
    logic [26:0]      chan_wr_info;
    logic             fill_done;
    logic [5:0]       fill_count;
    logic [4:0]       fill_problem;
    logic             read_valid, read_half, read_take;
    logic [5:0]       read_count;
    logic [4:0]       read_problem;
    logic             corr_rd_en, corr_rd_half;
    logic [8:0]       corr_rd_addr;
    logic [135:0]     corr_rd_data;
    logic [3:0]       corr_rd_info;
    logic [1:0]       half_free, drop;
    logic             matrix_wr_en, matrix_wr_half;
    logic [10:0]      matrix_wr_addr;
    logic [35:0]      matrix_wr_data;
    logic             matrix_done, matrix_done_half;
    logic [5:0]       matrix_done_count;
    logic [4:0]       matrix_done_problem;
    logic             correlation_busy;

    candidate_store candidates (
        .rx_clk, .rx_reset, .cand_wr_valid, .cand_wr_buffer, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .dp_clk, .rd_en(cand_rd_en), .rd_buffer(cand_rd_buffer), .rd_addr(cand_rd_addr),
        .rd_data(cand_rd_data), .valid(cand_valid)
    );

    channel_rebuild rebuild (
        .clk(dp_clk), .reset(dp_reset),
        .start_valid, .start_ready, .start_buffer, .start_subband, .start_problem,
        .done(rebuild_done), .busy(rebuild_busy),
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
        .solver_rd_en, .solver_rd_half, .solver_rd_addr, .solver_rd_data, .chan_release,
        .drop
    );

    correlation_engine correlation (
        .clk(dp_clk), .reset(dp_reset),
        .chan_valid(read_valid), .chan_half(read_half), .chan_count(read_count),
        .chan_problem(read_problem), .chan_take(read_take),
        .chan_rd_en(corr_rd_en), .chan_rd_half(corr_rd_half), .chan_rd_addr(corr_rd_addr),
        .chan_rd_data(corr_rd_data), .chan_rd_info(corr_rd_info),
        .matrix_free(half_free), .matrix_wr_en, .matrix_wr_half, .matrix_wr_addr, .matrix_wr_data,
        .matrix_done, .matrix_done_half, .matrix_done_count, .matrix_done_problem,
        .busy(correlation_busy)
    );

    matrix_store matrices (
        .dp_clk, .dp_reset, .sel_clk, .sel_reset,
        .half_free, .wr_en(matrix_wr_en), .wr_half(matrix_wr_half), .wr_addr(matrix_wr_addr),
        .wr_data(matrix_wr_data), .done(matrix_done), .done_half(matrix_done_half),
        .done_count(matrix_done_count), .done_problem(matrix_done_problem), .done_floor(16'd0), .drop,
        .problem_valid, .problem_ready, .problem_half, .problem_count, .problem_id, .problem_floor(),
        .matrix_rd_en, .matrix_rd_half, .matrix_rd_addr, .matrix_rd_data, .matrix_release
    );

    // cases
    int                 case_count;
    bit                 case_model [MAX_CASES];
    bit                 case_reset [MAX_CASES];
    int                 case_book [MAX_CASES];
    bit                 case_valid [MAX_CASES][48];
    logic [7:0]         case_beam [MAX_CASES][48][4];
    logic signed [15:0] case_coef_i [MAX_CASES][48][8];
    logic signed [15:0] case_coef_q [MAX_CASES][48][8];
    logic [15:0]        case_priority [MAX_CASES][48];

    logic [31:0]        codebook [2][2048];
    logic [31:0]        model_codebook [2048];

    // expected values in compact order
    int                 expect_count [MAX_CASES];
    logic [5:0]         expect_index [MAX_CASES][48];
    logic [4:0]         expect_exponent [MAX_CASES][48];
    logic [16:0]        expect_h_i [MAX_CASES][48][32];
    logic [16:0]        expect_h_q [MAX_CASES][48][32];
    logic [17:0]        expect_r_i [MAX_CASES][MATRIX_ENTRIES];
    logic [17:0]        expect_r_q [MAX_CASES][MATRIX_ENTRIES];

    int  failures [MAX_CASES];
    int  reference_mismatches;
    int  rebuild_cycles [MAX_CASES];
    int  correlation_cycles [MAX_CASES];
    int  solved;

    function automatic int bit_length(longint value);
        int length = 0;
        for (int position = 0; position < 63; position++)
            if (value[position])
                length = position + 1;
        return length;
    endfunction

    // reference from the specification's rebuild and correlation rules
    task automatic reference(input int k, output int count, output logic [4:0] exponent [48],
                             output logic [16:0] h_i [48][32], output logic [16:0] h_q [48][32],
                             output logic [5:0] index [48],
                             output logic [17:0] r_i [MATRIX_ENTRIES], output logic [17:0] r_q [MATRIX_ENTRIES]);
        longint x_i [32];
        longint x_q [32];
        longint stored_i [48][32];
        longint stored_q [48][32];
        count = 0;
        for (int c = 0; c < 48; c++) begin
            int length;
            int shift;
            if (!case_valid[k][c])
                continue;
            length = 0;
            for (int port = 0; port < 32; port++) begin
                int polarization = port / 16;
                int q = port % 16;
                x_i[port] = 0;
                x_q[port] = 0;
                for (int slot = 0; slot < 4; slot++) begin
                    logic [31:0] entry;
                    longint c_i, c_q, v_i, v_q;
                    if (case_beam[k][c][slot][7])
                        continue;
                    entry = codebook[case_book[k]][16 * case_beam[k][c][slot][6:0] + q];
                    c_i = case_coef_i[k][c][2 * slot + polarization];
                    c_q = case_coef_q[k][c][2 * slot + polarization];
                    v_i = $signed(entry[31:16]);
                    v_q = $signed(entry[15:0]);
                    x_i[port] += c_i * v_i - c_q * v_q;
                    x_q[port] += c_i * v_q + c_q * v_i;
                end
                if (bit_length(x_i[port] ^ (x_i[port] >>> 63)) > length)
                    length = bit_length(x_i[port] ^ (x_i[port] >>> 63));
                if (bit_length(x_q[port] ^ (x_q[port] >>> 63)) > length)
                    length = bit_length(x_q[port] ^ (x_q[port] >>> 63));
            end
            shift = length > 16 ? length - 16 : 0;
            exponent[count] = 5'(shift);
            index[count] = 6'(c);
            for (int port = 0; port < 32; port++) begin
                stored_i[count][port] = x_i[port] >>> shift;
                stored_q[count][port] = x_q[port] >>> shift;
                h_i[count][port] = 17'(stored_i[count][port]);
                h_q[count][port] = 17'(stored_q[count][port]);
            end
            count++;
        end
        for (int i = 0; i < count; i++) begin
            for (int j = i; j < count; j++) begin
                longint sum_i = 0;
                longint sum_q = 0;
                for (int port = 0; port < 32; port++) begin
                    sum_i += stored_i[i][port] * stored_i[j][port] + stored_q[i][port] * stored_q[j][port];
                    sum_q += stored_q[i][port] * stored_i[j][port] - stored_i[i][port] * stored_q[j][port];
                end
                r_i[matrix_address(6'(i), 6'(j))] = 18'(sum_i >>> MATRIX_SHIFT);
                r_q[matrix_address(6'(i), 6'(j))] = 18'(sum_q >>> MATRIX_SHIFT);
            end
        end
    endtask

    // model cases from tests/cases/unit
    function automatic int open_case(string name);
        int file;
        string line;
        file = $fopen({"tests/cases/unit/", name}, "r");
        if (file == 0)
            $fatal(1, "cannot open tests/cases/unit/%s", name);
        void'($fgets(line, file));
        return file;
    endfunction

    task automatic load_model_cases();
        int file;
        int field [87];
        int problem, compact, candidate, weight, exponent, i, j, value_i, value_q;
        int first_case = case_count;
        file = open_case("codebook.mem");
        $fclose(file);
        $readmemh("tests/cases/unit/codebook.mem", model_codebook);
        codebook[0] = model_codebook;
        for (int k = 0; k < 8; k++) begin
            case_model[first_case + k] = 1'b1;
            case_book[first_case + k] = 0;
            expect_count[first_case + k] = 0;
            for (int c = 0; c < 48; c++)
                case_valid[first_case + k][c] = 1'b0;
        end
        file = open_case("rebuild.txt");
        while ($fscanf(file, "%h", field[0]) == 1) begin
            int k, n;
            for (int position = 1; position < 87; position++)
                if ($fscanf(file, "%h", field[position]) != 1)
                    $fatal(1, "rebuild.txt: short record");
            k = first_case + field[0];
            n = expect_count[k];
            case_valid[k][field[1]] = 1'b1;
            for (int slot = 0; slot < 4; slot++)
                case_beam[k][field[1]][slot] = 8'(field[2 + slot]);
            for (int m = 0; m < 8; m++) begin
                case_coef_i[k][field[1]][m] = 16'(field[6 + 2 * m]);
                case_coef_q[k][field[1]][m] = 16'(field[7 + 2 * m]);
            end
            expect_index[k][n] = 6'(field[1]);
            expect_exponent[k][n] = 5'(field[22]);
            for (int port = 0; port < 32; port++) begin
                expect_h_i[k][n][port] = 17'(field[23 + 2 * port]);
                expect_h_q[k][n][port] = 17'(field[24 + 2 * port]);
            end
            expect_count[k] = n + 1;
        end
        $fclose(file);
        file = open_case("selector_candidates.txt");
        while ($fscanf(file, "%h %h %h %h %h", problem, compact, candidate, weight, exponent) == 5)
            case_priority[first_case + problem][candidate] = 16'(weight);
        $fclose(file);
        file = open_case("correlation.txt");
        while ($fscanf(file, "%h %h %h %h %h", problem, i, j, value_i, value_q) == 5) begin
            expect_r_i[first_case + problem][matrix_address(6'(i), 6'(j))] = 18'(value_i);
            expect_r_q[first_case + problem][matrix_address(6'(i), 6'(j))] = 18'(value_q);
        end
        $fclose(file);
        case_count = first_case + 8;
    endtask

    // random cases on a second codebook
    task automatic random_case(input int k, input int valid_count, input bit extreme);
        int chosen = 0;
        case_model[k] = 1'b0;
        case_book[k] = 1;
        for (int c = 0; c < 48; c++)
            case_valid[k][c] = 1'b0;
        while (chosen < valid_count) begin
            int c = $urandom_range(47);
            if (!case_valid[k][c]) begin
                case_valid[k][c] = 1'b1;
                chosen++;
            end
        end
        for (int c = 0; c < 48; c++) begin
            case_priority[k][c] = 16'($urandom);
            for (int slot = 0; slot < 4; slot++)
                case_beam[k][c][slot] = ($urandom_range(7) == 0) ? 8'($urandom) | 8'h80 : 8'($urandom_range(127));
            for (int m = 0; m < 8; m++) begin
                case_coef_i[k][c][m] = extreme ? ($urandom_range(1) ? 16'sh8000 : 16'sh7FFF) : 16'($urandom);
                case_coef_q[k][c][m] = extreme ? ($urandom_range(1) ? 16'sh8000 : 16'sh7FFF) : 16'($urandom);
            end
        end
    endtask

    task automatic build_cases();
        int k;
        case_count = 0;
        load_model_cases();
        for (int entry = 0; entry < 2048; entry++)
            codebook[1][entry] = entry >= 16 * 127 ? 32'h80008000 : $urandom;
        k = case_count;
        random_case(k, 48, 1'b0);
        random_case(k + 1, 1, 1'b0);
        random_case(k + 2, 0, 1'b0);
        random_case(k + 3, 20, 1'b0);
        random_case(k + 4, 48, 1'b1);
        random_case(k + 5, 3, 1'b1);
        // the largest raw channel, +2^33, needs every term at -32,768
        for (int c = 0; c < 48; c++) begin
            if (case_valid[k + 5][c]) begin
                for (int slot = 0; slot < 4; slot++)
                    case_beam[k + 5][c][slot] = 8'd127;
                for (int m = 0; m < 8; m++) begin
                    case_coef_i[k + 5][c][m] = 16'sh8000;
                    case_coef_q[k + 5][c][m] = 16'sh8000;
                end
                break;
            end
        end
        // one candidate with every beam slot unused
        for (int slot = 0; slot < 4; slot++)
            case_beam[k + 3][47][slot] = 8'hFF;
        case_valid[k + 3][47] = 1'b1;
        case_count = k + 6;

        // A selector reset while it holds the first of these drops that
        // problem alone, and the two behind it must come through intact.
        for (int copy = 0; copy < 3; copy++) begin
            int source = copy == 0 ? k : copy == 1 ? k + 3 : k + 1;
            case_model[case_count] = 1'b0;
            case_book[case_count] = 1;
            case_valid[case_count] = case_valid[source];
            case_beam[case_count] = case_beam[source];
            case_coef_i[case_count] = case_coef_i[source];
            case_coef_q[case_count] = case_coef_q[source];
            case_priority[case_count] = case_priority[source];
            case_reset[case_count] = copy == 0;
            case_count++;
        end

        for (int c = 0; c < case_count; c++) begin
            int count;
            logic [4:0]  exponent [48];
            logic [16:0] h_i [48][32], h_q [48][32];
            logic [5:0]  index [48];
            logic [17:0] r_i [MATRIX_ENTRIES], r_q [MATRIX_ENTRIES];
            reference(c, count, exponent, h_i, h_q, index, r_i, r_q);
            if (case_model[c]) begin
                bit same = count == expect_count[c];
                for (int i = 0; same && i < count; i++) begin
                    same &= exponent[i] == expect_exponent[c][i] && index[i] == expect_index[c][i];
                    for (int port = 0; port < 32; port++)
                        same &= h_i[i][port] == expect_h_i[c][i][port] && h_q[i][port] == expect_h_q[c][i][port];
                    for (int j = i; j < count; j++)
                        same &= r_i[matrix_address(6'(i), 6'(j))] == expect_r_i[c][matrix_address(6'(i), 6'(j))]
                             && r_q[matrix_address(6'(i), 6'(j))] == expect_r_q[c][matrix_address(6'(i), 6'(j))];
                end
                if (!same) begin
                    $display("case %0d: the reference disagrees with the model's files", c);
                    reference_mismatches++;
                end
            end else begin
                expect_count[c] = count;
                expect_exponent[c] = exponent;
                expect_h_i[c] = h_i;
                expect_h_q[c] = h_q;
                expect_index[c] = index;
                expect_r_i[c] = r_i;
                expect_r_q[c] = r_q;
            end
        end

        // planted errors, which the checks must report
        if ($test$plusargs("plant")) begin
            expect_h_q[0][1][5] ^= 17'd1;
            expect_r_i[8][int'(matrix_address(6'd5, 6'd30))] = expect_r_i[8][int'(matrix_address(6'd5, 6'd30))] ^ 18'd1;
        end
    endtask

    // candidate buffers: case k is written into buffer k mod 2 once the
    // rebuild of case k - 2 is done
    bit written [MAX_CASES];
    int rebuilt;

    task automatic rx_write(input bit buffer, input bit info, input int index, input int subband,
                            input int coef, input logic [47:0] data);
        @(negedge rx_clk);
        cand_wr_valid   = 1'b1;
        cand_wr_buffer  = buffer;
        cand_wr_info    = info;
        cand_wr_index   = 6'(index);
        cand_wr_subband = 3'(subband);
        cand_wr_coef    = 3'(coef);
        cand_wr_data    = data;
        @(negedge rx_clk);
        cand_wr_valid   = 1'b0;
    endtask

    initial begin : writer
        wait (!rx_reset);
        for (int k = 0; k < MAX_CASES; k++)
            written[k] = 1'b0;
        wait (case_count > 0);
        for (int k = 0; k < case_count; k++) begin
            automatic bit buffer = 1'(k);
            wait (rebuilt >= k - 1);
            @(negedge rx_clk);
            cand_clear_valid  = 1'b1;
            cand_clear_buffer = buffer;
            @(negedge rx_clk);
            cand_clear_valid  = 1'b0;
            for (int c = 0; c < 48; c++) begin
                if (!case_valid[k][c])
                    continue;
                rx_write(buffer, 1'b1, c, 0, 0, {case_priority[k][c], case_beam[k][c][0], case_beam[k][c][1],
                                                 case_beam[k][c][2], case_beam[k][c][3]});
            end
            // the other subbands get other values, which must not be read
            for (int c = 0; c < 48; c++) begin
                if (!case_valid[k][c])
                    continue;
                for (int subband = 0; subband < 7; subband++)
                    for (int m = 0; m < 8; m++)
                        if (subband == k % 7)
                            rx_write(buffer, 1'b0, c, subband, m, {16'd0, case_coef_i[k][c][m], case_coef_q[k][c][m]});
                        else if (subband == (k + 1) % 7)
                            rx_write(buffer, 1'b0, c, subband, m, {16'd0, 32'($urandom)});
            end
            repeat (4) @(posedge rx_clk);
            written[k] = 1'b1;
        end
    end

    // rebuild starts and codebook copies
    int loaded_book = -1;
    int start_cycle [MAX_CASES];
    int take_cycle [MAX_CASES];
    int dp_cycle = 0;

    always @(posedge dp_clk)
        dp_cycle <= dp_cycle + 1;

    initial begin : starter
        wait (!dp_reset);
        wait (case_count > 0);
        for (int k = 0; k < case_count; k++) begin
            wait (written[k]);
            repeat (4) @(posedge dp_clk);
            if (case_book[k] != loaded_book) begin
                @(negedge dp_clk);
                while (rebuild_busy)
                    @(negedge dp_clk);
                for (int entry = 0; entry < 2048; entry++) begin
                    codebook_wr_en   = 1'b1;
                    codebook_wr_addr = 11'(entry);
                    codebook_wr_data = codebook[case_book[k]][entry];
                    @(negedge dp_clk);
                end
                codebook_wr_en = 1'b0;
                loaded_book = case_book[k];
            end
            @(negedge dp_clk);
            start_valid   = 1'b1;
            start_buffer  = 1'(k);
            start_subband = 3'(k % 7);
            start_problem = 5'(k);
            while (!start_ready)
                @(negedge dp_clk);
            @(posedge dp_clk);
            start_cycle[k] = dp_cycle;
            @(negedge dp_clk);
            start_valid = 1'b0;
        end
    end

    int drops = 0;

    always @(posedge dp_clk) begin
        if (drop != '0)
            drops <= drops + $countones(drop);
        if (rebuild_done) begin
            rebuild_cycles[rebuilt] = dp_cycle - start_cycle[rebuilt];
            rebuilt <= rebuilt + 1;
        end
        if (read_take)
            take_cycle[read_problem] = dp_cycle;
        if (matrix_done)
            correlation_cycles[matrix_done_problem] = dp_cycle - take_cycle[matrix_done_problem];
    end

    // selector side: every entry and info word of the half, then a release
    mailbox #(int) selected = new();

    task automatic check_matrix_word(input int k, input bit half, input int address, input logic [35:0] expected);
        matrix_rd_en   = 1'b1;
        matrix_rd_half = half;
        matrix_rd_addr = 11'(address);
        @(negedge sel_clk);
        matrix_rd_en = 1'b0;
        @(negedge sel_clk);
        if (matrix_rd_data !== expected) begin
            if (failures[k] < 5)
                $display("case %0d: matrix word %0d is %h, expected %h", k, address, matrix_rd_data, expected);
            failures[k]++;
        end
    endtask

    initial begin : selector
        wait (!sel_reset);
        forever begin
            int k;
            int n;
            bit half;
            @(negedge sel_clk);
            if (!problem_valid)
                continue;
            k = problem_id;
            n = problem_count;
            half = problem_half;
            problem_ready = 1'b1;
            @(negedge sel_clk);
            problem_ready = 1'b0;
            if (case_reset[k]) begin
                check_matrix_word(k, half, 0, {expect_r_i[k][0], expect_r_q[k][0]});
                sel_reset = 1'b1;
                repeat (10) @(negedge sel_clk);
                sel_reset = 1'b0;
                solved++;
                continue;
            end
            if (n != expect_count[k]) begin
                $display("case %0d: count %0d, expected %0d", k, n, expect_count[k]);
                failures[k]++;
            end
            for (int i = 0; i < n; i++)
                for (int j = i; j < n; j++)
                    check_matrix_word(k, half, int'(matrix_address(6'(i), 6'(j))),
                                      {expect_r_i[k][matrix_address(6'(i), 6'(j))],
                                       expect_r_q[k][matrix_address(6'(i), 6'(j))]});
            for (int i = 0; i < n; i++)
                check_matrix_word(k, half, MATRIX_INFO_BASE + i,
                                  {9'd0, expect_index[k][i], expect_exponent[k][i],
                                   case_priority[k][expect_index[k][i]]});
            repeat ($urandom_range(20)) @(negedge sel_clk);
            matrix_release = 1'b1;
            @(negedge sel_clk);
            matrix_release = 1'b0;
            selected.put(2 * k + int'(half));
        end
    end

    // solver side: the channel words of the same half, then chan_release
    initial begin : solver
        wait (!dp_reset);
        forever begin
            int k;
            int item;
            bit half;
            selected.get(item);
            k = item / 2;
            half = 1'(item);
            repeat (3) @(negedge dp_clk);
            for (int c = 0; c < expect_count[k]; c++) begin
                for (int row = 0; row < 8; row++) begin
                    solver_rd_en   = 1'b1;
                    solver_rd_half = half;
                    solver_rd_addr = 9'(8 * c + row);
                    @(negedge dp_clk);
                    solver_rd_en = 1'b0;
                    @(negedge dp_clk);
                    for (int bank = 0; bank < 4; bank++) begin
                        automatic int port = 8 * bank + row;
                        if (solver_rd_data[34 * bank +: 34] !== {expect_h_i[k][c][port], expect_h_q[k][c][port]}) begin
                            if (failures[k] < 5)
                                $display("case %0d: channel of compact %0d port %0d is %h, expected %h", k, c,
                                         port, solver_rd_data[34 * bank +: 34],
                                         {expect_h_i[k][c][port], expect_h_q[k][c][port]});
                            failures[k]++;
                        end
                    end
                end
            end
            @(negedge dp_clk);
            chan_release = 1'b1;
            @(negedge dp_clk);
            chan_release = 1'b0;
            solved++;
        end
    end

    // sequence and result
    initial begin : main
        automatic int passed = 0;
        automatic int failed = 0;
        automatic int overhead = -1;
        automatic int rebuild_overhead = -1;
        rebuilt = 0;
        solved = 0;
        reference_mismatches = 0;
        for (int k = 0; k < MAX_CASES; k++)
            failures[k] = 0;
        build_cases();
        repeat (5) @(posedge rx_clk);
        rx_reset <= 1'b0;
        repeat (5) @(posedge dp_clk);
        dp_reset <= 1'b0;
        repeat (5) @(posedge sel_clk);
        sel_reset <= 1'b0;

        fork
            wait (solved == case_count);
            begin
                repeat (WAIT_LIMIT * case_count) @(posedge dp_clk);
                $display("time-out: %0d of %0d cases solved", solved, case_count);
            end
        join_any
        disable fork;

        for (int k = 0; k < case_count; k++) begin
            automatic int entries = expect_count[k] * (expect_count[k] + 1) / 2;
            automatic int correlation_extra = correlation_cycles[k] - 8 * entries;
            automatic int rebuild_extra = rebuild_cycles[k] - 64 * expect_count[k];
            $display("- case %0d: n %0d, rebuild %0d cycles (64 n + %0d), correlation %0d cycles (8 x %0d + %0d)",
                     k, expect_count[k], rebuild_cycles[k], rebuild_extra, correlation_cycles[k], entries,
                     correlation_extra);
            // the fixed overhead must not depend on n, except that n = 0 skips the pipelines
            if (expect_count[k] != 0) begin
                if (overhead < 0)
                    overhead = correlation_extra;
                if (rebuild_overhead < 0)
                    rebuild_overhead = rebuild_extra;
                if (correlation_extra != overhead || rebuild_extra != rebuild_overhead) begin
                    $display("case %0d: cycle overhead differs from the first case", k);
                    failures[k]++;
                end
            end
            if (k >= solved)
                failures[k]++;
            if (failures[k] == 0)
                passed++;
            else
                failed++;
        end
        if (reference_mismatches != 0)
            failed++;
        if (drops != 1) begin
            $display("%0d halves dropped by the selector reset, expected 1", drops);
            failed++;
        end
        $display("channel_rebuild_smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
