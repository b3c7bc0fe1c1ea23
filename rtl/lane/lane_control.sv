// Slot-level control of the four lanes. A closed slot is accepted when every
// lane can start one, a link weight buffer is free and the settings snapshot
// has come back from the register bridge; a pending codebook commit is
// copied into the lane codebooks before the lanes start. The module then
// merges the lanes' weight words into the framers' buffers and their
// decision records into one stream, and reports the slot done once all 28
// problems have been written.
module lane_control
    import mimo_pkg::*;
#(
    parameter int RESET_GUARD_CYCLES = 20_000
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         rx_in_reset,

    // closed slots from the receive side
    input  logic         closed_valid,
    output logic         closed_ready,
    input  logic         closed_buffer,
    input  logic [15:0]  closed_target,

    // settings snapshot from the register bridge
    output logic         snapshot_request,
    input  logic         snapshot_valid,
    output logic         snapshot_ready,
    input  logic [80:0]  snapshot_data,

    // codebook staging copy
    output logic         codebook_rd_en,
    output logic [10:0]  codebook_rd_addr,
    input  logic [31:0]  codebook_rd_data,
    output logic         codebook_copy_done,
    output logic         codebook_wr_en,
    output logic [10:0]  codebook_wr_addr,
    output logic [31:0]  codebook_wr_data,

    // lanes
    input  logic [3:0]   lane_slot_ready,
    output logic         lane_slot_start,
    output logic         lane_slot_buffer,
    output logic         lane_slot_tag,
    output logic [15:0]  lane_slot_floor,
    output logic [31:0]  lane_slot_noise0,
    output logic [31:0]  lane_slot_noise1,
    input  logic [3:0]   lane_rebuild_done,

    input  logic [3:0]   lane_weight_valid,
    output logic [3:0]   lane_weight_ready,
    input  logic [3:0]   lane_weight_tag,
    input  logic [4:0]   lane_weight_problem [4],
    input  logic [2:0]   lane_weight_layer [4],
    input  logic [4:0]   lane_weight_port [4],
    input  logic [31:0]  lane_weight_data [4],

    input  logic [3:0]   lane_decision_valid,
    output logic [3:0]   lane_decision_ready,
    input  logic [3:0]   lane_decision_tag,
    input  logic [31:0]  lane_decision_data [4],
    input  logic [3:0]   lane_decision_last,

    // framer weight buffers
    output logic         weight_wr_en,
    output logic         weight_wr_link,
    output logic         weight_wr_buffer,
    output logic [11:0]  weight_wr_addr,
    output logic [31:0]  weight_wr_data,

    // link sequencer
    output logic         done_valid,
    input  logic         done_ready,
    output logic [15:0]  done_target,
    output logic         done_buffer,
    input  logic         return_valid,
    input  logic         return_id,

    // candidate buffers back to the receive side
    output logic         free_valid,
    input  logic         free_ready,
    output logic         free_id,

    // decisions, bit 32 marks a record's first word
    output logic         decision_valid,
    input  logic         decision_ready,
    output logic [32:0]  decision_data,

    output logic         slot_accepted
);
    localparam int WEIGHTS_PER_SLOT = PROBLEMS * LAYERS * PORTS;

    typedef enum logic [2:0] {
        IDLE,
        SNAPSHOT_WAIT,
        COPY,
        COPY_FINISH,
        START
    } accept_state_t;

    accept_state_t state;

    // slots in flight, indexed by the framer buffer they write
    logic [1:0]  buffer_free;
    logic [1:0]  slot_active;
    logic [15:0] slot_target [2];
    logic        slot_cand_buffer [2];
    logic [3:0]  slot_rebuilt [2];
    logic [1:0]  slot_cand_released;
    logic [4:0]  slot_records [2];
    logic [12:0] slot_weights [2];
    logic [1:0]  slot_reported;

    logic [14:0] guard_count;
    logic        guard_done;
    logic        guard_done_last;
    logic        tag;
    logic        free_tag;
    logic [11:0] copy_index;
    logic        copy_read_valid;
    logic [10:0] copy_read_addr;

    logic [79:0] snapshot_held;

    // reset guard
    // After a lane reset the links may still be sending from either buffer,
    // so neither is written until every frame queued before the reset has
    // gone out.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            guard_count <= '0;
            guard_done  <= 1'b0;
        end else if (!guard_done) begin
            guard_count <= guard_count + 1'b1;
            guard_done  <= guard_count == 15'(RESET_GUARD_CYCLES - 1);
        end
    end

    assign free_tag = buffer_free[0] ? 1'b0 : 1'b1;

    // slot acceptance
    assign snapshot_ready = state == SNAPSHOT_WAIT;
    // The close word can be withdrawn between IDLE and START by a receive
    // reset that empties its crossing, so START checks it again. START has
    // a flag of its own, because closed_ready enables the crossing's
    // registers in lane_array.
    logic in_start;
    logic starting;

    assign starting     = in_start && closed_valid;
    assign closed_ready = starting;
    assign codebook_rd_en = state == COPY;
    assign codebook_rd_addr = copy_index[10:0];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= IDLE;
            tag                <= 1'b0;
            snapshot_request   <= 1'b0;
            snapshot_held      <= '0;
            copy_index         <= '0;
            copy_read_valid    <= 1'b0;
            copy_read_addr     <= '0;
            codebook_copy_done <= 1'b0;
            lane_slot_start    <= 1'b0;
            lane_slot_buffer   <= 1'b0;
            lane_slot_tag      <= 1'b0;
            lane_slot_floor    <= '0;
            lane_slot_noise0   <= '0;
            lane_slot_noise1   <= '0;
            slot_accepted      <= 1'b0;
            in_start           <= 1'b0;
        end else begin
            in_start           <= state == SNAPSHOT_WAIT && snapshot_valid && !snapshot_data[80]
                               || state == COPY_FINISH;
            snapshot_request   <= 1'b0;
            codebook_copy_done <= 1'b0;
            lane_slot_start    <= 1'b0;
            slot_accepted      <= 1'b0;
            copy_read_valid    <= state == COPY;
            copy_read_addr     <= copy_index[10:0];

            case (state)
                IDLE: begin
                    if (closed_valid && guard_done && &lane_slot_ready
                            && |buffer_free && !slot_active[free_tag]) begin
                        tag              <= free_tag;
                        snapshot_request <= 1'b1;
                        state            <= SNAPSHOT_WAIT;
                    end
                end

                SNAPSHOT_WAIT: begin
                    if (snapshot_valid) begin
                        snapshot_held <= snapshot_data[79:0];
                        copy_index    <= '0;
                        state         <= snapshot_data[80] ? COPY : START;
                    end
                end

                COPY: begin
                    copy_index <= copy_index + 1'b1;
                    if (copy_index == 12'd2047)
                        state <= COPY_FINISH;
                end

                COPY_FINISH: begin
                    codebook_copy_done <= 1'b1;
                    state              <= START;
                end

                START: begin
                    lane_slot_start  <= closed_valid;
                    lane_slot_buffer <= closed_buffer;
                    lane_slot_tag    <= tag;
                    lane_slot_floor  <= snapshot_held[15:0];
                    lane_slot_noise0 <= snapshot_held[47:16];
                    lane_slot_noise1 <= snapshot_held[79:48];
                    slot_accepted    <= closed_valid;
                    state            <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        codebook_wr_en   <= copy_read_valid;
        codebook_wr_addr <= copy_read_addr;
        codebook_wr_data <= codebook_rd_data;
    end

    // weight merge
    // Each lane's words enter a two-entry slice whose ready is a flip-flop,
    // and the round robin picks among the slices. The lanes are placed in
    // strips across the die, so a ready formed from the other lanes' valids
    // in the same cycle cannot close at dp_clk.
    typedef struct packed {
        logic        tag;
        logic [4:0]  problem;
        logic [2:0]  layer;
        logic [4:0]  port;
        logic [31:0] data;
    } weight_word_t;

    weight_word_t weight_head [4];
    weight_word_t weight_spare [4];
    logic [3:0]   weight_head_valid;
    logic [3:0]   weight_spare_valid;
    logic [3:0]   weight_take;

    for (genvar lane = 0; lane < 4; lane++) begin : weight_slices
        weight_word_t incoming;
        logic         accept;

        assign incoming = {lane_weight_tag[lane], lane_weight_problem[lane], lane_weight_layer[lane],
                           lane_weight_port[lane], lane_weight_data[lane]};
        assign accept   = lane_weight_valid[lane] && lane_weight_ready[lane];

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                weight_head_valid[lane]  <= 1'b0;
                weight_spare_valid[lane] <= 1'b0;
                lane_weight_ready[lane]  <= 1'b0;
            end else if (weight_take[lane] || !weight_head_valid[lane]) begin
                weight_head_valid[lane]  <= weight_spare_valid[lane] || accept;
                weight_spare_valid[lane] <= 1'b0;
                lane_weight_ready[lane]  <= 1'b1;
            end else if (accept) begin
                weight_spare_valid[lane] <= 1'b1;
                lane_weight_ready[lane]  <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (weight_take[lane] || !weight_head_valid[lane])
                weight_head[lane] <= weight_spare_valid[lane] ? weight_spare[lane] : incoming;
            if (lane_weight_ready[lane])
                weight_spare[lane] <= incoming;
        end
    end

    logic [1:0]   weight_turn;
    logic [1:0]   weight_pick;
    logic         weight_any;
    weight_word_t weight_picked;

    always_comb begin
        weight_pick = weight_turn;
        weight_any  = 1'b0;
        for (int offset = 3; offset >= 0; offset--) begin
            if (weight_head_valid[2'(weight_turn + 2'(offset))]) begin
                weight_pick = 2'(weight_turn + 2'(offset));
                weight_any  = 1'b1;
            end
        end
    end

    always_comb begin
        weight_take = '0;
        if (weight_any)
            weight_take[weight_pick] = 1'b1;
    end

    assign weight_picked = weight_head[weight_pick];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            weight_turn  <= '0;
            weight_wr_en <= 1'b0;
        end else begin
            weight_wr_en <= weight_any;
            if (weight_any)
                weight_turn <= weight_pick + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        weight_wr_link   <= weight_picked.port[4];
        weight_wr_buffer <= weight_picked.tag;
        weight_wr_addr   <= {weight_picked.problem, weight_picked.layer, weight_picked.port[3:0]};
        weight_wr_data   <= weight_picked.data;
    end

    // decision merge
    // A record is passed whole from one lane before the next lane is served.
    logic [1:0] decision_lane;
    logic       decision_locked;
    logic       decision_first;
    logic       decision_take;
    logic [31:0] decision_word;

    assign decision_word  = lane_decision_data[decision_lane];
    assign decision_take  = decision_locked && lane_decision_valid[decision_lane] && decision_ready;
    assign decision_valid = decision_locked && lane_decision_valid[decision_lane];
    assign decision_data  = decision_first
                          ? {1'b1, slot_target[lane_decision_tag[decision_lane]], decision_word[15:0]}
                          : {1'b0, decision_word};

    always_comb begin
        lane_decision_ready = '0;
        if (decision_locked)
            lane_decision_ready[decision_lane] = decision_ready;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            decision_lane   <= '0;
            decision_locked <= 1'b0;
            decision_first  <= 1'b1;
        end else if (!decision_locked) begin
            if (lane_decision_valid[decision_lane]) begin
                decision_locked <= 1'b1;
                decision_first  <= 1'b1;
            end else begin
                decision_lane <= decision_lane + 1'b1;
            end
        end else if (decision_take) begin
            decision_first <= 1'b0;
            if (lane_decision_last[decision_lane]) begin
                decision_locked <= 1'b0;
                decision_lane   <= decision_lane + 1'b1;
            end
        end
    end

    // slot bookkeeping
    logic [1:0] record_done;
    logic [1:0] weight_done;
    logic       free_busy;
    logic [1:0] announce;
    logic       rx_in_reset_last;
    logic [1:0] held;
    logic       report_busy;
    logic       report_tag;

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            record_done[t] = decision_take && lane_decision_last[decision_lane]
                           && lane_decision_tag[decision_lane] == 1'(t);
            weight_done[t] = weight_wr_en && weight_wr_buffer == 1'(t);
        end
    end

    assign free_valid  = free_busy;

    // A buffer whose close is waiting at the crossing is not announced.
    logic [1:0] offered;

    always_comb begin
        offered = '0;
        if (closed_valid)
            offered[closed_buffer] = 1'b1;
    end

    always_comb begin
        held = '0;
        for (int t = 0; t < 2; t++)
            if (slot_active[t] && !slot_cand_released[t])
                held[slot_cand_buffer[t]] = 1'b1;
    end
    assign done_valid  = report_busy;
    assign done_buffer = report_tag;
    assign done_target = slot_target[report_tag];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            buffer_free        <= '0;
            guard_done_last    <= 1'b0;
            slot_active        <= '0;
            slot_cand_released <= '0;
            slot_reported      <= '0;
            free_busy          <= 1'b0;
            free_id            <= 1'b0;
            announce           <= '0;
            rx_in_reset_last   <= 1'b0;
            report_busy        <= 1'b0;
            report_tag         <= 1'b0;
            for (int t = 0; t < 2; t++) begin
                slot_target[t]      <= '0;
                slot_cand_buffer[t] <= 1'b0;
                slot_rebuilt[t]     <= '0;
                slot_records[t]     <= '0;
                slot_weights[t]     <= '0;
            end
        end else begin
            guard_done_last <= guard_done;
            if (guard_done && !guard_done_last)
                buffer_free <= 2'b11;

            if (starting) begin
                slot_active[tag]      <= 1'b1;
                buffer_free[tag]      <= 1'b0;
                slot_target[tag]      <= closed_target;
                slot_cand_buffer[tag] <= closed_buffer;
                slot_rebuilt[tag]     <= '0;
                slot_cand_released[tag] <= 1'b0;
                slot_records[tag]     <= '0;
                slot_weights[tag]     <= '0;
                slot_reported[tag]    <= 1'b0;
            end

            // The lanes finish rebuilding one slot before they start the
            // next, so a rebuild pulse always belongs to the oldest slot
            // that has not yet been fully rebuilt.
            for (int t = 0; t < 2; t++) begin
                if (record_done[t])
                    slot_records[t] <= slot_records[t] + 1'b1;
                if (weight_done[t])
                    slot_weights[t] <= slot_weights[t] + 1'b1;
            end

            if (|lane_rebuild_done)
                slot_rebuilt[lane_slot_tag] <= slot_rebuilt[lane_slot_tag] | lane_rebuild_done;

            // candidate buffer release
            // After an rx reset the receive side does not know which buffers
            // the lanes hold, so every buffer not held here is announced free
            // once when the reset ends. A lane reset needs no announcement,
            // because the receive side frees the lanes' buffers when it sees
            // the reset begin.
            rx_in_reset_last <= rx_in_reset;
            if (rx_in_reset && !rx_in_reset_last)
                announce <= '0;
            else if (rx_in_reset_last && !rx_in_reset)
                announce <= ~held & ~offered;

            if (free_busy && free_ready)
                free_busy <= 1'b0;
            if (!free_busy && |announce) begin
                free_busy <= 1'b1;
                free_id   <= announce[0] ? 1'b0 : 1'b1;
                announce[announce[0] ? 0 : 1] <= 1'b0;
            end else if (!free_busy) begin
                for (int t = 0; t < 2; t++) begin
                    if (slot_active[t] && slot_rebuilt[t] == 4'hF && !slot_cand_released[t]) begin
                        free_busy             <= 1'b1;
                        free_id               <= slot_cand_buffer[t];
                        slot_cand_released[t] <= 1'b1;
                    end
                end
            end

            // slot done to the sequencer
            if (report_busy && done_ready) begin
                report_busy               <= 1'b0;
                slot_active[report_tag]   <= 1'b0;
            end
            if (!report_busy) begin
                for (int t = 0; t < 2; t++) begin
                    if (slot_active[t] && !slot_reported[t] && slot_cand_released[t]
                            && slot_records[t] == 5'(PROBLEMS)
                            && slot_weights[t] == 13'(WEIGHTS_PER_SLOT)) begin
                        report_busy      <= 1'b1;
                        report_tag       <= 1'(t);
                        slot_reported[t] <= 1'b1;
                    end
                end
            end

            if (return_valid && guard_done)
                buffer_free[return_id] <= 1'b1;
        end
    end
endmodule
