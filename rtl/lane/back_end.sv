// Selector and solver shared by the two lanes of one carrier. The selector
// takes the lanes' problems in turn from their matrix stores, and the owner of
// the problem in hand keeps the matrix read port until the next take. Groups
// carry their problem number, so the solver follows it to the right channel
// store and each weight word and decision record goes out as coming from the
// lane that owns its problem.
module back_end
    import mimo_pkg::*;
#(
    parameter int PAIR = 0
) (
    input  logic         dp_clk,
    input  logic         dp_reset,
    input  logic         sel_clk,
    input  logic         sel_reset,

    // matrix stores of the two lanes (sel_clk)
    input  logic [1:0]   problem_valid,
    output logic [1:0]   problem_ready,
    input  logic [1:0]   problem_half,
    input  logic [5:0]   problem_count [2],
    input  logic [4:0]   problem_id [2],
    input  logic [15:0]  problem_floor [2],
    output logic [1:0]   matrix_rd_en,
    output logic         matrix_rd_half,
    output logic [10:0]  matrix_rd_addr,
    input  logic [35:0]  matrix_rd_data [2],
    output logic [1:0]   matrix_release,

    // channel stores of the two lanes (dp_clk)
    output logic [1:0]   chan_rd_en,
    output logic         chan_rd_half,
    output logic [8:0]   chan_rd_addr,
    input  logic [135:0] chan_rd_data [2],
    output logic [1:0]   chan_release,

    // settings of the two lanes
    output logic [4:0]   noise_problem,
    input  logic [31:0]  noise_value [2],
    input  logic [PROBLEMS_PER_LANE-1:0] problem_tags [2],

    // weights and decisions, one stream per lane (dp_clk)
    output logic [1:0]   weight_valid,
    input  logic [1:0]   weight_ready,
    output logic [1:0]   weight_tag,
    output logic [4:0]   weight_problem,
    output logic [2:0]   weight_layer,
    output logic [4:0]   weight_port,
    output logic [31:0]  weight_data,

    output logic [1:0]   decision_valid,
    input  logic [1:0]   decision_ready,
    output logic [1:0]   decision_tag,
    output logic [31:0]  decision_data,
    output logic         decision_last
);
    localparam logic [4:0] BASE = 5'(2 * PAIR * PROBLEMS_PER_LANE);

    // lane within the pair and place within the lane
    function automatic logic side(input logic [4:0] problem);
        return problem >= BASE + 5'(PROBLEMS_PER_LANE);
    endfunction

    function automatic logic tag_of(input logic [PROBLEMS_PER_LANE-1:0] tags,
                                    input logic [4:0] problem);
        logic [4:0] offset;
        offset = problem - BASE;
        if (offset >= 5'(PROBLEMS_PER_LANE))
            offset = offset - 5'(PROBLEMS_PER_LANE);
        return offset < 5'(PROBLEMS_PER_LANE) ? tags[3'(offset)] : 1'b0;
    endfunction

    // problem arbitration (sel_clk)
    logic        selector_valid, selector_ready, selector_half;
    logic [5:0]  selector_count;
    logic [4:0]  selector_id;
    logic [15:0] selector_floor;
    logic        selector_rd_en;
    logic [35:0] selector_rd_data;
    logic        selector_release;
    logic        grant, owner, served_last;
    logic        pick;

    assign grant = &problem_valid ? !served_last : problem_valid[1];
    assign pick  = selector_ready ? grant : owner;

    assign selector_valid = problem_valid[pick];
    assign selector_half  = problem_half[pick];
    assign selector_count = problem_count[pick];
    assign selector_id    = problem_id[pick];
    assign selector_floor = problem_floor[pick];

    always_comb begin
        problem_ready        = '0;
        problem_ready[grant] = selector_ready;
    end

    always_ff @(posedge sel_clk or posedge sel_reset) begin
        if (sel_reset) begin
            owner       <= 1'b0;
            served_last <= 1'b1;
        end else if (selector_valid && selector_ready) begin
            owner       <= grant;
            served_last <= grant;
        end
    end

    // The release pulse comes at least two cycles before the selector is
    // idle again, so the owner is still the lane whose half it frees.
    always_comb begin
        matrix_rd_en          = '0;
        matrix_rd_en[owner]   = selector_rd_en;
        matrix_release        = '0;
        matrix_release[owner] = selector_release;
    end

    assign selector_rd_data = matrix_rd_data[owner];

    logic        group_valid, group_ready, group_last;
    logic [35:0] group_data;

    greedy_selector selector (
        .clk(sel_clk), .reset(sel_reset),
        .problem_valid(selector_valid), .problem_ready(selector_ready),
        .problem_half(selector_half), .problem_count(selector_count),
        .problem_id(selector_id), .problem_floor(selector_floor),
        .matrix_rd_en(selector_rd_en), .matrix_rd_half, .matrix_rd_addr,
        .matrix_rd_data(selector_rd_data), .matrix_release(selector_release),
        .group_valid, .group_ready, .group_data, .group_last
    );

    logic        solver_group_valid, solver_group_ready, solver_group_last;
    logic [35:0] solver_group_data;

    dc_fifo #(.WIDTH(37), .DEPTH_LOG2(6)) group_fifo (
        .wr_clk(sel_clk), .wr_reset(sel_reset),
        .wr_valid(group_valid), .wr_ready(group_ready), .wr_data({group_last, group_data}),
        .rd_clk(dp_clk), .rd_reset(dp_reset),
        .rd_valid(solver_group_valid), .rd_ready(solver_group_ready),
        .rd_data({solver_group_last, solver_group_data})
    );

    // group owner and noise (dp_clk)
    // The noise follows the group's problem, read from word 0 while it waits
    // at the head of the FIFO and held for the rest of the problem.
    logic        group_first;
    logic        solver_side;
    logic [31:0] noise_held;
    logic [31:0] solver_noise;

    assign noise_problem = solver_group_data[4:0];
    assign solver_noise  = group_first ? noise_value[side(noise_problem)] : noise_held;

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            group_first <= 1'b1;
            solver_side <= 1'b0;
            noise_held  <= '0;
        end else if (solver_group_valid && solver_group_ready) begin
            if (group_first) begin
                solver_side <= side(noise_problem);
                noise_held  <= noise_value[side(noise_problem)];
            end
            group_first <= solver_group_last;
        end
    end

    // channel reads of the group's lane
    logic         solver_rd_en;
    logic         solver_release;

    always_comb begin
        chan_rd_en               = '0;
        chan_rd_en[solver_side]  = solver_rd_en;
        chan_release             = '0;
        chan_release[solver_side] = solver_release;
    end

    logic        solver_weight_valid, solver_weight_ready;
    logic        solver_decision_valid, solver_decision_ready;
    logic        decision_first, decision_side_held;
    logic        decision_side;

    zf_solver solver (
        .clk(dp_clk), .reset(dp_reset),
        .group_valid(solver_group_valid), .group_ready(solver_group_ready),
        .group_data(solver_group_data), .group_last(solver_group_last),
        .noise(solver_noise),
        .chan_rd_en(solver_rd_en), .chan_rd_half, .chan_rd_address(chan_rd_addr),
        .chan_rd_data(chan_rd_data[solver_side]), .chan_release(solver_release),
        .weight_valid(solver_weight_valid), .weight_ready(solver_weight_ready),
        .weight_problem, .weight_layer, .weight_port, .weight_data,
        .decision_valid(solver_decision_valid), .decision_ready(solver_decision_ready),
        .decision_data, .decision_last
    );

    // weights to the owning lane
    always_comb begin
        weight_valid                       = '0;
        weight_valid[side(weight_problem)] = solver_weight_valid;
    end

    assign solver_weight_ready = weight_ready[side(weight_problem)];
    assign weight_tag = {tag_of(problem_tags[1], weight_problem), tag_of(problem_tags[0], weight_problem)};

    // decision records to the owning lane, held to the record's last word
    logic decision_tag_held;
    logic decision_tag_first;

    assign decision_side      = decision_first ? side(decision_data[12:8]) : decision_side_held;
    assign decision_tag_first = tag_of(problem_tags[side(decision_data[12:8])], decision_data[12:8]);

    always_comb begin
        decision_valid                = '0;
        decision_valid[decision_side] = solver_decision_valid;
    end

    assign solver_decision_ready = decision_ready[decision_side];
    assign decision_tag = {2{decision_first ? decision_tag_first : decision_tag_held}};

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            decision_first     <= 1'b1;
            decision_side_held <= 1'b0;
            decision_tag_held  <= 1'b0;
        end else if (solver_decision_valid && solver_decision_ready) begin
            if (decision_first) begin
                decision_side_held <= side(decision_data[12:8]);
                decision_tag_held  <= decision_tag_first;
            end
            decision_first <= decision_last;
        end
    end
endmodule
