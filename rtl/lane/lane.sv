// One lane: candidate store, channel rebuild, channel store, correlation
// engine, matrix store and zero-forcing solver. The greedy selector is shared
// with the lane of the same subbands on the other carrier (shared_selector):
// it reads this lane's matrix store and returns the lane's groups on their
// own stream. A slot start issues the lane's seven problems to the rebuild in
// order; each problem's settings (link buffer tag, growth floor, noise) are
// kept in a table indexed by its place in the slot, which later stages read
// while the problem is in flight. A problem is issued seven places after the
// last one that used its table entry, and the channel halves keep at most
// three problems in flight, so an entry is never rewritten while it is read.
module lane
    import mimo_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        dp_clk,
    input  logic        dp_reset,
    input  logic        sel_clk,
    input  logic        sel_reset,

    // candidate store writes (rx_clk)
    input  logic        cand_wr_valid,
    input  logic        cand_wr_buffer,
    input  logic [5:0]  cand_wr_index,
    input  logic        cand_wr_info,
    input  logic [2:0]  cand_wr_subband,
    input  logic [2:0]  cand_wr_coef,
    input  logic [47:0] cand_wr_data,
    input  logic        cand_clear_valid,
    input  logic        cand_clear_buffer,

    // codebook copy (dp_clk)
    input  logic        codebook_wr_en,
    input  logic [10:0] codebook_wr_addr,
    input  logic [31:0] codebook_wr_data,

    // slot start (dp_clk)
    output logic        slot_ready,
    input  logic        slot_start,
    input  logic        slot_buffer,
    input  logic        slot_tag,
    input  logic [15:0] slot_floor,
    input  logic [31:0] slot_noise,
    output logic        rebuild_done,

    // problems to the shared selector and its groups back (sel_clk)
    output logic         problem_valid,
    input  logic         problem_ready,
    output logic         problem_half,
    output logic [5:0]   problem_count,
    output logic [4:0]   problem_id,
    output logic [15:0]  problem_floor,
    input  logic         matrix_rd_en,
    input  logic         matrix_rd_half,
    input  logic [10:0]  matrix_rd_addr,
    output logic [35:0]  matrix_rd_data,
    input  logic         matrix_release,
    input  logic         group_valid,
    output logic         group_room,
    input  logic [35:0]  group_data,
    input  logic         group_last,

    // weights and decisions (dp_clk)
    output logic        weight_valid,
    input  logic        weight_ready,
    output logic        weight_tag,
    output logic [4:0]  weight_problem,
    output logic [2:0]  weight_layer,
    output logic [4:0]  weight_port,
    output logic [31:0] weight_data,

    output logic        decision_valid,
    input  logic        decision_ready,
    output logic        decision_tag,
    output logic [31:0] decision_data,
    output logic        decision_last
);
    localparam logic [4:0] BASE = 5'(LANE * PROBLEMS_PER_LANE);

    function automatic logic [2:0] place(input logic [4:0] problem);
        return 3'(problem - BASE);
    endfunction

    // per-problem settings
    logic        setting_tag   [PROBLEMS_PER_LANE];
    logic [15:0] setting_floor [PROBLEMS_PER_LANE];
    logic [31:0] setting_noise [PROBLEMS_PER_LANE];

    // problem issue
    logic       issuing;
    logic [2:0] issue_place;
    logic       issue_buffer;
    logic [2:0] rebuilt;
    logic       start_ready;
    logic       rebuild_problem_done;
    logic       rebuild_busy;

    // slot_ready is a register, so lane control's start meets a flip-flop. It
    // rises a cycle after the lane has become free and falls as the lane
    // takes a slot. Nothing but a taken slot makes the lane busy, so a ready
    // lane stays ready until then.
    logic slot_taken;

    assign slot_taken = slot_start && slot_ready;

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset)
            slot_ready <= 1'b0;
        else
            slot_ready <= !issuing && rebuilt == 3'd0 && !rebuild_busy && !slot_taken;
    end

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            issuing      <= 1'b0;
            issue_place  <= '0;
            issue_buffer <= 1'b0;
            rebuilt      <= '0;
            rebuild_done <= 1'b0;
        end else begin
            rebuild_done <= 1'b0;

            if (slot_taken) begin
                issuing      <= 1'b1;
                issue_place  <= '0;
                issue_buffer <= slot_buffer;
            end else if (issuing && start_ready) begin
                issue_place <= issue_place + 1'b1;
                if (issue_place == 3'(PROBLEMS_PER_LANE - 1))
                    issuing <= 1'b0;
            end

            // count the slot's rebuilds; the last one frees the candidate buffer
            if (rebuild_problem_done) begin
                if (rebuilt == 3'(PROBLEMS_PER_LANE - 1)) begin
                    rebuilt      <= '0;
                    rebuild_done <= 1'b1;
                end else begin
                    rebuilt <= rebuilt + 1'b1;
                end
            end
        end
    end

    logic        current_tag;
    logic [15:0] current_floor;
    logic [31:0] current_noise;

    always_ff @(posedge dp_clk) begin
        if (slot_taken) begin
            current_tag   <= slot_tag;
            current_floor <= slot_floor;
            current_noise <= slot_noise;
        end
        if (issuing && start_ready) begin
            setting_tag[issue_place]   <= current_tag;
            setting_floor[issue_place] <= current_floor;
            setting_noise[issue_place] <= current_noise;
        end
    end

    // candidate store
    logic             cand_rd_en, cand_rd_buffer;
    logic [10:0]      cand_rd_addr;
    logic [63:0]      cand_rd_data;
    logic [1:0][47:0] cand_valid;

    candidate_store candidates (
        .rx_clk, .rx_reset,
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_index, .cand_wr_info, .cand_wr_subband,
        .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .dp_clk,
        .rd_en(cand_rd_en), .rd_buffer(cand_rd_buffer), .rd_addr(cand_rd_addr),
        .rd_data(cand_rd_data), .valid(cand_valid)
    );

    // channel rebuild
    logic         fill_ready, fill_half, fill_done;
    logic [3:0]   chan_wr_en;
    logic         chan_wr_half;
    logic [8:0]   chan_wr_addr;
    logic [135:0] chan_wr_data;
    logic [26:0]  chan_wr_info;
    logic [5:0]   fill_count;
    logic [4:0]   fill_problem;

    channel_rebuild rebuild (
        .clk(dp_clk), .reset(dp_reset),
        .start_valid(issuing), .start_ready, .start_buffer(issue_buffer),
        .start_subband(issue_place), .start_problem(BASE + 5'(issue_place)),
        .done(rebuild_problem_done), .busy(rebuild_busy),
        .cand_rd_en, .cand_rd_buffer, .cand_rd_addr, .cand_rd_data, .cand_valid,
        .codebook_wr_en, .codebook_wr_addr, .codebook_wr_data,
        .chan_fill_ready(fill_ready), .chan_fill_half(fill_half),
        .chan_wr_en, .chan_wr_half, .chan_wr_addr, .chan_wr_data, .chan_wr_info,
        .chan_fill_done(fill_done), .chan_fill_count(fill_count), .chan_fill_problem(fill_problem)
    );

    // channel store
    logic         read_valid, read_half, read_take;
    logic [5:0]   read_count;
    logic [4:0]   read_problem;
    logic         corr_rd_en, corr_rd_half;
    logic [8:0]   corr_rd_addr;
    logic [135:0] corr_rd_data;
    logic [3:0]   corr_rd_info;
    logic         solver_rd_en, solver_rd_half;
    logic [8:0]   solver_rd_addr;
    logic [135:0] solver_rd_data;
    logic         chan_release;
    logic [1:0]   drop;

    channel_store channels (
        .clk(dp_clk), .reset(dp_reset),
        .fill_ready, .fill_half, .wr_en(chan_wr_en), .wr_half(chan_wr_half), .wr_addr(chan_wr_addr),
        .wr_data(chan_wr_data), .wr_info(chan_wr_info), .fill_done, .fill_count, .fill_problem,
        .read_valid, .read_half, .read_count, .read_problem, .read_take,
        .corr_rd_en, .corr_rd_half, .corr_rd_addr, .corr_rd_data, .corr_rd_info,
        .solver_rd_en, .solver_rd_half, .solver_rd_addr, .solver_rd_data, .chan_release,
        .drop
    );

    // correlation engine and matrix store
    logic [1:0]  half_free;
    logic        matrix_wr_en, matrix_wr_half;
    logic [10:0] matrix_wr_addr;
    logic [35:0] matrix_wr_data;
    logic        matrix_done, matrix_done_half;
    logic [5:0]  matrix_done_count;
    logic [4:0]  matrix_done_problem;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        correlation_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    correlation_engine correlation (
        .clk(dp_clk), .reset(dp_reset),
        .chan_valid(read_valid), .chan_half(read_half), .chan_count(read_count),
        .chan_problem(read_problem), .chan_take(read_take),
        .chan_rd_en(corr_rd_en), .chan_rd_half(corr_rd_half), .chan_rd_addr(corr_rd_addr),
        .chan_rd_data(corr_rd_data), .chan_rd_info(corr_rd_info),
        .matrix_free(half_free),
        .matrix_wr_en, .matrix_wr_half, .matrix_wr_addr, .matrix_wr_data,
        .matrix_done, .matrix_done_half, .matrix_done_count, .matrix_done_problem,
        .busy(correlation_busy)
    );


    matrix_store matrices (
        .dp_clk, .dp_reset, .sel_clk, .sel_reset,
        .half_free, .wr_en(matrix_wr_en), .wr_half(matrix_wr_half), .wr_addr(matrix_wr_addr),
        .wr_data(matrix_wr_data), .done(matrix_done), .done_half(matrix_done_half),
        .done_count(matrix_done_count), .done_problem(matrix_done_problem),
        .done_floor(setting_floor[place(matrix_done_problem)]), .drop,
        .problem_valid, .problem_ready, .problem_half, .problem_count, .problem_id, .problem_floor,
        .matrix_rd_en, .matrix_rd_half, .matrix_rd_addr, .matrix_rd_data, .matrix_release
    );

    // group stream input register
    // Words come without a handshake, and the selector sees group_room
    // through its own register, so a word can reach the FIFO three cycles
    // after the room it was sent on. The room therefore needs five free words.
    localparam int GROUP_SLACK = 5;

    logic        group_in_valid, group_in_last;
    logic [35:0] group_in_data;

    always_ff @(posedge sel_clk or posedge sel_reset) begin
        if (sel_reset)
            group_in_valid <= 1'b0;
        else
            group_in_valid <= group_valid;
    end

    always_ff @(posedge sel_clk) begin
        group_in_data <= group_data;
        group_in_last <= group_last;
    end

    logic        solver_group_valid, solver_group_ready, solver_group_last;
    logic [35:0] solver_group_data;

    logic        head_valid, head_taken;
    logic [35:0] head_data;
    logic        head_last;

    dc_fifo #(.WIDTH(37), .DEPTH_LOG2(6), .WRITE_SLACK(GROUP_SLACK)) group_fifo (
        .wr_clk(sel_clk), .wr_reset(sel_reset), .wr_reset_level(sel_reset),
        .wr_valid(group_in_valid), .wr_ready(group_room), .wr_data({group_in_last, group_in_data}),
        .rd_clk(dp_clk), .rd_reset(dp_reset), .rd_reset_level(dp_reset),
        .rd_valid(head_valid), .rd_ready(head_taken),
        .rd_data({head_last, head_data})
    );

    // zero-forcing solver
    // A register stage between the FIFO and the solver: the FIFO's LUT RAM
    // read, the settings lookup and the solver's first decode do not fit
    // one dp_clk cycle together. The stage refills in the cycle the solver
    // takes its word, so the solver still gets a word every cycle.
    // stage_open (the stage is empty or the solver takes its word) is a flop
    // formed from the solver's group_ready_next, so the FIFO's read enable
    // and the stage's clock enable come from a flop. The stage loads the
    // FIFO head whenever it is open, and a word loaded while the FIFO is
    // empty is never valid.
    logic        stage_open;
    logic        solver_group_valid_next;
    logic        solver_ready_next;
    logic [31:0] stage_noise;

    assign head_taken              = head_valid && stage_open;
    assign solver_group_valid_next = stage_open ? head_valid : solver_group_valid;

    always_ff @(posedge dp_clk) begin
        if (stage_open) begin
            solver_group_data <= head_data;
            solver_group_last <= head_last;
        end
    end

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            solver_group_valid <= 1'b0;
            stage_open         <= 1'b1;
        end else begin
            solver_group_valid <= solver_group_valid_next;
            stage_open         <= !solver_group_valid_next || solver_ready_next;
        end
    end

`ifndef SYNTHESIS
    // checked once a reset has set it, because a bench may clock the lane
    // before its first reset
    /* verilator lint_off SYNCASYNCNET */
    bit stage_reset_seen;

    initial stage_reset_seen = 1'b0;

    always @(posedge dp_clk) begin
        if (dp_reset)
            stage_reset_seen <= 1'b1;
        if (stage_reset_seen && !dp_reset && stage_open != (!solver_group_valid || solver_group_ready))
            $error("stage_open %b beside group valid %b, ready %b", stage_open, solver_group_valid,
                   solver_group_ready);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    // The noise is looked up from the staged word into a register, and the
    // solver takes it in the cycle after the header. A lookup from the
    // FIFO's head would put the FIFO's LUT RAM and the settings' LUT RAM in
    // series in one cycle. Only the lookup of the header word is used.
    always_ff @(posedge dp_clk)
        stage_noise <= setting_noise[place(solver_group_data[4:0])];

    logic        solver_decision_valid, solver_decision_ready, solver_decision_last;
    logic [31:0] solver_decision_data;

    zf_solver solver (
        .clk(dp_clk), .reset(dp_reset),
        .group_valid(solver_group_valid), .group_ready(solver_group_ready), .group_ready_next(solver_ready_next),
        .group_data(solver_group_data), .group_last(solver_group_last),
        .noise(stage_noise),
        .chan_rd_en(solver_rd_en), .chan_rd_half(solver_rd_half),
        .chan_rd_address(solver_rd_addr), .chan_rd_data(solver_rd_data), .chan_release,
        .weight_valid, .weight_ready, .weight_problem, .weight_layer, .weight_port, .weight_data,
        .decision_valid(solver_decision_valid), .decision_ready(solver_decision_ready),
        .decision_data(solver_decision_data), .decision_last(solver_decision_last)
    );

    // link buffer tag of the solver's problem
    // The tag is looked up from the solver's problem register a cycle late.
    // That register takes a group's header at least a cycle before the first
    // decision word is offered and holds until the last weight and decision
    // word have left, so the registered tag is always the problem's own.
    logic solver_tag;

    always_ff @(posedge dp_clk)
        solver_tag <= setting_tag[place(weight_problem)];

    assign weight_tag = solver_tag;

    // decision words leave through an output register with a skid register,
    // so nothing combinational joins the solver and lane control, which sits
    // in the middle of the die
    logic        solver_decision_tag, decision_taken;
    logic        skid_valid, skid_tag, skid_last;
    logic [31:0] skid_data;

    assign solver_decision_tag   = solver_tag;
    assign solver_decision_ready = !skid_valid;
    assign decision_taken        = solver_decision_valid && !skid_valid;

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            decision_valid <= 1'b0;
            skid_valid     <= 1'b0;
        end else if (!decision_valid || decision_ready) begin
            decision_valid <= skid_valid || decision_taken;
            skid_valid     <= 1'b0;
        end else if (decision_taken) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge dp_clk) begin
        if (!decision_valid || decision_ready) begin
            if (skid_valid) begin
                decision_data <= skid_data;
                decision_tag  <= skid_tag;
                decision_last <= skid_last;
            end else begin
                decision_data <= solver_decision_data;
                decision_tag  <= solver_decision_tag;
                decision_last <= solver_decision_last;
            end
        end
        if (decision_taken) begin
            skid_data <= solver_decision_data;
            skid_tag  <= solver_decision_tag;
            skid_last <= solver_decision_last;
        end
    end
endmodule
