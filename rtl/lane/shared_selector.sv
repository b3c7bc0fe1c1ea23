// Greedy selector shared by the two lanes that hold the same subbands of the
// two carriers. It takes the lanes' problems in turn from their matrix stores,
// and the lane whose problem is in hand keeps the matrix read port until the
// next take. Each group goes back on the stream of the lane that owns its
// problem, which the header word names.
module shared_selector
    import mimo_pkg::*;
#(
    parameter SEED_FILE = "rtl/rsqrt_seed.mem"
) (
    input  logic         clk,
    input  logic         reset,

    // matrix stores of the two lanes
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

    // groups, one stream per lane
    output logic [1:0]   group_valid,
    input  logic [1:0]   group_ready,
    output logic [35:0]  group_data,
    output logic         group_last
);
    // the second lane holds carrier 1, problems 14 to 27
    function automatic logic side(input logic [4:0] problem);
        return problem >= 5'(2 * PROBLEMS_PER_LANE);
    endfunction

    // problem arbitration
    logic        selector_valid, selector_ready, selector_half;
    logic [5:0]  selector_count;
    logic [4:0]  selector_id;
    logic [15:0] selector_floor;
    logic        selector_rd_en;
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

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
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

    logic selector_group_valid, selector_group_ready;

    greedy_selector #(.SEED_FILE(SEED_FILE)) selector (
        .clk, .reset,
        .problem_valid(selector_valid), .problem_ready(selector_ready),
        .problem_half(selector_half), .problem_count(selector_count),
        .problem_id(selector_id), .problem_floor(selector_floor),
        .matrix_rd_en(selector_rd_en), .matrix_rd_half, .matrix_rd_addr,
        .matrix_rd_data(matrix_rd_data[owner]), .matrix_release(selector_release),
        .group_valid(selector_group_valid), .group_ready(selector_group_ready),
        .group_data, .group_last
    );

    // group to its lane, held to the group's last word
    logic group_first;
    logic group_side_held;
    logic group_side;

    assign group_side = group_first ? side(group_data[4:0]) : group_side_held;

    always_comb begin
        group_valid             = '0;
        group_valid[group_side] = selector_group_valid;
    end

    assign selector_group_ready = group_ready[group_side];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            group_first     <= 1'b1;
            group_side_held <= 1'b0;
        end else if (selector_group_valid && selector_group_ready) begin
            if (group_first)
                group_side_held <= group_side;
            group_first <= group_last;
        end
    end
endmodule
