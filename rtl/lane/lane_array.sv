// The four lanes, the two selectors they share, their slot control and every
// crossing between the lanes and the receive side, the register bridge and
// the link sequencer. Lane L takes carrier L / 2 and subbands 7 (L mod 2) to
// 7 (L mod 2) + 6, and lanes s and s + 2 share selector s.
module lane_array
    import mimo_pkg::*;
#(
    parameter int RESET_GUARD_CYCLES = 20_000
) (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        tx_clk,
    input  logic        tx_reset,
    input  logic        tx_reset_level,
    input  logic        dp_clk,
    input  logic        dp_reset,
    input  logic        sel_clk,
    input  logic        sel_reset,

    // receive side (rx_clk)
    input  logic        cand_wr_valid,
    input  logic        cand_wr_buffer,
    input  logic        cand_wr_carrier,
    input  logic [5:0]  cand_wr_index,
    input  logic        cand_wr_info,
    input  logic [3:0]  cand_wr_subband,
    input  logic [2:0]  cand_wr_coef,
    input  logic [47:0] cand_wr_data,
    input  logic        cand_clear_valid,
    input  logic        cand_clear_buffer,
    input  logic        slot_close_valid,
    output logic        slot_close_ready,
    input  logic        slot_close_buffer,
    input  logic [15:0] slot_close_target,
    output logic        slot_close_dropped,
    output logic        buffer_free_valid,
    output logic        buffer_free_id,

    // register bridge
    output logic        codebook_rd_en,
    output logic [10:0] codebook_rd_addr,
    input  logic [31:0] codebook_rd_data,
    input  logic [15:0] shadow_floor,
    input  logic [31:0] shadow_noise0,
    input  logic [31:0] shadow_noise1,
    input  logic        codebook_commit,
    output logic        codebook_copy_done,

    // framer weight buffers (dp_clk)
    output logic        weight_wr_en,
    output logic        weight_wr_link,
    output logic        weight_wr_buffer,
    output logic [11:0] weight_wr_addr,
    output logic [31:0] weight_wr_data,

    // link sequencer (tx_clk)
    output logic        slot_done_valid,
    input  logic        slot_done_ready,
    output logic [15:0] slot_done_target,
    output logic        slot_done_buffer,
    input  logic        buffer_return_valid,
    input  logic        buffer_return_id,

    // decisions (tx_clk), bit 32 marks a record's first word
    output logic        decision_valid,
    input  logic        decision_ready,
    output logic [32:0] decision_data,

    // lane reset seen on tx_clk and the slots it lost
    output logic        lanes_in_reset,
    output logic [1:0]  slots_lost,

    output logic        slot_accepted_tx
);
    // accepted slots by link weight buffer tag, dp to tx
    logic       slot_accepted;
    logic       lane_slot_tag;
    logic [1:0] accepted_tx;

    for (genvar t = 0; t < 2; t++) begin : accepted
        pulse_cross accepted_cross (
            .src_clk(dp_clk), .src_reset(dp_reset), .src_pulse(slot_accepted && lane_slot_tag == 1'(t)),
            .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(accepted_tx[t])
        );
    end

    assign slot_accepted_tx = |accepted_tx;

    // Only the close crossing's dropped pulse is used.
    /* verilator lint_off PINCONNECTEMPTY */

    // closed slots, rx to dp
    logic        closed_valid, closed_ready, closed_buffer;
    logic [15:0] closed_target;

    handshake_cross #(.WIDTH(17)) close_cross (
        .src_clk(rx_clk), .src_reset(rx_reset), .src_reset_level(rx_reset),
        .src_valid(slot_close_valid), .src_ready(slot_close_ready),
        .src_data({slot_close_buffer, slot_close_target}),
        .src_dropped(slot_close_dropped),
        .dst_clk(dp_clk), .dst_reset(dp_reset), .dst_reset_level(dp_reset),
        .dst_valid(closed_valid), .dst_ready(closed_ready),
        .dst_data({closed_buffer, closed_target})
    );

    // candidate buffers, dp to rx
    logic free_valid, free_ready, free_id;
    logic free_rx_valid;

    handshake_cross #(.WIDTH(1)) free_cross (
        .src_clk(dp_clk), .src_reset(dp_reset), .src_reset_level(dp_reset),
        .src_valid(free_valid), .src_ready(free_ready), .src_data(free_id), .src_dropped(),
        .dst_clk(rx_clk), .dst_reset(rx_reset), .dst_reset_level(rx_reset),
        .dst_valid(free_rx_valid), .dst_ready(1'b1), .dst_data(buffer_free_id)
    );

    assign buffer_free_valid = free_rx_valid;

    // settings snapshot, requested from dp and captured on tx
    logic        snapshot_request, snapshot_request_tx;
    logic        snapshot_pending;
    logic        snapshot_src_ready;
    logic        snapshot_valid, snapshot_ready;
    logic [80:0] snapshot_data;

    pulse_cross snapshot_request_cross (
        .src_clk(dp_clk), .src_reset(dp_reset), .src_pulse(snapshot_request),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(snapshot_request_tx)
    );

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            snapshot_pending <= 1'b0;
        else if (snapshot_request_tx)
            snapshot_pending <= 1'b1;
        else if (snapshot_src_ready)
            snapshot_pending <= 1'b0;
    end

    handshake_cross #(.WIDTH(81)) snapshot_cross (
        .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset_level),
        .src_valid(snapshot_pending), .src_ready(snapshot_src_ready),
        .src_data({codebook_commit, shadow_noise1, shadow_noise0, shadow_floor}), .src_dropped(),
        .dst_clk(dp_clk), .dst_reset(dp_reset), .dst_reset_level(dp_reset),
        .dst_valid(snapshot_valid), .dst_ready(snapshot_ready), .dst_data(snapshot_data)
    );

    // codebook copy done, dp to tx
    logic copy_done;

    pulse_cross copy_done_cross (
        .src_clk(dp_clk), .src_reset(dp_reset), .src_pulse(copy_done),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(codebook_copy_done)
    );

    // lane reset on tx_clk
    // The done gate, the lost-slot mask and the decision builder all take
    // the lane reset from this one synchronizer, so they agree on the cycle
    // in which it begins.
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) lanes_reset_sync (
        .clk(tx_clk), .reset(tx_reset), .d(dp_reset), .q(lanes_in_reset)
    );

    // slot done, dp to tx
    // A done is taken before the lane reset is seen, and counts in 0x0018,
    // or not at all, and its slot is then counted lost.
    logic        done_valid, done_ready, done_buffer;
    logic [15:0] done_target;
    logic        done_tx_valid;

    handshake_cross #(.WIDTH(17)) done_cross (
        .src_clk(dp_clk), .src_reset(dp_reset), .src_reset_level(dp_reset),
        .src_valid(done_valid), .src_ready(done_ready), .src_data({done_buffer, done_target}),
        .src_dropped(),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset_level),
        .dst_valid(done_tx_valid), .dst_ready(slot_done_ready && !lanes_in_reset),
        .dst_data({slot_done_buffer, slot_done_target})
    );

    assign slot_done_valid = done_tx_valid && !lanes_in_reset;

    // slots in the lanes, by link weight buffer tag
    // A tag is set when its slot is accepted and cleared by its done. When
    // the lane reset begins, every slot still set is lost and counted. A tag
    // is used again only after its buffer has come back, which follows its
    // done, so a set and a clear of one tag never meet.
    logic [1:0] in_lanes;
    logic       lanes_in_reset_last;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            in_lanes            <= '0;
            lanes_in_reset_last <= 1'b1;
            slots_lost          <= '0;
        end else begin
            lanes_in_reset_last <= lanes_in_reset;
            slots_lost          <= '0;
            if (lanes_in_reset && !lanes_in_reset_last) begin
                slots_lost <= 2'(in_lanes[0]) + 2'(in_lanes[1]);
                in_lanes   <= '0;
            end else if (!lanes_in_reset) begin
                if (slot_done_valid && slot_done_ready)
                    in_lanes[slot_done_buffer] <= 1'b0;
                for (int t = 0; t < 2; t++)
                    if (accepted_tx[t])
                        in_lanes[t] <= 1'b1;
            end
        end
    end

    // buffer return, tx to dp
    logic [1:0] return_pending;
    logic       return_src_ready;
    logic       return_pick;
    logic       return_valid, return_id;

    assign return_pick = return_pending[0] ? 1'b0 : 1'b1;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            return_pending <= '0;
        end else begin
            if (|return_pending && return_src_ready)
                return_pending[return_pick] <= 1'b0;
            if (buffer_return_valid)
                return_pending[buffer_return_id] <= 1'b1;
        end
    end

    handshake_cross #(.WIDTH(1)) return_cross (
        .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset_level),
        .src_valid(|return_pending), .src_ready(return_src_ready), .src_data(return_pick),
        .src_dropped(),
        .dst_clk(dp_clk), .dst_reset(dp_reset), .dst_reset_level(dp_reset),
        .dst_valid(return_valid), .dst_ready(1'b1), .dst_data(return_id)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // decisions, dp to tx
    logic        lane_decision_out_valid, lane_decision_out_ready;
    logic [32:0] lane_decision_out_data;

    // The write ready is a register with two words of slack, so the merge
    // and each lane's decision output take it from a flip-flop and not from
    // the FIFO's pointer compare. With slack the FIFO writes every wr_valid,
    // so only a word that the merge hands over is marked valid.
    dc_fifo #(.WIDTH(33), .DEPTH_LOG2(5), .WRITE_SLACK(2)) decision_fifo (
        .wr_clk(dp_clk), .wr_reset(dp_reset), .wr_reset_level(dp_reset),
        .wr_valid(lane_decision_out_valid && lane_decision_out_ready), .wr_ready(lane_decision_out_ready),
        .wr_data(lane_decision_out_data),
        .rd_clk(tx_clk), .rd_reset(tx_reset), .rd_reset_level(tx_reset_level),
        .rd_valid(decision_valid), .rd_ready(decision_ready), .rd_data(decision_data)
    );

    // candidate writes, registered once and routed by carrier and subband
    logic        write_valid [4];
    logic        write_buffer;
    logic [5:0]  write_index;
    logic        write_info;
    logic [2:0]  write_subband;
    logic [2:0]  write_coef;
    logic [47:0] write_data;
    logic        clear_valid;
    logic        clear_buffer;

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            for (int lane = 0; lane < 4; lane++)
                write_valid[lane] <= 1'b0;
            clear_valid <= 1'b0;
        end else begin
            for (int lane = 0; lane < 4; lane++)
                write_valid[lane] <= cand_wr_valid && cand_wr_carrier == 1'(lane / 2)
                                   && (cand_wr_info || (cand_wr_subband >= 4'd7) == ((lane % 2) == 1));
            clear_valid <= cand_clear_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        write_buffer  <= cand_wr_buffer;
        write_index   <= cand_wr_index;
        write_info    <= cand_wr_info;
        write_subband <= cand_wr_subband >= 4'd7 ? 3'(cand_wr_subband - 4'd7) : cand_wr_subband[2:0];
        write_coef    <= cand_wr_coef;
        write_data    <= cand_wr_data;
        clear_buffer  <= cand_clear_buffer;
    end

    // lanes
    logic [3:0]  lane_slot_ready;
    logic        lane_slot_start;
    logic        lane_slot_buffer;
    logic [15:0] lane_slot_floor;
    logic [31:0] lane_slot_noise0, lane_slot_noise1;
    logic [3:0]  lane_rebuild_done;
    logic        codebook_wr_en;
    logic [10:0] codebook_wr_addr;
    logic [31:0] codebook_wr_data;

    logic [3:0]  lane_weight_valid, lane_weight_ready, lane_weight_tag;
    logic [4:0]  lane_weight_problem [4];
    logic [2:0]  lane_weight_layer [4];
    logic [4:0]  lane_weight_port [4];
    logic [31:0] lane_weight_data [4];
    logic [3:0]  lane_decision_valid, lane_decision_ready, lane_decision_tag, lane_decision_last;
    logic [31:0] lane_decision_data [4];

    // matrix stores and group streams of the lanes, selector s serving lanes s
    // and s + 2
    logic [3:0]  lane_problem_valid, lane_problem_ready, lane_problem_half;
    logic [5:0]  lane_problem_count [4];
    logic [4:0]  lane_problem_id [4];
    logic [15:0] lane_problem_floor [4];
    logic [3:0]  lane_matrix_rd_en, lane_matrix_release;
    logic [35:0] lane_matrix_rd_data [4];
    logic [3:0]  lane_group_valid, lane_group_room;
    logic        pair_matrix_rd_half [2];
    logic [10:0] pair_matrix_rd_addr [2];
    logic [35:0] pair_group_data [2];
    logic        pair_group_last [2];

    for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : lanes
        lane #(.LANE(lane_index)) lane_unit (
            .rx_clk, .rx_reset, .dp_clk, .dp_reset, .sel_clk, .sel_reset,

            .cand_wr_valid(write_valid[lane_index]),
            .cand_wr_buffer(write_buffer),
            .cand_wr_index(write_index),
            .cand_wr_info(write_info),
            .cand_wr_subband(write_subband),
            .cand_wr_coef(write_coef),
            .cand_wr_data(write_data),
            .cand_clear_valid(clear_valid),
            .cand_clear_buffer(clear_buffer),

            .codebook_wr_en, .codebook_wr_addr, .codebook_wr_data,

            .slot_ready(lane_slot_ready[lane_index]),
            .slot_start(lane_slot_start),
            .slot_buffer(lane_slot_buffer),
            .slot_tag(lane_slot_tag),
            .slot_floor(lane_slot_floor),
            .slot_noise(lane_index < 2 ? lane_slot_noise0 : lane_slot_noise1),
            .rebuild_done(lane_rebuild_done[lane_index]),

            .problem_valid(lane_problem_valid[lane_index]),
            .problem_ready(lane_problem_ready[lane_index]),
            .problem_half(lane_problem_half[lane_index]),
            .problem_count(lane_problem_count[lane_index]),
            .problem_id(lane_problem_id[lane_index]),
            .problem_floor(lane_problem_floor[lane_index]),
            .matrix_rd_en(lane_matrix_rd_en[lane_index]),
            .matrix_rd_half(pair_matrix_rd_half[lane_index % 2]),
            .matrix_rd_addr(pair_matrix_rd_addr[lane_index % 2]),
            .matrix_rd_data(lane_matrix_rd_data[lane_index]),
            .matrix_release(lane_matrix_release[lane_index]),
            .group_valid(lane_group_valid[lane_index]),
            .group_room(lane_group_room[lane_index]),
            .group_data(pair_group_data[lane_index % 2]),
            .group_last(pair_group_last[lane_index % 2]),

            .weight_valid(lane_weight_valid[lane_index]),
            .weight_ready(lane_weight_ready[lane_index]),
            .weight_tag(lane_weight_tag[lane_index]),
            .weight_problem(lane_weight_problem[lane_index]),
            .weight_layer(lane_weight_layer[lane_index]),
            .weight_port(lane_weight_port[lane_index]),
            .weight_data(lane_weight_data[lane_index]),

            .decision_valid(lane_decision_valid[lane_index]),
            .decision_ready(lane_decision_ready[lane_index]),
            .decision_tag(lane_decision_tag[lane_index]),
            .decision_data(lane_decision_data[lane_index]),
            .decision_last(lane_decision_last[lane_index])
        );
    end

    // The selector sits in its own half of the die and its lanes' group FIFOs
    // in two strips, so the group handshake is cut into flip-flops at both
    // ends: the FIFO's room is registered again here, and each word taken on
    // it goes out through a register to the lane's input register.
    // The registers' names are kept, because synthesis otherwise names them
    // after the lanes' nets and the floorplan places them in the lane strips.
    for (genvar pair = 0; pair < 2; pair++) begin : selectors
        logic [1:0]  matrix_rd_en, matrix_release, group_valid;
        logic [35:0] group_data;
        logic        group_last;

        (* keep *) logic [1:0]  group_room, send_valid;
        (* keep *) logic [35:0] send_data;
        (* keep *) logic        send_last;

        shared_selector selector_unit (
            .clk(sel_clk), .reset(sel_reset),
            .problem_valid({lane_problem_valid[pair + 2], lane_problem_valid[pair]}),
            .problem_ready({lane_problem_ready[pair + 2], lane_problem_ready[pair]}),
            .problem_half({lane_problem_half[pair + 2], lane_problem_half[pair]}),
            .problem_count('{lane_problem_count[pair], lane_problem_count[pair + 2]}),
            .problem_id('{lane_problem_id[pair], lane_problem_id[pair + 2]}),
            .problem_floor('{lane_problem_floor[pair], lane_problem_floor[pair + 2]}),
            .matrix_rd_en,
            .matrix_rd_half(pair_matrix_rd_half[pair]),
            .matrix_rd_addr(pair_matrix_rd_addr[pair]),
            .matrix_rd_data('{lane_matrix_rd_data[pair], lane_matrix_rd_data[pair + 2]}),
            .matrix_release,
            .group_valid,
            .group_ready(group_room),
            .group_data,
            .group_last
        );

        // group stream output register
        always_ff @(posedge sel_clk or posedge sel_reset) begin
            if (sel_reset) begin
                group_room <= '0;
                send_valid <= '0;
            end else begin
                group_room <= {lane_group_room[pair + 2], lane_group_room[pair]};
                send_valid <= group_valid & group_room;
            end
        end

        always_ff @(posedge sel_clk) begin
            send_data <= group_data;
            send_last <= group_last;
        end

        assign pair_group_data[pair] = send_data;
        assign pair_group_last[pair] = send_last;

        assign lane_matrix_rd_en[pair]       = matrix_rd_en[0];
        assign lane_matrix_rd_en[pair + 2]   = matrix_rd_en[1];
        assign lane_matrix_release[pair]     = matrix_release[0];
        assign lane_matrix_release[pair + 2] = matrix_release[1];
        assign lane_group_valid[pair]        = send_valid[0];
        assign lane_group_valid[pair + 2]    = send_valid[1];
    end

    logic rx_in_reset;

    // Never reset, so that an rx reset still on when the lanes leave their
    // own reset is seen and announced at its end, and leaving a lane reset
    // alone is not taken for the end of an rx reset. The receive side sees
    // any lane reset that is on when its own reset ends, and between them
    // the two views cover every order of the two ends.
    sync_bits #(.WIDTH(1)) rx_reset_sync (
        .clk(dp_clk), .reset(1'b0), .d(rx_reset), .q(rx_in_reset)
    );

    lane_control #(.RESET_GUARD_CYCLES(RESET_GUARD_CYCLES)) control (
        .clk(dp_clk), .reset(dp_reset), .rx_in_reset,
        .closed_valid, .closed_ready, .closed_buffer, .closed_target,
        .snapshot_request, .snapshot_valid, .snapshot_ready, .snapshot_data,
        .codebook_rd_en, .codebook_rd_addr, .codebook_rd_data,
        .codebook_copy_done(copy_done),
        .codebook_wr_en, .codebook_wr_addr, .codebook_wr_data,
        .lane_slot_ready, .lane_slot_start, .lane_slot_buffer, .lane_slot_tag,
        .lane_slot_floor, .lane_slot_noise0, .lane_slot_noise1, .lane_rebuild_done,
        .lane_weight_valid, .lane_weight_ready, .lane_weight_tag, .lane_weight_problem,
        .lane_weight_layer, .lane_weight_port, .lane_weight_data,
        .lane_decision_valid, .lane_decision_ready, .lane_decision_tag,
        .lane_decision_data, .lane_decision_last,
        .weight_wr_en, .weight_wr_link, .weight_wr_buffer, .weight_wr_addr, .weight_wr_data,
        .done_valid, .done_ready, .done_target, .done_buffer,
        .return_valid, .return_id,
        .free_valid, .free_ready, .free_id,
        .decision_valid(lane_decision_out_valid),
        .decision_ready(lane_decision_out_ready),
        .decision_data(lane_decision_out_data),
        .slot_accepted
    );
endmodule
