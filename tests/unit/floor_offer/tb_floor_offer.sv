// Matrix store offers with the growth floor in the offer word: every take on sel_clk must carry the floor given at done
`timescale 1ps/1fs
module tb_floor_offer;
    localparam real DP_PS  = 10_666.7;
    localparam real SEL_PS = 13_333.3;
    localparam int  RANDOM_PROBLEMS = 400;

    int passed = 0, failed = 0;

    function automatic void check(input bit condition, input string text);
        if (condition) begin
            passed++;
            $display("- pass: %s", text);
        end else begin
            failed++;
            $display("FAIL at %.3f us: %s", $realtime / 1.0e6, text);
        end
    endfunction

    // clocks
    logic dp_clk = 1'b0, sel_clk = 1'b0;
    logic dp_reset = 1'b1, sel_reset = 1'b1;

    always #(DP_PS / 2.0) dp_clk = ~dp_clk;
    initial begin
        #(3_001.0);
        forever #(SEL_PS / 2.0) sel_clk = ~sel_clk;
    end

    // store
    logic [1:0]  half_free, drop;
    logic        done = 1'b0, done_half = 1'b0;
    logic [5:0]  done_count = '0;
    logic [4:0]  done_problem = '0;
    logic [15:0] done_floor = '0;

    logic        problem_valid, problem_ready = 1'b0, problem_half;
    logic [5:0]  problem_count;
    logic [4:0]  problem_id;
    logic [15:0] problem_floor;
    logic [35:0] matrix_rd_data;
    logic        matrix_release = 1'b0;

    matrix_store store (
        .dp_clk, .dp_reset, .sel_clk, .sel_reset,
        .half_free, .wr_en(1'b0), .wr_half(1'b0), .wr_addr(11'd0), .wr_data(36'd0),
        .done, .done_half, .done_count, .done_problem, .done_floor, .drop,
        .problem_valid, .problem_ready, .problem_half, .problem_count, .problem_id, .problem_floor,
        .matrix_rd_en(1'b0), .matrix_rd_half(1'b0), .matrix_rd_addr(11'd0), .matrix_rd_data, .matrix_release
    );

    // Problems in done order. One that finishes near a reset may be dropped,
    // every other must be taken whole, in order.
    typedef struct {
        logic [4:0]  problem;
        logic [5:0]  count;
        logic        half;
        logic [15:0] floor_value;
        bit          droppable;
    } offer_t;

    offer_t expected [$];
    int     sequence_number = 0;
    int     takes = 0, dropped = 0;
    bit     engine_hold = 1'b0, selector_hold = 1'b0;
    int     near_reset = 0;

    always @(posedge dp_clk) begin
        if (dp_reset || sel_reset)
            near_reset = 40;
        else if (near_reset > 0)
            near_reset--;
    end

    function automatic logic [15:0] floor_of(input int number);
        return 16'(number * 40_503 + 977) ^ 16'h5A5A;
    endfunction

    // correlation engine side: a done for a free half, with its own floor
    task automatic finish_half(input logic half);
        offer_t entry;
        entry.problem     = 5'(sequence_number % 28);
        entry.count       = 6'(1 + $urandom_range(0, 47));
        entry.half        = half;
        entry.floor_value = floor_of(sequence_number);
        entry.droppable   = dp_reset || sel_reset || near_reset > 0;
        sequence_number++;
        #(1.0);
        done         = 1'b1;
        done_half    = half;
        done_count   = entry.count;
        done_problem = entry.problem;
        done_floor   = entry.floor_value;
        expected.push_back(entry);
        @(posedge dp_clk);
        #(1.0);
        done       = 1'b0;
        done_floor = 16'hDEAD;
    endtask

    initial begin
        forever begin
            @(posedge dp_clk);
            if (!dp_reset && !engine_hold && half_free != 2'b00 && $urandom_range(0, 3) == 0) begin
                finish_half(half_free[0] ? 1'b0 : 1'b1);
                @(posedge dp_clk);
            end
        end
    end

    // selector side: takes one problem at a time and releases it later
    logic [15:0] offered_floor;
    logic [4:0]  offered_problem;
    bit          offer_seen = 1'b0;

    always @(posedge sel_clk) begin
        // the held word stays put while it is offered
        if (problem_valid === 1'b1 && !sel_reset) begin
            if (offer_seen && (problem_floor !== offered_floor || problem_id !== offered_problem)) begin
                failed++;
                $display("FAIL at %.3f us: offer changed while valid, problem %0d floor %04h, was %0d %04h",
                         $realtime / 1.0e6, problem_id, problem_floor, offered_problem, offered_floor);
            end
            offered_floor   <= problem_floor;
            offered_problem <= problem_id;
            offer_seen      <= 1'b1;
        end else begin
            offer_seen <= 1'b0;
        end
    end

    task automatic take_one();
        offer_t entry;
        bit     found;
        int     skipped;
        found = 1'b0;
        skipped = 0;
        while (expected.size() > 0 && !found) begin
            entry = expected.pop_front();
            if (entry.problem == problem_id && entry.count == problem_count && entry.half == problem_half
                    && entry.floor_value == problem_floor) begin
                found = 1'b1;
            end else begin
                skipped++;
                if (!entry.droppable) begin
                    failed++;
                    $display("FAIL at %.3f us: problem %0d (floor %04h) skipped with no reset near its done",
                             $realtime / 1.0e6, entry.problem, entry.floor_value);
                end
            end
        end
        dropped += skipped;
        takes++;
        if (!found) begin
            failed++;
            $display("FAIL at %.3f us: take of problem %0d count %0d half %0d floor %04h matches no done",
                     $realtime / 1.0e6, problem_id, problem_count, problem_half, problem_floor);
        end
    endtask

    initial begin
        forever begin
            @(posedge sel_clk);
            #(1.0);
            problem_ready = 1'b0;
            if (!sel_reset && !selector_hold && $urandom_range(0, 2) == 0) begin
                problem_ready = 1'b1;
                @(posedge sel_clk);
                while (!(problem_valid === 1'b1 && problem_ready) && !sel_reset && !selector_hold)
                    @(posedge sel_clk);
                if (problem_valid === 1'b1 && !sel_reset && !selector_hold) begin
                    take_one();
                    #(1.0);
                    problem_ready = 1'b0;
                    repeat ($urandom_range(4, 60)) @(posedge sel_clk);
                    #(1.0);
                    matrix_release = !sel_reset;
                    @(posedge sel_clk);
                    #(1.0);
                    matrix_release = 1'b0;
                    repeat (2) @(posedge sel_clk);
                end
            end
        end
    end

    task automatic wait_dp(input int cycles);
        repeat (cycles) @(posedge dp_clk);
    endtask

    task automatic wait_for_takes(input int target, input string label);
        int guard;
        guard = 0;
        while (takes < target && guard < 200_000) begin
            @(posedge sel_clk);
            guard++;
        end
        check(takes >= target, $sformatf("%s: %0d takes, wanted %0d", label, takes, target));
    endtask

    // cases

    task automatic random_run();
        int errors_before, dropped_before;
        errors_before = failed;
        dropped_before = dropped;
        wait_for_takes(takes + RANDOM_PROBLEMS, "random offers");
        check(failed == errors_before && dropped == dropped_before,
              $sformatf("random offers: every take carries its own floor, %0d dropped", dropped - dropped_before));
    endtask

    // Both halves finish on consecutive dp_clk cycles while the selector waits.
    task automatic back_to_back();
        int errors_before, takes_before;
        errors_before = failed;
        engine_hold = 1'b1;
        wait (expected.size() == 0 && half_free == 2'b11);
        selector_hold = 1'b1;
        wait_dp(2);
        takes_before = takes;
        fork
            finish_half(1'b0);
            begin
                @(posedge dp_clk);
                #(2.0);
                finish_half(1'b1);
            end
        join
        wait_dp(20);
        selector_hold = 1'b0;
        wait_for_takes(takes_before + 2, "back to back");
        check(failed == errors_before, "halves finished back to back keep their floors");
        engine_hold = 1'b0;
    endtask

    // A reset while a problem is offered and not yet taken. kind 0 is the
    // lane reset (both domains), 1 dp alone, 2 sel alone.
    task automatic reset_while_offered(input int kind);
        int errors_before, takes_before;
        string label;
        label = kind == 0 ? "lane reset" : kind == 1 ? "dp reset" : "sel reset";
        errors_before = failed;
        selector_hold = 1'b1;
        wait (problem_valid === 1'b1);
        @(posedge sel_clk);
        #(3_333.0);
        foreach (expected[i])
            expected[i].droppable = 1'b1;
        if (kind != 2) dp_reset = 1'b1;
        if (kind != 1) sel_reset = 1'b1;
        #(200_000.0);
        @(posedge dp_clk);
        #(1.0);
        dp_reset = 1'b0;
        @(posedge sel_clk);
        #(1.0);
        sel_reset = 1'b0;
        check(problem_valid === 1'b0, $sformatf("%s: the offer is withdrawn", label));
        selector_hold = 1'b0;
        takes_before = takes;
        wait_for_takes(takes_before + 20, $sformatf("after a %s", label));
        check(failed == errors_before, $sformatf("%s while offered: later takes carry their own floors", label));
    endtask

    initial begin
        #(100_000.0);
        @(posedge dp_clk);
        #(1.0);
        dp_reset = 1'b0;
        @(posedge sel_clk);
        #(1.0);
        sel_reset = 1'b0;

        random_run();
        back_to_back();
        reset_while_offered(0);
        reset_while_offered(1);
        reset_while_offered(2);
        random_run();

        check(takes > RANDOM_PROBLEMS, $sformatf("%0d takes in all, %0d problems dropped at resets", takes, dropped));
        $display("floor_offer: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(2_000_000_000.0);
        failed++;
        $display("FAIL: time-out");
        $display("floor_offer: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
