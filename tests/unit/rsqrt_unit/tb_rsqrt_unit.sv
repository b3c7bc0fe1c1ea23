// Reciprocal square root against the model, every vector back to back
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */

module tb_rsqrt_unit;
    localparam int X_BITS = 40;
    localparam int TIMEOUT_CYCLES = 200;

    logic              clk;
    logic              reset;
    logic              in_valid;
    logic              in_ready;
    logic [X_BITS-1:0] x;
    logic              out_valid;
    logic [16:0]       y1;
    logic signed [5:0] a;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    rsqrt_unit #(.WIDTH(X_BITS)) dut (
        .clk, .reset,
        .in_valid, .in_ready, .x,
        .out_valid, .y1, .a
    );

    // vectors
    int          count;
    logic [63:0] x_list [$];
    logic [17:0] y_list [$];
    logic [7:0]  a_list [$];

    task automatic read_vectors();
        string path;
        int    file;
        logic [63:0] x_word;
        logic [17:0] y_word;
        logic [7:0]  a_word;
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        if ($fscanf(file, "%d", count) != 1)
            $fatal(1, "bad vector header");
        for (int index = 0; index < count; index++) begin
            if ($fscanf(file, "%h %h %h", x_word, y_word, a_word) != 3)
                $fatal(1, "vector %0d unreadable", index);
            x_list.push_back(x_word);
            y_list.push_back(y_word);
            a_list.push_back(a_word);
        end
        $fclose(file);
    endtask

    // results in input order
    int passed;
    int failed;
    int received;
    int latency;
    int cycle;
    int sent_cycle [$];

    always @(posedge clk) begin
        cycle <= reset ? 0 : cycle + 1;
        if (!reset && in_valid && in_ready)
            sent_cycle.push_back(cycle);
    end

    always @(posedge clk) begin
        if (!reset && out_valid) begin
            if (received >= count) begin
                $display("FAIL output %0d without input", received);
                failed++;
            end else begin
                if (received == 0)
                    latency = cycle - sent_cycle[0];
                if ({1'b0, y1} === y_list[received] && a === a_list[received][5:0]
                        && $signed(a_list[received]) == $signed({{2{a[5]}}, a})) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10)
                        $display("FAIL x = %0d: y1 %0d a %0d, expected y1 %0d a %0d", x_list[received],
                                 y1, a, y_list[received], $signed(a_list[received]));
                end
            end
            received++;
        end
    end

    // Inputs change on the falling edge, so a handshake is read from settled signals.
    task automatic send(input logic [X_BITS-1:0] value);
        @(negedge clk);
        in_valid = 1'b1;
        x        = value;
        #1;
        while (!in_ready) begin
            @(negedge clk);
            #1;
        end
        @(posedge clk);
    endtask

    initial begin
        int waited;
        reset    = 1'b1;
        in_valid = 1'b0;
        x        = '0;
        read_vectors();
        repeat (4) @(posedge clk);
        reset = 1'b0;

        foreach (x_list[index])
            send(X_BITS'(x_list[index]));
        @(negedge clk);
        in_valid = 1'b0;

        waited = 0;
        while (received < count && waited < TIMEOUT_CYCLES) begin
            @(posedge clk);
            waited++;
        end
        if (received < count) begin
            $display("FAIL %0d results missing", count - received);
            failed += count - received;
        end
        $display("latency %0d cycles, %0d values", latency, count);
        $display("rsqrt_unit: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A unit that stops answering ends the run here with a failure.
    initial begin
        #100ms;
        $display("FAIL no finish after 100 ms of simulated time");
        $display("rsqrt_unit: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
