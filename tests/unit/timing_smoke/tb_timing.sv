// Slot timing, reference monitor and link sequencer with short seconds
`timescale 1ns / 1fs
module tb_timing #(
    parameter bit LONG_OUTAGES = 1'b0,
    parameter bit SWEEPS       = 1'b0
);
    // The outage group runs the shortest second that slot_timing allows, two
    // slots just over twice its 256-cycle accept limit.
    localparam int SLOT   = LONG_OUTAGES ? 520 : 1_000;
    localparam int SLOTS  = LONG_OUTAGES ? 2 : 10;
    localparam int SECOND = SLOT * SLOTS;
    localparam int TOLERANCE_STEP = 10_000;
    localparam realtime FLAG_LIMIT = 10us;
    localparam realtime SLOT_TIME  = SLOT * 8ns;

    // clocks
    // The board oscillator's error is set per case. The time precision is
    // 1 fs because at 1 ps a 100 ppm error on a 4 ns half period rounds away.
    // sclk comes from tx_clk through the link PLL and shares its edges, which
    // also halves the simulator's time steps.
    real  tx_half = 4.0004;
    logic tim_free = 1'b0, tim_running = 1'b1, endpoint_up = 1'b1, tx_clk = 1'b0, sclk = 1'b0;
    logic tim_clk;

    always #(tx_half) begin
        tx_clk = ~tx_clk;
        sclk   = ~sclk;
    end

    // The reference clock stops while the endpoint is off and comes back on
    // its own 8 ns grid, so its seconds run on through the outage.
    initial forever begin
        #4.0 tim_free = ~tim_free;
        if (!tim_free && !endpoint_up) begin
            wait (endpoint_up);
            #(8.0 * $ceil($realtime / 8.0) - $realtime);
        end
    end

    logic tim_running_gate = 1'b1;
    always @(negedge tim_free) tim_running_gate <= tim_running;
    assign tim_clk = tim_free && tim_running_gate;

    logic tx_reset = 1'b1, sclk_reset = 1'b1;
    logic tim_reset, tim_hold;

    // tim domain reset as clock_reset builds it
    reset_sync tim_sync (.clk(tim_clk), .async_reset(tx_reset || tim_hold), .reset(tim_reset));

    logic [3:0] tim_divider = '0;
    always @(posedge tim_clk) tim_divider <= tim_divider + 1'b1;

    // +bad steps the seconds by two in the locked group, so no pair of pulses
    // can lock, and in the outage group gives each case an input that its
    // own checks must reject
    bit bad;
    initial bad = $test$plusargs("bad");

    // PPS source
    // Pulse n starts the second at cycle n x SECOND and carries word_base + n,
    // unless it is skipped, moved by shift_next, frozen or sent wrong.
    longint      cycle = 0;
    longint      word_base = 5000;
    logic [47:0] second_word = 48'd5000;
    logic [49:0] frame;
    int          frame_left = 0;
    logic        pps_line = 1'b0;
    logic        pps_on = !LONG_OUTAGES;
    logic        skip_next = 1'b0, wrong_next = 1'b0, freeze = 1'b0;
    int          shift_next = 0;
    longint      last_pulse = 0;
    longint      glitch_cycle = -1;
    logic        glitch_framed = 1'b0;
    logic [47:0] glitch_word = '0;
    realtime     boundary_time, glitch_time, pulse_time;
    event        boundary, glitch;

    always @(posedge tim_free) begin
        longint now, pulse;
        now = longint'(($realtime - 4.0) / 8.0);
        cycle <= now + 1;
        if (now % SECOND == 0 && now > 0) begin
            boundary_time = $realtime;
            -> boundary;
        end
        pulse = (now - shift_next) / SECOND;
        if ((now - shift_next) % SECOND == 0 && now > shift_next && pulse > last_pulse) begin
            last_pulse = pulse;
            if (!freeze)
                second_word = 48'(word_base + (bad && !LONG_OUTAGES && !SWEEPS ? 2 * pulse : pulse));
            shift_next <= 0;
            if (skip_next || !pps_on) begin
                skip_next <= 1'b0;
            end else begin
                frame      <= {2'b10, wrong_next ? second_word + 48'd7 : second_word};
                frame_left <= 50;
                wrong_next <= 1'b0;
            end
        end

        // A framed glitch is a whole pulse with its own word.
        if (glitch_framed && now + 1 == glitch_cycle) begin
            frame      <= {2'b10, glitch_word};
            frame_left <= 50;
        end

        if (frame_left > 0) begin
            if (frame_left == 50)
                pulse_time = $realtime;
            if (now == glitch_cycle) begin
                glitch_time = $realtime;
                -> glitch;
            end
            pps_line   <= frame[49];
            frame      <= {frame[48:0], 1'b0};
            frame_left <= frame_left - 1;
        end else begin
            pps_line <= now == glitch_cycle;
            if (now == glitch_cycle) begin
                glitch_time = $realtime;
                -> glitch;
            end
        end
    end

    // units under test
    logic        tick_valid, tick_ready, tick_valid_tx;
    logic [15:0] tick_slot, tick_slot_tx;
    logic [47:0] tick_seconds, tick_seconds_tx;
    logic [9:0]  tick_sis, tick_sis_tx;
    logic        event_valid, event_ready, event_valid_tx, event_ready_tx;
    logic [4:0]  event_kind, event_kind_tx;
    logic [47:0] event_word, event_word_tx;
    logic        event_pair, event_pair_tx;
    logic        accept, accept_tx, locked;

    slot_timing #(.CYCLES_PER_SLOT(SLOT), .CYCLES_PER_SECOND(SECOND)) timing (
        .tim_clk, .tim_reset, .pps_utc(pps_line),
        .tick_valid, .tick_ready, .tick_slot, .tick_seconds, .tick_slot_in_second(tick_sis),
        .event_valid, .event_ready, .event_kind, .event_word, .event_pair,
        .accept, .locked
    );

    handshake_cross #(.WIDTH(74)) tick_cross (
        .src_clk(tim_clk), .src_reset(tim_reset), .src_reset_level(tim_reset),
        .src_valid(tick_valid), .src_ready(tick_ready),
        .src_data({tick_slot, tick_seconds, tick_sis}),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset),
        .dst_valid(tick_valid_tx), .dst_ready(1'b1),
        .dst_data({tick_slot_tx, tick_seconds_tx, tick_sis_tx})
    );

    handshake_cross #(.WIDTH(54)) event_cross (
        .src_clk(tim_clk), .src_reset(tim_reset), .src_reset_level(tim_reset),
        .src_valid(event_valid), .src_ready(event_ready),
        .src_data({event_kind, event_word, event_pair}),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset),
        .dst_valid(event_valid_tx),
        .dst_ready(event_ready_tx), .dst_data({event_kind_tx, event_word_tx, event_pair_tx})
    );

    pulse_cross accept_cross (
        .src_clk(tx_clk), .src_reset(tx_reset), .src_pulse(accept_tx),
        .dst_clk(tim_clk), .dst_reset(tim_reset), .dst_pulse(accept)
    );

    logic        tim_present, rx_present, rx_hold, reference_good;
    logic [47:0] seconds;
    logic [9:0]  slot_in_second;
    logic        seconds_valid, second_tick, slot_tick;
    logic        c_tim_lost, c_rx_lost, c_missing, c_outside, c_malformed, c_seconds;
    logic        c_rejected, c_recovered;

    ref_monitor #(.SLOTS_PER_SECOND(SLOTS), .SECONDS_PER_STEP(TOLERANCE_STEP)) monitor (
        .tx_clk, .tx_reset, .tim_toggle(tim_divider[3]), .rx_toggle(tim_divider[3]),
        .tim_present, .rx_present, .tim_hold, .rx_hold,
        .tim_locked(locked), .event_valid(event_valid_tx), .event_ready(event_ready_tx),
        .event_kind(event_kind_tx), .event_word(event_word_tx), .event_pair(event_pair_tx),
        .accept(accept_tx), .seconds, .slot_in_second, .seconds_valid, .second_tick,
        .reference_good,
        .count_tim_lost(c_tim_lost), .count_rx_lost(c_rx_lost), .count_pps_missing(c_missing),
        .count_pps_outside(c_outside), .count_pps_malformed(c_malformed),
        .count_pps_seconds(c_seconds), .count_candidate_rejected(c_rejected),
        .count_recovered(c_recovered)
    );

    logic        force_fallback = 1'b0;
    logic        slot_done_valid = 1'b0, slot_done_ready, slot_done_buffer = 1'b0;
    logic [15:0] slot_done_target = '0;
    logic        buffer_return_valid, buffer_return_id;
    logic [1:0][15:0][31:0] fallback_table, fallback_weights;
    logic        copy_running;
    logic        table_settled = 1'b1;
    logic [1:0][31:0] table_word;
    logic [3:0]  table_index = '0;
    logic [1:0]  command_valid, command_ready;
    logic [1:0]  command_kind;
    logic [15:0] command_target, command_flags;
    logic        command_buffer;
    logic [1:0][1:0] buffer_done;
    logic [15:0] current_slot;
    logic        fallback_active;
    logic        c_slot_frame, c_fallback_frame, c_abort, c_late, c_drop, c_recovery;

    for (genvar q = 0; q < 32; q++) begin : gen_table
        assign fallback_table[q / 16][q % 16] = 32'(q * 65537);
    end

    // register bridge's read port: index counted from the start of a copy,
    // word one cycle after its index
    always @(posedge tx_clk) begin
        table_index <= copy_running ? table_index + 1'b1 : 4'd0;
        table_word[0] <= fallback_table[0][table_index];
        table_word[1] <= fallback_table[1][table_index];
    end

    // every abort and fallback command must find the whole table copied
    always @(posedge tx_clk) begin
        if (command_valid != '0 && command_kind != 2'd0 && fallback_weights != fallback_table)
            fail("fallback or abort command with a copy that differs from the table");
    end

    link_sequencer #(.CYCLES_PER_SLOT(SLOT), .SLOTS_PER_SECOND(SLOTS)) sequencer (
        .tx_clk, .tx_reset,
        .tick_valid(tick_valid_tx), .tick_slot(tick_slot_tx), .tick_seconds(tick_seconds_tx),
        .tick_slot_in_second(tick_sis_tx),
        .reference_good, .force_fallback,
        .slot_done_valid, .slot_done_ready, .slot_done_target, .slot_done_buffer,
        .buffer_return_valid, .buffer_return_id,
        .table_settled, .table_word, .copy_running, .fallback_weights,
        .command_valid, .command_ready, .command_kind, .command_target, .command_buffer,
        .command_flags, .buffer_done, .link_in_reset({sclk_reset, sclk_reset}),
        .current_slot, .seconds, .slot_in_second, .seconds_valid, .slot_tick, .second_tick,
        .fallback_active,
        .count_slot_frame(c_slot_frame), .count_fallback_frame(c_fallback_frame),
        .count_abort(c_abort), .count_late_drop(c_late), .count_fallback_drop(c_drop),
        .count_recovery(c_recovery)
    );

    // framer stand-ins: take every command, finish slot frames 200 cycles later
    logic [1:0]  link_valid;
    logic [34:0] link_command [2];

    for (genvar l = 0; l < 2; l++) begin : gen_link
        logic        valid;
        logic [34:0] data;
        logic [1:0]  done;
        int          countdown = 0;
        logic        busy_buffer;

        handshake_cross #(.WIDTH(35)) command_cross (
            .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset),
            .src_valid(command_valid[l]),
            .src_ready(command_ready[l]),
            .src_data({command_kind, command_target, command_buffer, command_flags}),
            .dst_clk(sclk), .dst_reset(sclk_reset), .dst_reset_level(sclk_reset),
            .dst_valid(valid), .dst_ready(1'b1),
            .dst_data(data)
        );

        always @(posedge sclk) begin
            done <= '0;
            if (valid) begin
                if (data[34:33] == 2'd0) begin
                    countdown   <= 200;
                    busy_buffer <= data[16];
                end else if (countdown > 0) begin
                    countdown <= 0;
                    done[busy_buffer] <= 1'b1;
                end
            end else if (countdown == 1) begin
                done[busy_buffer] <= 1'b1;
                countdown <= 0;
            end else if (countdown > 1) begin
                countdown <= countdown - 1;
            end
        end
        assign link_valid[l]   = valid;
        assign link_command[l] = data;

        for (genvar b = 0; b < 2; b++) begin : gen_done
            pulse_cross done_cross (
                .src_clk(sclk), .src_reset(sclk_reset), .src_pulse(done[b]),
                .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(buffer_done[l][b])
            );
        end
    end

    // cases and checks
    int    errors = 0, passed = 0, failed = 0, case_errors = 0;
    string case_name = "start";

    task automatic fail(input string message);
        $display("FAIL at %0.3f us: %s: %s", $realtime / 1us, case_name, message);
        errors++;
    endtask

    task automatic begin_case(input string name);
        case_name   = name;
        case_errors = errors;
    endtask

    task automatic end_case();
        if (errors == case_errors) begin
            passed++;
            $display("case %s: pass", case_name);
        end else begin
            failed++;
            $display("case %s: FAIL", case_name);
        end
    endtask

    int      commands_seen [2][3];
    int      returns = 0, recoveries = 0, rejected = 0, late = 0, dropped = 0;
    int      seconds_faults = 0, pps_faults = 0;
    logic    reference_before = 1'b0, fallback_before_edge = 1'b1;
    realtime fall_time = 0, abort_time = 0, good_time = 0, leave_time = 0;
    int      good_boundaries = 0, good_fallback_frames = 0;

    always @(posedge sclk) begin
        for (int l = 0; l < 2; l++)
            if (link_valid[l])
                commands_seen[l][link_command[l][34:33]]++;
        if (link_valid[0] && link_command[0][34:33] == 2'd2)
            abort_time = $realtime;
        if (link_valid[0] != link_valid[1])
            fail("links took a command in different cycles");
        else if (link_valid[0] && link_command[0] != link_command[1])
            fail("links took different commands");
    end

    bit debug = 1'b0;
    initial debug = $test$plusargs("debug");
    always @(posedge tim_clk)
        if (debug && event_valid && event_ready)
            $display("%0t event %b word %0d pair %b", $realtime, event_kind, event_word, event_pair);
    always @(posedge sclk)
        if (debug && link_valid[0])
            $display("%0t command %0d target %0d", $realtime, link_command[0][34:33], link_command[0][32:17]);
    always @(boundary)
        if (debug)
            $display("%0t boundary, skip %b", $realtime, skip_next);

    // Outage seconds as the monitor counts them: flywheel seconds since the
    // reference went bad.
    longint outage_seconds = 0;

    // Every candidate decision is predicted from the recovery rule and the
    // sequencer's own time, taken when the monitor takes the candidate.
    int          decisions = 0, accepts = 0;
    logic [47:0] candidate_word;
    logic        candidate_pair, candidate_loaded;
    longint      candidate_counted, candidate_tolerance;
    bit          decided_accept, decided_pair;
    longint      decided_difference, decided_tolerance;
    realtime     decided_time;

    function automatic longint magnitude(input longint value);
        return value < 0 ? -value : value;
    endfunction

    always @(posedge tx_clk) begin
        bit predicted;
        reference_before     <= reference_good;
        fallback_before_edge <= fallback_active;
        if (debug && reference_before != reference_good)
            $display("%0t reference_good %b", $realtime, reference_good);
        if (reference_before && !reference_good)
            fall_time = $realtime;
        if (!reference_before && reference_good) begin
            good_time            = $realtime;
            good_boundaries      = 0;
            good_fallback_frames = 0;
        end
        if (fallback_before_edge && !fallback_active)
            leave_time = $realtime;
        if (tick_valid_tx && reference_good && fallback_active)
            good_boundaries++;
        if (c_fallback_frame && reference_good && fallback_active)
            good_fallback_frames++;
        returns        += int'(buffer_return_valid);
        recoveries     += int'(c_recovery);
        rejected       += int'(c_rejected);
        late           += int'(c_late);
        dropped        += int'(c_drop);
        seconds_faults += int'(c_seconds);
        pps_faults     += int'(c_missing) + int'(c_outside) + int'(c_malformed) + int'(c_seconds);

        if (reference_good)
            outage_seconds = 0;
        else if (second_tick)
            outage_seconds++;

        if (event_valid_tx && event_ready_tx && event_kind_tx[0]) begin
            candidate_word      = event_word_tx;
            candidate_pair      = event_pair_tx;
            candidate_loaded    = seconds_valid;
            candidate_counted   = longint'(seconds) + longint'(slot_in_second >= 10'(SLOTS / 2));
            candidate_tolerance = (outage_seconds + TOLERANCE_STEP / 2) / TOLERANCE_STEP;
        end

        if (c_recovered || c_rejected) begin
            decided_accept     = c_recovered;
            decided_pair       = candidate_pair;
            decided_difference = longint'(candidate_word) - candidate_counted;
            decided_tolerance  = candidate_tolerance;
            decided_time       = $realtime;
            predicted = candidate_pair
                     || (candidate_loaded && magnitude(decided_difference) <= candidate_tolerance);
            if (debug)
                $display("%0t decision %b pair %b word %0d counted %0d tolerance %0d", $realtime,
                         decided_accept, decided_pair, candidate_word, candidate_counted,
                         candidate_tolerance);
            if (predicted != decided_accept)
                fail($sformatf("word %0d against counted %0d, tolerance %0d s, pair %b: %s, the rule says %s",
                               candidate_word, candidate_counted, candidate_tolerance, candidate_pair,
                               decided_accept ? "accepted" : "rejected",
                               predicted ? "accept" : "reject"));
            decisions++;
            accepts += int'(c_recovered);
        end
    end

    task automatic wait_boundaries(input int count);
        repeat (count) @(boundary);
    endtask

    task automatic wait_slots(input real count);
        #(count * SLOT_TIME);
    endtask

    // Waits for the next candidate decision, at most one second.
    task automatic wait_decision(input string what);
        int previous;
        previous = decisions;
        for (int i = 0; i < SECOND && decisions == previous; i++)
            @(posedge tx_clk);
        if (decisions == previous)
            fail({what, ": no candidate decision"});
    endtask

    // A fault must drop the reference and put an abort on both links within
    // FLAG_LIMIT of its cause.
    task automatic expect_fault(input realtime cause, input string what);
        #(FLAG_LIMIT);
        if (reference_good || fall_time < cause || fall_time > cause + FLAG_LIMIT)
            fail({what, ": reference not flagged within 10 us"});
        else if (abort_time < cause || abort_time > cause + FLAG_LIMIT)
            fail({what, ": no abort on the links within 10 us"});
        else
            $display("%s: flagged after %0.2f us, abort on both links after %0.2f us", what,
                     (fall_time - cause) / 1us, (abort_time - cause) / 1us);
    endtask

    task automatic expect_locked(input string what);
        if (!reference_good || fallback_active)
            fail({what, ": not locked"});
        else if (current_slot != 16'((seconds * SLOTS + slot_in_second) & 16'hffff))
            fail({what, ": slot number is not seconds x slots + slot"});
        else if (seconds != second_word)
            fail($sformatf("%s: seconds %0d, reference %0d", what, seconds, second_word));
        else
            $display("%s: locked, slot %0d, seconds %0d", what, current_slot, seconds);
    endtask

    // inputs change on the falling edge, away from the sampling edge
    task automatic send_slot(input logic [15:0] target, input logic buffer);
        @(negedge tx_clk);
        slot_done_valid  = 1'b1;
        slot_done_target = target;
        slot_done_buffer = buffer;
        @(negedge tx_clk);
        while (!slot_done_ready)
            @(negedge tx_clk);
        slot_done_valid = 1'b0;
    endtask

    // After an accept the links must leave fallback at the first slot
    // boundary with a good reference, and the next finished slot must go out
    // on both links as a slot frame.
    task automatic expect_leave(input string what, input realtime pulse);
        int slot_frames [2], fallback_frames;
        for (int i = 0; i < 3 * SLOT && fallback_active; i++)
            @(posedge tx_clk);
        @(posedge tx_clk);
        if (fallback_active || !reference_good) begin
            fail({what, ": links still in fallback two slots after the accept"});
            return;
        end
        if (good_boundaries != 1)
            fail($sformatf("%s: left fallback after %0d realigned slot boundaries", what, good_boundaries));
        if (good_time > pulse)
            $display("%s: reference good %0.2f us after pps_high, links out of fallback %0.2f us after it, %0d fallback frames in between",
                 what, (good_time - pulse) / 1us, (leave_time - pulse) / 1us, good_fallback_frames);

        slot_frames     = '{commands_seen[0][0], commands_seen[1][0]};
        fallback_frames = commands_seen[0][1] + commands_seen[0][2];
        send_slot(current_slot + 16'd2, 1'b0);
        wait_slots(0.5);
        if (commands_seen[0][0] != slot_frames[0] + 1 || commands_seen[1][0] != slot_frames[1] + 1)
            fail({what, ": the next slot frame did not go out on both links"});
        if (commands_seen[0][1] + commands_seen[0][2] != fallback_frames)
            fail({what, ": fallback frame after leaving fallback"});
    endtask

    // endpoint
    task automatic endpoint_off();
        tim_running = 1'b0;
        pps_on      = 1'b0;
        endpoint_up = 1'b0;
    endtask

    // No boundary events come while the reference clock is stopped.
    task automatic wait_seconds(input int count);
        #(count * SECOND * 8ns);
    endtask

    // The clock comes back first, and pulses follow once the tim domain has
    // left reset and been up for a slot, so the first pulse is a candidate
    // with no pulse before it.
    task automatic endpoint_on();
        tim_running = 1'b1;
        endpoint_up = 1'b1;
        wait_boundaries(3);
        wait_slots(0.5);
        pps_on = 1'b1;
    endtask

    // Brings the reference back after a failed case, so the next case starts
    // locked.
    task automatic settle();
        freeze      = 1'b0;
        tim_running = 1'b1;
        endpoint_up = 1'b1;
        pps_on      = 1'b1;
        for (int i = 0; i < 6 && !(reference_good && !fallback_active); i++)
            wait_boundaries(1);
        wait_slots(1.5);
    endtask

    // Outage that ends with the first pulse after the endpoint returns, and
    // which that pulse must end by the tolerance rule (difference is word
    // minus counted seconds) or, when pair is set, the pulse after it by the
    // pair rule.
    task automatic expect_return(input string what, input longint difference, input longint tolerance,
                                 input bit pair);
        realtime first_pulse;
        int      accepts_before;
        accepts_before = accepts;
        wait_boundaries(1);
        wait_decision(what);
        first_pulse = pulse_time;
        $display("%s: first pulse back, word %0d, counted %0d, tolerance %0d s after %0d flywheel seconds, %s",
                 what, candidate_word, candidate_counted, decided_tolerance, outage_seconds,
                 decided_accept ? "accepted" : "rejected");
        if (decided_difference != difference || decided_tolerance != tolerance)
            fail($sformatf("%s: difference %0d and tolerance %0d s, expected %0d and %0d s", what,
                           decided_difference, decided_tolerance, difference, tolerance));
        if (!pair) begin
            if (!decided_accept || decided_pair)
                fail({what, ": first pulse back not accepted by the tolerance rule"});
        end else begin
            if (decided_accept)
                fail({what, ": first pulse back accepted"});
            wait_boundaries(1);
            wait_decision(what);
            if (!decided_accept || !decided_pair)
                fail({what, ": second pulse back not accepted by the pair rule"});
        end
        wait_slots(1.5);
        expect_locked(what);
        if (accepts != accepts_before + 1)
            fail($sformatf("%s: %0d accepts", what, accepts - accepts_before));
        else
            $display("%s: recovered %0.2f us after the first pulse back", what,
                     (good_time - first_pulse) / 1us);
        expect_leave(what, pulse_time);
    endtask

    int count_before, fallback_before;
    int phase_before, phase_after, pps_faults_before, decisions_before;

    // Phase of the slot counters just after a second boundary of the source.
    // A recovery on an on-time pulse gives the same phase every time.
    task automatic boundary_phase(output int phase);
        @(boundary);
        #1ns;
        phase = int'(timing.slot_in_second) * SLOT + int'(timing.slot_cycle);
    endtask

    // Expects the given number of PPS faults and candidate decisions since
    // the start of the case.
    task automatic expect_counts(input string what, input int faults, input int candidates);
        if (pps_faults != pps_faults_before + faults || decisions != decisions_before + candidates)
            fail($sformatf("%s: %0d PPS faults and %0d candidates, expected %0d and %0d", what,
                           pps_faults - pps_faults_before, decisions - decisions_before, faults,
                           candidates));
    endtask

    task automatic summary();
        if (LONG_OUTAGES)
            $display("timing_smoke outages: %0d passed, %0d failed", passed, failed);
        else if (SWEEPS)
            $display("timing_smoke sweeps: %0d passed, %0d failed", passed, failed);
        else
            $display("timing_smoke locked: %0d passed, %0d failed", passed, failed);
    endtask

    // locked group: faults, short outages and forced fallback
    task automatic locked_group();
        begin_case("first lock by the pair rule");
        wait_boundaries(1);
        wait_slots(2);
        if (reference_good)
            fail("locked on a single pulse after power-on");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("first lock");
        end_case();

        // a slot frame for a later slot goes out, one for the running slot is dropped
        begin_case("slot frame and late slot");
        count_before = commands_seen[0][0];
        send_slot(current_slot + 16'd2, 1'b0);
        wait_slots(0.5);
        send_slot(current_slot, 1'b1);
        wait_slots(0.5);
        if (commands_seen[0][0] != count_before + 1 || late != 1 || returns != 2)
            fail($sformatf("slot frames: %0d sent, %0d late, %0d returned",
                           commands_seen[0][0] - count_before, late, returns));
        end_case();

        // missing PPS, weights dropped in fallback, recovery on the next pulse
        begin_case("missing PPS");
        skip_next = 1'b1;
        wait_boundaries(1);
        expect_fault(boundary_time, "missing PPS");
        fallback_before = commands_seen[0][1];
        wait_slots(3);
        if (commands_seen[0][1] < fallback_before + 2)
            fail("flywheel slots sent no fallback frames");
        send_slot(current_slot + 16'd2, 1'b0);
        #100ns;
        if (dropped != 1 || returns != 3)
            fail("weights finished in fallback were not dropped");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after a missing PPS");
        end_case();

        // pulses at the edges of the window are taken without moving the phase
        begin_case("pulses 2 cycles late and early");
        wait_slots(2);
        shift_next = 2;
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("pulse 2 cycles late");
        shift_next = -2;
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("pulse 2 cycles early");
        end_case();

        // one cycle outside the window is a fault, and the next pulse recovers
        begin_case("pulse 3 cycles late");
        shift_next = 3;
        wait_boundaries(1);
        expect_fault(boundary_time, "pulse 3 cycles late");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after a late pulse");
        end_case();

        begin_case("pulse 3 cycles early");
        shift_next = -3;
        wait_boundaries(1);
        expect_fault(boundary_time - 24ns, "pulse 3 cycles early");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after an early pulse");
        end_case();

        // A pulse whose pps_high comes less than a slot after the missing-pulse
        // fault (3 cycles after the expected one) is no candidate, so the
        // on-time pulse after it recovers in the old phase.
        begin_case("missing PPS, then a pulse half a slot late");
        boundary_phase(phase_before);
        pps_faults_before = pps_faults;
        decisions_before  = decisions;
        shift_next = SLOT / 2;
        wait_boundaries(1);
        wait_slots(1);
        expect_counts("after the late pulse", 1, 0);
        if (reference_good)
            fail("reference good after the late pulse");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery on the on-time pulse");
        boundary_phase(phase_after);
        wait_slots(1.5);
        expect_counts("a second after recovery", 1, 1);
        if (phase_after != phase_before)
            fail($sformatf("phase moved from %0d to %0d cycles", phase_before, phase_after));
        expect_locked("on-time pulse after recovery");
        end_case();
        settle();

        // The rule at its edge: SLOT + 2 cycles late is one cycle short of a
        // slot after the fault, SLOT + 3 is a candidate, taken by the seconds
        // rule, and then the on-time pulse faults once.
        begin_case("missing PPS, then pulses a slot late");
        boundary_phase(phase_before);
        pps_faults_before = pps_faults;
        decisions_before  = decisions;
        shift_next = SLOT + 2;
        wait_boundaries(1);
        wait_slots(2);
        expect_counts("pulse SLOT + 2 cycles late", 1, 0);
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after the pulse SLOT + 2 cycles late");
        expect_counts("recovery after the pulse SLOT + 2 cycles late", 1, 1);
        shift_next = SLOT + 3;
        wait_boundaries(1);
        wait_slots(3.5);
        expect_counts("pulse SLOT + 3 cycles late", 2, 2);
        if (!decided_accept)
            fail("pulse SLOT + 3 cycles late not accepted");
        expect_locked("lock on the pulse SLOT + 3 cycles late");
        boundary_phase(phase_after);
        if (phase_after != (phase_before - SLOT - 3 + SECOND) % SECOND)
            fail($sformatf("phase %0d after the late lock, expected %0d", phase_after,
                           (phase_before - SLOT - 3 + SECOND) % SECOND));
        wait_slots(1);
        expect_counts("on-time pulse after the late lock", 3, 2);
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after the late lock");
        boundary_phase(phase_after);
        if (phase_after != phase_before)
            fail($sformatf("phase %0d after recovery, expected %0d", phase_after, phase_before));
        end_case();
        settle();

        // a glitch in mid-second, then a glitch while in fallback
        begin_case("glitches while locked and in fallback");
        glitch_cycle = cycle + 3 * SLOT + 500;
        @(glitch);
        expect_fault(glitch_time, "glitch while locked");
        count_before = rejected;
        glitch_cycle = cycle + 2 * SLOT;
        @(glitch);
        wait_slots(1);
        if (rejected != count_before + 1 || reference_good)
            fail("glitch in fallback was not rejected");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after glitches");
        end_case();

        begin_case("wrong seconds word");
        wrong_next = 1'b1;
        wait_boundaries(1);
        expect_fault(boundary_time, "wrong seconds word");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after a wrong seconds word");
        end_case();

        // 256 good toggles and one slot of presence come before a candidate
        begin_case("tim_clk stopped for 20 us");
        wait_slots(3.3);
        tim_running = 1'b0;
        expect_fault($realtime, "loss of tim_clk");
        #20us;
        tim_running = 1'b1;
        wait_boundaries(2);
        wait_slots(1.5);
        expect_locked("recovery after tim_clk returns");
        end_case();

        // forced fallback with a good reference
        begin_case("forced fallback");
        count_before = commands_seen[0][2];
        force_fallback = 1'b1;
        wait_slots(3);
        if (!fallback_active || commands_seen[0][2] != count_before + 1)
            fail("forced fallback");
        force_fallback = 1'b0;
        wait_slots(1.5);
        expect_locked("forced fallback released");
        end_case();

        // a frozen seconds word faults and is never accepted
        begin_case("frozen seconds word");
        freeze = 1'b1;
        wait_boundaries(1);
        expect_fault(boundary_time, "frozen seconds word");
        count_before = rejected;
        wait_boundaries(3);
        wait_slots(1.5);
        if (reference_good || rejected != count_before + 3)
            fail("frozen seconds word recovered");
        $display("frozen word rejected %0d times", rejected - count_before);
        end_case();
    endtask

    // outage group: power-on glitch and outages of thousands of seconds
    localparam int LONG = 6_000;
    localparam int EDGE = 4_000;

    logic [47:0] frozen_word;
    int          accepts_before, faults_before;

    task automatic outage_group();
        // The glitch takes the place of pulse 3, one second before the first
        // real pulse, so only its word keeps it from pairing with that pulse.
        begin_case("power-on glitch one second before the first pulse");
        glitch_framed = bad;
        glitch_word   = 48'(word_base + 3);
        glitch_cycle  = 3 * SECOND + 1;
        @(glitch);
        wait_slots(1);
        pps_on = 1'b1;
        if (reference_good || decisions != 1 || accepts != 0)
            fail($sformatf("glitch: %0d decisions, %0d accepts, reference good %b",
                           decisions, accepts, reference_good));
        wait_boundaries(1);
        wait_decision("first pulse after the glitch");
        if (reference_good || accepts != 0)
            fail("locked on the pulse after the glitch");
        wait_boundaries(1);
        wait_decision("second pulse after the glitch");
        if (!decided_accept || !decided_pair)
            fail("second pulse after the glitch not accepted by the pair rule");
        wait_slots(1.5);
        expect_locked("power-on glitch");
        $display("power-on glitch: rejected, lock %0.2f us after the second real pulse, %0.2f us after reset",
                 (good_time - pulse_time) / 1us, (good_time - 100ns) / 1us);
        expect_leave("power-on glitch", pulse_time);
        end_case();

        // PPS stops while tim_clk runs. The flywheel loses 0.6 s, so it counts
        // one second less than the word, inside the 1 s tolerance.
        begin_case("6,000 s without PPS, oscillator 100 ppm slow");
        tx_half = 4.0004;
        wait_slots(0.5);
        pps_on = 1'b0;
        wait_boundaries(1);
        expect_fault(boundary_time, "PPS stopped");
        wait_boundaries(LONG - 2);
        if (bad)
            word_base += 2;
        pps_on = 1'b1;
        expect_return("6,000 s without PPS", bad ? 3 : 1, 1, 1'b0);
        end_case();
        settle();

        // The endpoint goes away. The flywheel gains 0.6 s and counts one
        // second more than the word.
        begin_case("6,000 s with the endpoint off, oscillator 100 ppm fast");
        tx_half = 3.9996;
        wait_slots(3.3);
        endpoint_off();
        expect_fault($realtime, "endpoint off");
        wait_seconds(LONG - 4);
        if (bad)
            word_base -= 2;
        endpoint_on();
        expect_return("6,000 s with the endpoint off", bad ? -3 : -1, 1, 1'b0);
        end_case();
        settle();

        // Below 5,000 s the tolerance is 0 s, so a count one second off waits
        // for the pair rule.
        begin_case("4,000 s with the endpoint off, oscillator 150 ppm slow");
        tx_half = 4.0006;
        wait_slots(3.3);
        endpoint_off();
        expect_fault($realtime, "endpoint off");
        wait_seconds(EDGE - 4);
        if (bad)
            word_base -= 1;
        endpoint_on();
        expect_return("4,000 s with the endpoint off", bad ? 0 : 1, 0, 1'b1);
        end_case();
        settle();

        begin_case("endpoint returns with a corrected time after 6,000 s");
        tx_half = 4.0004;
        wait_slots(3.3);
        endpoint_off();
        expect_fault($realtime, "endpoint off");
        wait_seconds(LONG - 4);
        if (!bad)
            word_base += 1_000;
        endpoint_on();
        expect_return("corrected time", bad ? 1 : 1_001, 1, 1'b1);
        end_case();
        settle();

        // The endpoint comes back with the word that it sent last before the
        // outage, 6,000 s behind, and repeats it.
        begin_case("frozen stale word after 6,000 s");
        wait_slots(3.3);
        freeze = 1'b1;
        frozen_word = second_word;
        endpoint_off();
        expect_fault($realtime, "endpoint off");
        wait_seconds(LONG - 4);
        endpoint_on();
        if (bad)
            second_word = 48'(word_base + last_pulse + 2);
        accepts_before  = accepts;
        count_before    = rejected;
        fallback_before = commands_seen[0][1];
        wait_boundaries(5);
        wait_slots(1.5);
        if (accepts != accepts_before || reference_good || !fallback_active)
            fail("frozen word accepted");
        if (rejected != count_before + 5)
            fail($sformatf("%0d of 5 frozen pulses rejected", rejected - count_before));
        if (commands_seen[0][1] < fallback_before + 5 * SLOTS - 2)
            fail($sformatf("%0d fallback frames in 5 flywheel seconds", commands_seen[0][1] - fallback_before));
        $display("frozen stale word %0d: rejected %0d times, %0d fallback frames, fallback %b",
                 frozen_word, rejected - count_before, commands_seen[0][1] - fallback_before, fallback_active);
        end_case();

        // The word moves again and is taken, then freezes at once. The new
        // outage starts with a tolerance of 0 s, so the frozen word is never
        // taken again (the failing case of the 2 s window).
        begin_case("word freezes right after recovery");
        freeze = 1'b0;
        wait_boundaries(1);
        wait_decision("word moving again");
        if (!decided_accept)
            fail("moving word after the frozen one not accepted");
        if (!bad)
            freeze = 1'b1;
        wait_slots(1.5);
        expect_locked("word moving again");
        accepts_before = accepts;
        faults_before  = seconds_faults;
        count_before   = rejected;
        wait_boundaries(1);
        wait_slots(1);
        if (seconds_faults != faults_before + 1 || reference_good)
            fail("repeated word did not fault the lock");
        wait_boundaries(4);
        wait_slots(1.5);
        if (accepts != accepts_before || reference_good || !fallback_active)
            fail("repeated word accepted after the fault");
        if (rejected != count_before + 4)
            fail($sformatf("%0d of 4 repeated pulses rejected", rejected - count_before));
        $display("word frozen after recovery: %0d seconds fault, rejected %0d times, fallback %b",
                 seconds_faults - faults_before, rejected - count_before, fallback_active);
        end_case();
        settle();
    endtask

    // sweep group: recovery ticks just after a flywheel boundary, and
    // finished slots that meet a slot boundary

    // tx_clk cycles as the sequencer sees them. A boundary counts as a tick
    // when the tick came two cycles before slot_tick, since the sequencer
    // registers the tick before it acts on it.
    longint tx_cycle = 0;
    longint tick_boundary_cycle = -1, flywheel_boundary_cycle = -1;
    longint boundary_cycles[$];
    longint recovery_cycle = -1, recovery_tick_cycle = -1, recovery_flywheel_cycle = -1;
    longint done_first_cycle = -1;
    longint copy_end_cycle = -1;
    logic   copy_end_seen = 1'b0;
    logic   tick_taken = 1'b0, tick_taken_earlier = 1'b0;
    int     normal_fallback_commands = 0, recovery_commands = 0, copy_commands = 0;

    always @(posedge tx_clk) begin
        if (slot_tick) begin
            boundary_cycles.push_back(tx_cycle);
            if (tick_taken_earlier)
                tick_boundary_cycle = tx_cycle;
            else
                flywheel_boundary_cycle = tx_cycle;
        end
        if (c_recovery) begin
            recovery_cycle          = tx_cycle;
            recovery_tick_cycle     = tick_boundary_cycle;
            recovery_flywheel_cycle = flywheel_boundary_cycle;
        end
        if (slot_done_valid && done_first_cycle < 0)
            done_first_cycle = tx_cycle;
        if (copy_end_seen && !sequencer.table_pending)
            copy_end_cycle = tx_cycle;
        copy_end_seen = sequencer.table_pending;

        // fallback and abort commands decided from the recovery boundary on,
        // and those decided in normal mode
        if (c_recovery)
            recovery_commands = 0;
        if (command_valid != '0 && command_kind != mimo_pkg::FRAME_SLOT) begin
            recovery_commands++;
            if (!fallback_before_edge)
                normal_fallback_commands++;
            if (debug)
                $display("%0t command %0d, cycle %0d, fallback %b", $realtime, command_kind, tx_cycle,
                         fallback_before_edge);
        end
        // no command may leave while a copy is owed or running
        if (command_valid != '0 && sequencer.table_pending)
            copy_commands++;
        tick_taken_earlier = tick_taken;
        tick_taken         = tick_valid_tx && reference_good;
        tx_cycle++;
    end

    // The oscillator error sets the drift of the flywheel against the next
    // tick, about SLOT x 11 x error cycles after a missing PPS and the
    // recovery a second later. The bench aims at each offset and steps the
    // error by what it measured, because the crossing adds a cycle either way.
    localparam int RECOVERY_FIRST  = 1;
    localparam int RECOVERY_LAST   = 25;
    localparam int RECOVERY_TRIES  = 5;

    real drift_per_error = 11.0 * SLOT;
    real tx_error        = 0.0;

    task automatic recovery_after_flywheel(input int offset);
        int  measured;
        bit  placed;
        placed = 1'b0;
        for (int attempt = 0; attempt < RECOVERY_TRIES && !placed; attempt++) begin
            longint recoveries_before;
            tx_half = 4.0 / (1.0 + tx_error);
            wait_slots(0.5);
            recoveries_before = recoveries;
            normal_fallback_commands = 0;
            skip_next = 1'b1;
            wait_boundaries(1);
            for (int i = 0; i < 3 * SECOND && recoveries == recoveries_before; i++)
                @(posedge tx_clk);
            if (recoveries == recoveries_before) begin
                fail("no recovery within three seconds of the missing PPS");
                return;
            end

            wait_slots(0.5);
            measured = int'(recovery_tick_cycle - recovery_flywheel_cycle);
            if (debug)
                $display("%0t aim %0d, tick %0d cycles after the flywheel boundary, error %0.1f ppm",
                         $realtime, offset, measured, tx_error * 1.0e6);
            if (measured == offset) begin
                placed = 1'b1;
                if (recovery_commands != 0 || !reference_good || fallback_active)
                    fail($sformatf("tick %0d cycles after the flywheel boundary: %0d fallback or abort commands from the recovery boundary on (%0d in normal mode), reference good %b, fallback %b",
                                   measured, recovery_commands, normal_fallback_commands, reference_good,
                                   fallback_active));
                else
                    $display("recovery tick %0d cycles after a flywheel boundary: no fallback command from the recovery on",
                             measured);
            end
            // next aim, from what this one gave
            tx_error = tx_error + real'(offset - measured) / drift_per_error;
        end
        if (!placed)
            fail($sformatf("the recovery tick could not be put %0d cycles after a flywheel boundary in %0d tries",
                           offset, RECOVERY_TRIES));
        tx_error = tx_error + 1.0 / drift_per_error;
    endtask

    // A finished slot whose valid rises in the given cycle against the slot
    // boundary. It must go out on both links and its buffer must come back.
    localparam int MEETING_TRIES = 6;

    task automatic slot_done_at_boundary(input int offset);
        longint last_tick, step, aim;
        int     slots_before[2], returns_before, late_before, owed_before;
        bit     placed;
        placed = 1'b0;
        for (int attempt = 0; attempt < MEETING_TRIES && !placed; attempt++) begin
            longint boundary_seen;
            int     boundary_count;
            wait_slots(0.3);
            @(negedge tx_clk);
            if (boundary_cycles.size() < 2) begin
                fail("no two slot boundaries to aim at");
                return;
            end
            last_tick = boundary_cycles[boundary_cycles.size() - 1];
            step      = last_tick - boundary_cycles[boundary_cycles.size() - 2];
            aim       = last_tick + step + offset;
            boundary_count = boundary_cycles.size();
            slots_before   = '{commands_seen[0][0], commands_seen[1][0]};
            returns_before = returns;
            late_before    = late;
            owed_before    = copy_commands;

            while (tx_cycle < aim)
                @(negedge tx_clk);
            done_first_cycle = -1;
            slot_done_valid  = 1'b1;
            slot_done_target = current_slot + 16'd2;
            slot_done_buffer = 1'b0;
            // The bad input offers a slot whose target slot has begun.
            if (bad)
                slot_done_target = current_slot;
            @(negedge tx_clk);
            while (!slot_done_ready)
                @(negedge tx_clk);
            slot_done_valid = 1'b0;

            wait_slots(0.4);
            if (boundary_cycles.size() <= boundary_count) begin
                fail("no slot boundary after the aim");
                return;
            end
            boundary_seen = boundary_cycles[boundary_count];
            if (done_first_cycle - boundary_seen != offset) begin
                if (debug)
                    $display("%0t aim %0d, slot done %0d cycles from the boundary", $realtime, offset,
                             done_first_cycle - boundary_seen);
                continue;
            end
            placed = 1'b1;
            if (commands_seen[0][0] != slots_before[0] + 1 || commands_seen[1][0] != slots_before[1] + 1
                    || returns != returns_before + 1 || late != late_before || copy_commands != owed_before)
                fail($sformatf("slot done %0d cycles from a boundary: %0d and %0d slot frames on the links, %0d buffers returned, %0d late, %0d commands while a copy was owed",
                               offset, commands_seen[0][0] - slots_before[0], commands_seen[1][0] - slots_before[1],
                               returns - returns_before, late - late_before, copy_commands - owed_before));
            else
                $display("slot done %0d cycles from a boundary: slot frame on both links, buffer returned", offset);
        end
        if (!placed)
            fail($sformatf("a finished slot could not be put %0d cycles from a boundary in %0d tries", offset,
                           MEETING_TRIES));
    endtask

    // The bridge holds the copy while a frame writes FALLBACK. Here the
    // hold covers the boundary and ends 40 cycles after it, and a finished
    // slot's valid rises in the given cycle against the end of the hold,
    // where the delayed copy starts.
    // Offers a finished slot and withdraws it once taken, whatever the
    // caller waits for meanwhile.
    task automatic offer_slot(input logic [15:0] target);
        slot_done_valid  = 1'b1;
        slot_done_target = target;
        slot_done_buffer = 1'b0;
        fork
            begin
                @(negedge tx_clk);
                while (!slot_done_ready)
                    @(negedge tx_clk);
                slot_done_valid = 1'b0;
            end
        join_none
    endtask

    task automatic slot_done_at_delayed_copy(input int offset);
        longint aim, release_cycle;
        int     slots_before[2], returns_before, late_before, commands_before, boundary_count;
        bit     placed;
        placed = 1'b0;
        for (int attempt = 0; attempt < MEETING_TRIES && !placed; attempt++) begin
            wait_slots(0.3);
            @(negedge tx_clk);
            aim = boundary_cycles[boundary_cycles.size() - 1] + boundary_cycles[boundary_cycles.size() - 1]
                  - boundary_cycles[boundary_cycles.size() - 2];
            boundary_count  = boundary_cycles.size();
            slots_before    = '{commands_seen[0][0], commands_seen[1][0]};
            returns_before  = returns;
            late_before     = late;
            commands_before = copy_commands;

            while (tx_cycle < aim - 5)
                @(negedge tx_clk);
            table_settled = 1'b0;
            release_cycle = aim + 40;
            while (tx_cycle < release_cycle + (offset < 0 ? offset : 0))
                @(negedge tx_clk);
            if (offset < 0)
                offer_slot(bad ? current_slot : current_slot + 16'd2);
            while (tx_cycle < release_cycle)
                @(negedge tx_clk);
            table_settled = 1'b1;
            while (tx_cycle < release_cycle + offset)
                @(negedge tx_clk);
            if (offset >= 0)
                offer_slot(bad ? current_slot : current_slot + 16'd2);

            wait_slots(0.4);
            if (slot_done_valid) begin
                fail("finished slot never taken");
                return;
            end
            // the boundary must have fallen inside the hold
            if (boundary_cycles.size() <= boundary_count || boundary_cycles[boundary_count] < aim - 4
                    || boundary_cycles[boundary_count] >= release_cycle) begin
                if (debug)
                    $display("%0t hold missed the boundary", $realtime);
                continue;
            end
            placed = 1'b1;
            if (commands_seen[0][0] != slots_before[0] + 1 || commands_seen[1][0] != slots_before[1] + 1
                    || returns != returns_before + 1 || late != late_before || copy_commands != commands_before)
                fail($sformatf("slot done %0d cycles from the delayed copy's start: %0d and %0d slot frames on the links, %0d buffers returned, %0d late, %0d commands while a copy was owed",
                               offset, commands_seen[0][0] - slots_before[0], commands_seen[1][0] - slots_before[1],
                               returns - returns_before, late - late_before, copy_commands - commands_before));
            else
                $display("slot done %0d cycles from the delayed copy's start: slot frame on both links, no command while the copy was owed, buffer returned",
                         offset);
        end
        if (!placed)
            fail($sformatf("the hold could not be put over a boundary in %0d tries", MEETING_TRIES));
    endtask

    // The same hold, with the slot's valid rising in the given cycle against
    // the cycle in which the delayed copy's last word is written and
    // table_pending falls. The aim is corrected by the offset measured.
    task automatic slot_done_at_copy_end(input int offset);
        longint aim, release_cycle, end_before;
        int     slots_before[2], returns_before, late_before, commands_before, boundary_count;
        int     copy_length;
        bit     placed;
        placed      = 1'b0;
        copy_length = 19;
        for (int attempt = 0; attempt < MEETING_TRIES && !placed; attempt++) begin
            wait_slots(0.3);
            @(negedge tx_clk);
            aim = boundary_cycles[boundary_cycles.size() - 1] + boundary_cycles[boundary_cycles.size() - 1]
                  - boundary_cycles[boundary_cycles.size() - 2];
            boundary_count  = boundary_cycles.size();
            slots_before    = '{commands_seen[0][0], commands_seen[1][0]};
            returns_before  = returns;
            late_before     = late;
            commands_before = copy_commands;
            end_before      = copy_end_cycle;

            while (tx_cycle < aim - 5)
                @(negedge tx_clk);
            table_settled = 1'b0;
            release_cycle = aim + 40;
            while (tx_cycle < release_cycle)
                @(negedge tx_clk);
            table_settled = 1'b1;
            done_first_cycle = -1;
            while (tx_cycle < release_cycle + copy_length + offset)
                @(negedge tx_clk);
            offer_slot(bad ? current_slot : current_slot + 16'd2);

            wait_slots(0.4);
            if (slot_done_valid) begin
                fail("finished slot never taken");
                return;
            end
            if (boundary_cycles.size() <= boundary_count || boundary_cycles[boundary_count] < aim - 4
                    || boundary_cycles[boundary_count] >= release_cycle || copy_end_cycle == end_before) begin
                if (debug)
                    $display("%0t hold missed the boundary", $realtime);
                continue;
            end
            if (done_first_cycle - copy_end_cycle != offset) begin
                if (debug)
                    $display("%0t aim %0d, slot done %0d cycles from the copy's end", $realtime, offset,
                             done_first_cycle - copy_end_cycle);
                copy_length = copy_length + offset - int'(done_first_cycle - copy_end_cycle);
                continue;
            end
            placed = 1'b1;
            if (commands_seen[0][0] != slots_before[0] + 1 || commands_seen[1][0] != slots_before[1] + 1
                    || returns != returns_before + 1 || late != late_before || copy_commands != commands_before)
                fail($sformatf("slot done %0d cycles from the delayed copy's end: %0d and %0d slot frames on the links, %0d buffers returned, %0d late, %0d commands while a copy was owed",
                               offset, commands_seen[0][0] - slots_before[0], commands_seen[1][0] - slots_before[1],
                               returns - returns_before, late - late_before, copy_commands - commands_before));
            else
                $display("slot done %0d cycles from the delayed copy's end (%0d cycles after the hold): slot frame on both links, no command while the copy was owed, buffer returned",
                         offset, copy_end_cycle - release_cycle);
        end
        if (!placed)
            fail($sformatf("a finished slot could not be put %0d cycles from a delayed copy's end in %0d tries",
                           offset, MEETING_TRIES));
    endtask

    task automatic sweep_group();
        begin_case("first lock by the pair rule");
        wait_boundaries(2);
        wait_slots(1.5);
        expect_locked("first lock");
        end_case();

        for (int offset = -3; offset <= 3; offset++) begin
            begin_case($sformatf("finished slot %0d cycles from a slot boundary", offset));
            slot_done_at_boundary(offset);
            end_case();
        end

        for (int offset = -3; offset <= 3; offset++) begin
            begin_case($sformatf("finished slot %0d cycles from the start of a delayed copy", offset));
            slot_done_at_delayed_copy(offset);
            end_case();
        end

        for (int offset = -3; offset <= 3; offset++) begin
            begin_case($sformatf("finished slot %0d cycles from the end of a delayed copy", offset));
            slot_done_at_copy_end(offset);
            end_case();
        end

        // The bad input forces fallback for a cycle after each recovery.
        tx_error = real'(RECOVERY_FIRST) / drift_per_error;
        for (int offset = RECOVERY_FIRST; offset <= RECOVERY_LAST; offset++) begin
            begin_case($sformatf("recovery tick %0d cycles after a flywheel boundary", offset));
            if (bad)
                fork
                    begin
                        @(posedge c_recovery);
                        @(negedge tx_clk);
                        force_fallback = 1'b1;
                        @(negedge tx_clk);
                        force_fallback = 1'b0;
                    end
                join_none
            recovery_after_flywheel(offset);
            disable fork;
            if (bad)
                settle();
            end_case();
        end
        tx_half = 4.0004;
    endtask

    initial begin
        #100ns;
        @(posedge tx_clk) tx_reset <= 1'b0;
        @(posedge sclk) sclk_reset <= 1'b0;

        if (LONG_OUTAGES)
            outage_group();
        else if (SWEEPS)
            sweep_group();
        else
            locked_group();

        $display("link 0 took %0d slot, %0d fallback and %0d abort commands; %0d recoveries",
                 commands_seen[0][0], commands_seen[0][1], commands_seen[0][2], recoveries);
        summary();
        if (failed != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

    initial begin
        #(LONG_OUTAGES ? 600ms : SWEEPS ? 40ms : 5ms);
        $display("FAIL: time-out in %s", case_name);
        failed++;
        summary();
        $fatal(1, "time-out");
    end
endmodule
