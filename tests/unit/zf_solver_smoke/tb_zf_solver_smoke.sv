// Smoke test of zf_solver on the solver problems of tests/cases/unit
`timescale 1ns/1ps
module tb_zf_solver_smoke;
    localparam int PROBLEMS = 32;

    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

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

    zf_solver dut (.*);

    // vectors
    int                 members [PROBLEMS];
    logic [31:0]        noise_value [PROBLEMS];
    logic [1:0]         stop [PROBLEMS];
    logic [5:0]         compact [PROBLEMS][8];
    logic [5:0]         candidate [PROBLEMS][8];
    logic [4:0]         exponent [PROBLEMS][8];
    logic [35:0]        gram [PROBLEMS][8][8];
    logic signed [16:0] channel_i [PROBLEMS][8][32];
    logic signed [16:0] channel_q [PROBLEMS][8][32];
    logic [31:0]        expected_weight [PROBLEMS][8][32];
    logic [31:0]        expected_gain [PROBLEMS][8];

    int    problems;
    string folder;
    string text;
    int    file;
    int    code;

    task automatic open_vectors(input string name);
        file = $fopen({folder, "/", name}, "r");
        if (file == 0) begin
            $display("zf_solver_smoke: cannot open %s", name);
            $display("zf_solver_smoke: 0 passed, 1 failed");
            $finish;
        end
        code = $fgets(text, file);
    endtask

    task automatic read_vectors();
        logic [7:0]  p, k, l, compact_field, candidate_field, exponent_field, count_field, floor_k, stop_field;
        logic [15:0] floor_field;
        logic [31:0] noise_field;
        logic [7:0]  alpha_field;
        logic [17:0] g_i, g_q;
        logic [16:0] h_i, h_q;
        logic [15:0] w_i, w_q;
        logic [19:0] load_f, p_f, t_f;
        logic [17:0] y_f, u_f, v_f;
        logic [7:0]  a_f, b_f, e_f, beta_f, gamma_f, s_f;
        logic [39:0] d_f, c_f;
        logic [31:0] gain_f;

        problems = 0;
        open_vectors("solver_problems.txt");
        while ($fscanf(file, "%h %h %h %h", p, k, noise_field, alpha_field) == 4) begin
            members[p]     = int'(k);
            noise_value[p] = noise_field;
            problems       = int'(p) + 1;
        end
        $fclose(file);

        open_vectors("selector_problems.txt");
        while ($fscanf(file, "%h %h %h %h %h", p, count_field, floor_field, floor_k, stop_field) == 5)
            stop[p] = stop_field[1:0];
        $fclose(file);

        open_vectors("selector_members.txt");
        while ($fscanf(file, "%h %h %h %h %h", p, k, compact_field, candidate_field, exponent_field) == 5) begin
            compact[p][k]   = compact_field[5:0];
            candidate[p][k] = candidate_field[5:0];
            exponent[p][k]  = exponent_field[4:0];
        end
        $fclose(file);

        open_vectors("selector_gram.txt");
        while ($fscanf(file, "%h %h %h %h %h", p, k, l, g_i, g_q) == 5)
            gram[p][k][l] = {g_i, g_q};
        $fclose(file);

        open_vectors("solver_channels.txt");
        while ($fscanf(file, "%h %h", p, k) == 2) begin
            for (int n = 0; n < 32; n++) begin
                code = $fscanf(file, "%h %h", h_i, h_q);
                channel_i[p][k][n] = h_i;
                channel_q[p][k][n] = h_q;
            end
        end
        $fclose(file);

        open_vectors("solver_weights.txt");
        while ($fscanf(file, "%h %h", p, k) == 2) begin
            for (int layer = 0; layer < 8; layer++) begin
                code = $fscanf(file, "%h %h", w_i, w_q);
                expected_weight[p][layer][k] = {w_i, w_q};
            end
        end
        $fclose(file);

        for (int q = 0; q < PROBLEMS; q++)
            for (int layer = 0; layer < 8; layer++)
                expected_gain[q][layer] = '0;
        open_vectors("solver_members.txt");
        while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", p, k, s_f, load_f, p_f, y_f, a_f,
                       t_f, d_f, u_f, b_f, c_f, v_f, e_f, beta_f, gamma_f, gain_f) == 17)
            expected_gain[p][k] = gain_f;
        $fclose(file);
    endtask

    // channel store of the problem being solved, two cycles of read latency
    int           current;
    logic [135:0] store_stage [2];

    always_ff @(posedge clk) begin
        logic [135:0] word;
        word = 'x;
        if (chan_rd_en) begin
            for (int k = 0; k < members[current]; k++) begin
                if (compact[current][k] == chan_rd_address[8:3]) begin
                    for (int bank = 0; bank < 4; bank++) begin
                        word[34 * bank +: 34] = {channel_i[current][k][8 * bank + int'(chan_rd_address[2:0])],
                                                 channel_q[current][k][8 * bank + int'(chan_rd_address[2:0])]};
                    end
                end
            end
        end
        store_stage[0] <= word;
        store_stage[1] <= store_stage[0];
    end

    assign chan_rd_data = store_stage[1];

    // stalls on both output streams, none with +nostall
    int unsigned stall_seed = 1;
    bit          stalls = 1'b1;

    initial if ($test$plusargs("nostall")) stalls = 1'b0;

    always_ff @(posedge clk) begin
        stall_seed     <= stall_seed * 1103515245 + 12345;
        weight_ready   <= !stalls || stall_seed[20:18] != 0;
        decision_ready <= !stalls || stall_seed[24:23] != 0;
    end

    // check every weight and decision word
    int   errors;
    int   checks;
    int   weight_count;
    int   decision_count;
    int   released;
    logic seen [8][32];

    always_ff @(posedge clk) begin
        if (chan_release && !reset)
            released <= released + 1;
        if (weight_valid && weight_ready && !reset) begin
            weight_count <= weight_count + 1;
            checks = checks + 1;
            if (weight_problem != 5'(current) || seen[weight_layer][weight_port]
                || weight_data !== expected_weight[current][weight_layer][weight_port]) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("problem %0d layer %0d port %0d: weight %h, expected %h", current, weight_layer,
                             weight_port, weight_data, expected_weight[current][weight_layer][weight_port]);
            end
            seen[weight_layer][weight_port] <= 1'b1;
        end
        if (decision_valid && decision_ready && !reset) begin
            logic [31:0] expected;
            int          word;
            word = decision_count;
            if (word == 0)
                expected = {19'd0, 5'(current), 2'd0, stop[current], 4'(members[current])};
            else if (word <= 8)
                expected = word - 1 < members[current] ? {26'd0, candidate[current][word - 1]} : 32'hFF;
            else
                expected = expected_gain[current][word - 9];
            checks = checks + 1;
            if (decision_data !== expected || decision_last !== (word == 16)) begin
                errors = errors + 1;
                $display("problem %0d decision word %0d: %h, expected %h", current, word, decision_data, expected);
            end
            decision_count <= decision_count + 1;
        end
    end

    // Words are driven and ready is sampled at the falling edge, half a cycle
    // away from the edge that takes them, so that the handshake does not
    // depend on the simulator's order of events at the rising edge.
    task automatic send(input logic [35:0] data, input logic last);
        @(negedge clk);
        group_valid = 1'b1;
        group_data  = data;
        group_last  = last;
        while (!group_ready)
            @(negedge clk);
        @(posedge clk);
    endtask

    initial begin
        int start;
        int cycles;
        if (!$value$plusargs("vectors=%s", folder))
            folder = "tests/cases/unit";
        read_vectors();
        errors       = 0;
        checks       = 0;
        group_valid  = 1'b0;
        group_data   = '0;
        group_last   = 1'b0;
        noise        = '0;
        weight_count = 0;
        decision_count = 0;
        released     = 0;
        current      = 0;
        repeat (4) @(posedge clk);
        reset <= 1'b0;

        for (int p = 0; p < problems; p++) begin
            int k;
            current = p;
            k       = members[p];
            noise   <= noise_value[p];
            weight_count   = 0;
            decision_count = 0;
            released       = 0;
            for (int layer = 0; layer < 8; layer++)
                for (int n = 0; n < 32; n++)
                    seen[layer][n] = 1'b0;
            @(posedge clk);
            start = $time / 10;

            send({24'd0, stop[p], 1'b0, 4'(k), 5'(p)}, k == 0);
            for (int m = 0; m < k; m++)
                send({19'd0, exponent[p][m], candidate[p][m], compact[p][m]}, 1'b0);
            for (int m = 0; m < k; m++)
                for (int n = m; n < k; n++)
                    send(gram[p][m][n], m == k - 1 && n == k - 1);
            @(negedge clk);
            group_valid = 1'b0;

            while (weight_count < 256 || decision_count < 17)
                @(posedge clk);
            cycles = $time / 10 - start;
            if (released != 1) begin
                errors = errors + 1;
                $display("problem %0d: %0d channel releases", p, released);
            end
            $display("problem %0d: K = %0d, %0d cycles", p, k, cycles);
            repeat (2) @(posedge clk);
        end
        $display("zf_solver_smoke: %0d checks", checks);
        if (problems == 0)
            $display("zf_solver_smoke: 0 passed, 1 failed");
        else if (errors == 0)
            $display("zf_solver_smoke: %0d passed, 0 failed", problems);
        else
            $display("zf_solver_smoke: 0 passed, %0d failed", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("zf_solver_smoke: time-out");
        $display("zf_solver_smoke: 0 passed, 1 failed");
        $finish;
    end
endmodule
