// Slot clock and frame decisions of both links on tx_clk. Slot boundaries
// follow the tim_clk ticks while the reference is good and a flywheel of
// CYCLES_PER_SLOT cycles otherwise. In normal mode each finished slot is sent
// as a slot frame to both framers in the same cycle, unless its target slot
// has begun. A reference fault, a forced fallback or a reset of either link
// leaves normal mode: each link gets an abort and the marked fallback frame as
// soon as its own crossing can take them, and every slot out of normal mode
// repeats the fallback frame. Every input from another unit is registered on
// arrival and every command is decided a cycle before its word is loaded, so
// the sequencer's logic sits between local flops and can be placed apart
// from the framers, the monitor and the lanes that it talks to.
module link_sequencer #(
    parameter int CYCLES_PER_SLOT  = 125_000,
    parameter int SLOTS_PER_SECOND = 1_000
) (
    input  logic                    tx_clk,
    input  logic                    tx_reset,

    // slot ticks from slot timing
    input  logic                    tick_valid,
    input  logic [15:0]             tick_slot,
    input  logic [47:0]             tick_seconds,
    input  logic [9:0]              tick_slot_in_second,

    input  logic                    reference_good,
    input  logic                    force_fallback,

    // lanes
    input  logic                    slot_done_valid,
    output logic                    slot_done_ready,
    input  logic [15:0]             slot_done_target,
    input  logic                    slot_done_buffer,
    output logic                    buffer_return_valid,
    output logic                    buffer_return_id,

    // fallback table, read from the register bridge one port of both links
    // per cycle, and the copy that the framers read
    input  logic                    table_settled,
    input  logic [1:0][31:0]        table_word,
    output logic                    copy_running,
    output logic [1:0][15:0][31:0]  fallback_weights,

    // framer commands, one crossing per link
    output logic [1:0]              command_valid,
    input  logic [1:0]              command_ready,
    output logic [1:0]              command_kind,
    output logic [15:0]             command_target,
    output logic                    command_buffer,
    output logic [15:0]             command_flags,
    input  logic [1:0][1:0]         buffer_done,
    input  logic [1:0]              link_in_reset,

    // time
    output logic [15:0]             current_slot,
    output logic [47:0]             seconds,
    output logic [9:0]              slot_in_second,
    output logic                    seconds_valid,
    output logic                    slot_tick,
    output logic                    second_tick,
    output logic                    fallback_active,

    // event counts
    output logic                    count_slot_frame,
    output logic                    count_fallback_frame,
    output logic                    count_abort,
    output logic                    count_late_drop,
    output logic                    count_fallback_drop,
    output logic                    count_recovery
);
    localparam int CYCLE_BITS = $clog2(CYCLES_PER_SLOT + 1);
    localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(CYCLES_PER_SLOT - 1);
    localparam logic [9:0]            LAST_SLOT  = 10'(SLOTS_PER_SECOND - 1);

    localparam logic [15:0] FALLBACK_FLAGS = 16'((1 << mimo_pkg::FLAG_FALLBACK) | (1 << mimo_pkg::FLAG_CANCEL));
    localparam logic [15:0] REFERENCE_FLAG = 16'(1 << mimo_pkg::FLAG_REFERENCE);

    // local reset copies
    // tx_reset crosses the die, so the core and each link's table copy take
    // their own kept flop, released a cycle after tx_reset.
    logic       core_reset;
    logic [1:0] copy_reset;

    for (genvar c = 0; c < 3; c++) begin : gen_reset
        (* keep *) logic copy;

        (* keep *)
        always_ff @(posedge tx_clk or posedge tx_reset) begin
            if (tx_reset)
                copy <= 1'b1;
            else
                copy <= 1'b0;
        end
    end

    assign core_reset = gen_reset[0].copy;
    assign copy_reset = {gen_reset[2].copy, gen_reset[1].copy};

    // inputs from other units
    // The whole sequencer runs a cycle behind the monitor, the tick crossing
    // and the link resets. The tick word itself is held by its crossing
    // until the next tick, so it is read where it arrives.
    logic        tick_take;
    logic        tick_first;
    logic        good_seen;
    logic        wants_fallback;
    logic [1:0]  reset_seen;
    logic [1:0]  ready_seen;
    logic [1:0]  still_seen;
    logic [3:0]  done_seen;
    logic [15:0] target_seen;
    logic        buffer_seen;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            tick_take      <= 1'b0;
            tick_first     <= 1'b0;
            good_seen      <= 1'b0;
            wants_fallback <= 1'b1;
            reset_seen     <= 2'b11;
            ready_seen     <= '0;
            still_seen     <= '0;
            done_seen      <= '0;
        end else begin
            tick_take      <= reference_good && tick_valid;
            tick_first     <= tick_slot_in_second == '0;
            good_seen      <= reference_good;
            wants_fallback <= !reference_good || force_fallback || |link_in_reset;
            reset_seen     <= link_in_reset;
            ready_seen     <= command_ready & ~link_in_reset;
            still_seen     <= command_ready | link_in_reset;
            done_seen      <= buffer_done;
        end
    end

    always_ff @(posedge tx_clk) begin
        target_seen <= slot_done_target;
        buffer_seen <= slot_done_buffer;
    end

    // slot clock
    // flywheel_end stands for flywheel >= LAST_CYCLE and is taken a cycle
    // ahead, and flywheel_full for a flywheel held at its top. second_last
    // lags slot_in_second by a cycle, which is never the cycle before a
    // flywheel boundary, since a tick and a boundary both restart the
    // flywheel.
    localparam logic [CYCLE_BITS-1:0] FLYWHEEL_TOP = '1;

    logic                  following;
    logic [CYCLE_BITS-1:0] flywheel;
    logic                  flywheel_end;
    logic                  flywheel_full;
    logic                  second_last;
    logic                  boundary;

    assign boundary = tick_take || (!following && flywheel_end);

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            flywheel_end  <= 1'b0;
            flywheel_full <= 1'b0;
        end else begin
            flywheel_end  <= !boundary && flywheel >= LAST_CYCLE - 1'b1;
            flywheel_full <= !boundary && (flywheel_full || flywheel == FLYWHEEL_TOP - 1'b1);
        end
    end

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset)
            second_last <= 1'b0;
        else
            second_last <= slot_in_second == LAST_SLOT;
    end

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            following      <= 1'b0;
            flywheel       <= '0;
            current_slot   <= '0;
            seconds        <= '0;
            slot_in_second <= '0;
            seconds_valid  <= 1'b0;
            slot_tick      <= 1'b0;
            second_tick    <= 1'b0;
        end else begin
            slot_tick   <= boundary;
            second_tick <= tick_take ? tick_first : boundary && second_last;

            if (!good_seen)
                following <= 1'b0;

            if (boundary)
                flywheel <= '0;
            else if (!flywheel_full)
                flywheel <= flywheel + 1'b1;

            if (tick_take) begin
                following      <= 1'b1;
                seconds_valid  <= 1'b1;
                current_slot   <= tick_slot;
                seconds        <= tick_seconds;
                slot_in_second <= tick_slot_in_second;
            end else if (boundary) begin
                current_slot <= current_slot + 1'b1;
                if (second_last) begin
                    slot_in_second <= '0;
                    seconds        <= seconds + 1'b1;
                end else begin
                    slot_in_second <= slot_in_second + 1'b1;
                end
            end
        end
    end

    // The mode changes only at a boundary, except that a fault, a forced
    // fallback or a link reset leaves normal mode at once through an abort.
    logic normal;
    logic enter_fallback;
    logic leave_fallback;

    assign enter_fallback = normal && wants_fallback;
    assign leave_fallback = !normal && !wants_fallback && following && slot_tick;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset)
            normal <= 1'b0;
        else if (enter_fallback)
            normal <= 1'b0;
        else if (leave_fallback)
            normal <= 1'b1;
    end

    assign fallback_active = !normal;

    // A link reset that begins while fallback is already active owes both
    // links an abort and the fallback frame again, as one that leaves normal
    // mode does.
    logic [1:0] reset_last;
    logic       reset_begins;

    assign reset_begins = (reset_seen & ~reset_last) != '0;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset)
            reset_last <= 2'b11;
        else
            reset_last <= reset_seen;
    end

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset)
            count_recovery <= 1'b0;
        else
            count_recovery <= leave_fallback;
    end

    // buffers held by the framers
    // A slot's issue or drop reaches the bookkeeping a cycle after its
    // decision, in which slot_done_ready stops the next one.
    logic [1:0][1:0] outstanding;
    logic [1:0]      return_pending;
    logic [1:0]      drop_return;
    logic [1:0]      slot_issue_buffer;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            outstanding         <= '0;
            return_pending      <= '0;
            buffer_return_valid <= 1'b0;
            buffer_return_id    <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                logic [1:0] next;
                next = outstanding[b];
                for (int l = 0; l < 2; l++)
                    if (done_seen[2 * l + b] || reset_seen[l])
                        next[l] = 1'b0;
                if (slot_issue_buffer[b])
                    next = 2'b11;
                outstanding[b] <= next;
                if ((outstanding[b] != '0 && next == '0) || drop_return[b])
                    return_pending[b] <= 1'b1;
            end

            buffer_return_valid <= 1'b0;
            if (return_pending[0]) begin
                buffer_return_valid <= 1'b1;
                buffer_return_id    <= 1'b0;
                return_pending[0]   <= 1'b0;
            end else if (return_pending[1]) begin
                buffer_return_valid <= 1'b1;
                buffer_return_id    <= 1'b1;
                return_pending[1]   <= 1'b0;
            end
        end
    end

    // commands
    // A command is decided in one cycle and its word is loaded in the next,
    // so the word's enable and select are flops. The crossings' ready is
    // seen a cycle late, so a link is not free for the three cycles from a
    // decision until its crossing shows the command as taken.
    logic [1:0]  link_free;
    logic        can_issue;
    logic        crossings_still;
    logic        table_pending;
    logic [1:0]  fallback_pending;
    logic [1:0]  fallback_abort;
    logic [15:0] fallback_target;
    logic [15:0] fallback_flags;
    logic        slot_begun;
    logic        take_ready;
    logic        take_slot;
    logic        issue_slot;
    logic [1:0]  command_sent;
    logic [1:0]  valid_last;
    logic        command_load;
    logic        load_slot;
    logic        load_abort;

    assign link_free       = ready_seen & ~command_sent & ~command_valid & ~valid_last;
    assign can_issue       = &link_free;
    assign crossings_still = &still_seen && (command_sent | command_valid | valid_last) == '0;

    // Every command waits while a copy is owed, which covers the cycle in
    // which a copy starts and every cycle in which it writes. No command is
    // decided in the cycle before a boundary either, since its word leaves
    // in the cycle after the boundary, when the copy of that boundary is
    // already owed.

    // The late check is registered from a registered target, so a finished
    // slot waits two cycles after it arrives and one after every boundary
    // before it is judged.
    logic slot_waiting;
    logic slot_seen;
    logic slot_begun_next;

    assign slot_begun_next = (target_seen - current_slot) == 16'd0
                          || (target_seen - current_slot) >= 16'h8000;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            slot_waiting <= 1'b0;
            slot_seen    <= 1'b0;
            slot_begun   <= 1'b0;
        end else begin
            slot_waiting <= slot_done_valid && !slot_done_ready;
            slot_seen    <= slot_waiting && slot_done_valid && !slot_done_ready;
            slot_begun   <= slot_begun_next;
        end
    end

    // slot_done_valid comes last, since the lanes drop it in their reset
    assign take_ready = slot_seen && !slot_done_ready && !slot_tick && !boundary
                     && (!normal || wants_fallback || slot_begun
                         || (can_issue && !table_pending && fallback_pending == '0
                             && outstanding == '0));
    assign take_slot  = slot_done_valid && take_ready;
    assign issue_slot = take_slot && normal && !wants_fallback && !slot_begun;

    // Fallback commands per link. The crossings share one command word, so
    // links that owe different kinds are served in turn, an abort first.
    logic       fallback_allowed;
    logic [1:0] fallback_ready;
    logic [1:0] abort_ready;
    logic [1:0] fallback_issue;
    logic       issue_abort;

    assign fallback_allowed = !table_pending && !enter_fallback && !slot_tick && !boundary;
    assign fallback_ready   = fallback_allowed ? fallback_pending & link_free : 2'b00;
    assign abort_ready      = fallback_ready & fallback_abort;
    assign issue_abort      = abort_ready != '0;
    assign fallback_issue   = issue_abort ? abort_ready : fallback_ready;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            // A fallback frame goes out as soon as the framers leave reset.
            fallback_pending     <= 2'b11;
            fallback_abort       <= 2'b11;
            fallback_target      <= '0;
            fallback_flags       <= FALLBACK_FLAGS | REFERENCE_FLAG;
            command_sent         <= '0;
            command_load         <= 1'b0;
            load_slot            <= 1'b0;
            load_abort           <= 1'b0;
            slot_issue_buffer    <= '0;
            drop_return          <= '0;
            command_valid        <= '0;
            valid_last           <= '0;
            command_kind         <= mimo_pkg::FRAME_SLOT;
            command_target       <= '0;
            command_buffer       <= 1'b0;
            command_flags        <= '0;
            slot_done_ready      <= 1'b0;
            count_slot_frame     <= 1'b0;
            count_fallback_frame <= 1'b0;
            count_abort          <= 1'b0;
            count_late_drop      <= 1'b0;
            count_fallback_drop  <= 1'b0;
        end else begin
            // decision
            command_sent         <= fallback_issue | {2{issue_slot}};
            command_load         <= fallback_issue != '0 || issue_slot;
            load_slot            <= issue_slot;
            load_abort           <= issue_abort;
            slot_issue_buffer    <= issue_slot ? 2'(1) << buffer_seen : 2'b00;
            drop_return          <= take_slot && !issue_slot ? 2'(1) << buffer_seen : 2'b00;
            slot_done_ready      <= take_slot;
            count_slot_frame     <= issue_slot;
            count_fallback_frame <= 1'b0;
            count_abort          <= 1'b0;
            count_late_drop      <= take_slot && normal && !wants_fallback && slot_begun;
            count_fallback_drop  <= take_slot && (!normal || wants_fallback);

            if (fallback_issue != '0) begin
                fallback_pending <= fallback_pending & ~fallback_issue;
                fallback_abort   <= fallback_abort & ~fallback_issue;

                // counted once per decision, when its last link is served
                count_fallback_frame <= (fallback_pending & ~fallback_issue) == '0;
                count_abort          <= issue_abort && (fallback_abort & ~fallback_issue) == '0;
            end

            // command word, a cycle after its decision
            command_valid <= command_sent;
            valid_last    <= command_valid;
            if (command_load) begin
                command_kind   <= load_slot ? mimo_pkg::FRAME_SLOT
                                : load_abort ? mimo_pkg::FRAME_ABORT : mimo_pkg::FRAME_FALLBACK;
                command_target <= load_slot ? target_seen : fallback_target;
                command_buffer <= load_slot && buffer_seen;
                command_flags  <= load_slot ? 16'd0 : fallback_flags;
            end

            // Recovery drops whatever is still owed. A flywheel boundary just
            // before the recovery tick leaves a fallback frame pending, and it
            // would otherwise go out with the links already back in normal mode.
            if (enter_fallback) begin
                fallback_pending <= 2'b11;
                fallback_abort   <= 2'b11;
                fallback_target  <= current_slot;
                fallback_flags   <= FALLBACK_FLAGS | (good_seen ? 16'd0 : REFERENCE_FLAG);
            end else if (leave_fallback) begin
                fallback_pending <= '0;
                fallback_abort   <= '0;
            end else if (!normal && slot_tick) begin
                fallback_pending <= 2'b11;
                fallback_target  <= current_slot;
                fallback_flags   <= FALLBACK_FLAGS | (good_seen ? 16'd0 : REFERENCE_FLAG);
            end

            if (!normal && reset_begins) begin
                fallback_pending <= 2'b11;
                fallback_abort   <= 2'b11;
            end

            // A link in reset is owed an abort and the fallback frame for
            // when it leaves, whatever it was sent before the reset was seen.
            for (int l = 0; l < 2; l++)
                if (reset_seen[l]) begin
                    fallback_pending[l] <= 1'b1;
                    fallback_abort[l]   <= 1'b1;
                end
        end
    end

    // Fallback table copy, owed from every boundary until a whole pass has
    // been written. A pass starts only while no crossing holds a command, so
    // the copy is still whenever a framer loads its ring, and only while the
    // bridge's table is settled. The bridge puts word q of both links on
    // table_word in the (q + 2)th cycle of copy_running, and the word passes
    // one more register by its framer before it is written, so a pass takes
    // 19 cycles from its start to its last write. A boundary cancels a
    // running pass and every word in flight, and the copy starts again.
    localparam logic [4:0] COPY_LAST_STEP = 5'd17;

    logic        copy_start;
    logic [4:0]  copy_step;
    logic [1:0]  copy_lead;

    assign copy_start = table_pending && !copy_running && !slot_tick && crossings_still && table_settled;

    always_ff @(posedge tx_clk or posedge core_reset) begin
        if (core_reset) begin
            table_pending <= 1'b1;
            copy_running  <= 1'b0;
            copy_step     <= '0;
            copy_lead     <= '0;
        end else begin
            copy_lead <= slot_tick ? 2'b00 : {copy_lead[0], copy_start};

            if (copy_start) begin
                copy_running <= 1'b1;
                copy_step    <= '0;
            end else if (copy_running) begin
                copy_step <= copy_step + 1'b1;
                if (slot_tick) begin
                    copy_running <= 1'b0;
                end else if (copy_step == COPY_LAST_STEP) begin
                    copy_running  <= 1'b0;
                    table_pending <= 1'b0;
                end
            end

            if (slot_tick)
                table_pending <= 1'b1;
        end
    end

    // Each link's word register, write enables and copy are its own, so that
    // they can be placed by that link's framer. The enables of the two links
    // are equal, and the synthesis script keeps them from being merged.
    // The copy itself has no reset, to keep 1,024 flops off the reset
    // nets: a tx reset sets table_pending, and no command leaves before the
    // first whole copy after it has overwritten every word.
    for (genvar l = 0; l < 2; l++) begin : gen_copy
        logic [31:0] link_word;
        logic [15:0] link_enable;

        always_ff @(posedge tx_clk)
            link_word <= table_word[l];

        always_ff @(posedge tx_clk or posedge copy_reset[l]) begin
            if (copy_reset[l])
                link_enable <= '0;
            else
                link_enable <= slot_tick ? 16'd0 : {link_enable[14:0], copy_lead[1]};
        end

        always_ff @(posedge tx_clk) begin
            for (int q = 0; q < 16; q++)
                if (link_enable[q])
                    fallback_weights[l][q] <= link_word;
        end
    end
endmodule
