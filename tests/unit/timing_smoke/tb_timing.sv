// Smoke test of slot timing, the reference monitor and the link sequencer
// with short slots (1,000 cycles, 10 per second): first lock, slot frames,
// missing, stray, glitched and wrong-seconds PPS, loss of tim_clk, recovery,
// and a frozen seconds word that must not recover.
`timescale 1ns / 1ps
module tb_timing;
    localparam int SLOT   = 1_000;
    localparam int SECOND = 10_000;
    localparam int SLOTS  = SECOND / SLOT;
    localparam realtime FLAG_LIMIT = 10us;

    // clocks: tx_clk runs 100 ppm slow against the reference
    logic tim_free = 1'b0, tim_running = 1'b1, tx_clk = 1'b0, sclk = 1'b0;
    logic tim_clk;

    always #4.0    tim_free = ~tim_free;
    always #4.0004 tx_clk = ~tx_clk;
    always #4.0    sclk = #1.3 ~sclk;

    logic tim_running_gate = 1'b1;
    always @(negedge tim_free) tim_running_gate <= tim_running;
    assign tim_clk = tim_free && tim_running_gate;

    logic tx_reset = 1'b1, sclk_reset = 1'b1;
    logic tim_reset, tim_hold;

    // tim domain reset as clock_reset builds it
    reset_sync tim_sync (.clk(tim_clk), .async_reset(tx_reset || tim_hold), .reset(tim_reset));

    logic [3:0] tim_divider = '0;
    always @(posedge tim_clk) tim_divider <= tim_divider + 1'b1;

    // PPS source on the free-running reference clock. Pulse n belongs to the
    // second starting at cycle n x SECOND and may be moved by shift_next.
    longint      cycle = 0;
    logic [47:0] second_word = 48'd5000;
    logic [49:0] frame;
    int          frame_left = 0;
    logic        pps_line = 1'b0;
    logic        skip_next = 1'b0, wrong_next = 1'b0, freeze = 1'b0;
    int          shift_next = 0;
    longint      last_pulse = 0;
    longint      glitch_cycle = -1;
    realtime     boundary_time, glitch_time;
    event        boundary, glitch;

    // +bad steps the seconds by two, so no pair of pulses can lock
    bit bad;
    initial bad = $test$plusargs("bad");

    always @(posedge tim_free) begin
        longint pulse;
        cycle <= cycle + 1;
        if (cycle % SECOND == 0 && cycle > 0) begin
            boundary_time = $realtime;
            -> boundary;
        end
        pulse = (cycle - shift_next) / SECOND;
        if ((cycle - shift_next) % SECOND == 0 && cycle > shift_next && pulse > last_pulse) begin
            last_pulse = pulse;
            if (!freeze)
                second_word = 48'd5000 + 48'(bad ? 2 * pulse : pulse);
            shift_next <= 0;
            if (skip_next) begin
                skip_next <= 1'b0;
            end else begin
                frame      <= {2'b10, wrong_next ? second_word + 48'd7 : second_word};
                frame_left <= 50;
                wrong_next <= 1'b0;
            end
        end
        if (frame_left > 0) begin
            pps_line   <= frame[49];
            frame      <= {frame[48:0], 1'b0};
            frame_left <= frame_left - 1;
        end else begin
            pps_line <= cycle == glitch_cycle;
            if (cycle == glitch_cycle) begin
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
        .src_clk(tim_clk), .src_reset(tim_reset), .src_valid(tick_valid), .src_ready(tick_ready),
        .src_data({tick_slot, tick_seconds, tick_sis}),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_valid(tick_valid_tx), .dst_ready(1'b1),
        .dst_data({tick_slot_tx, tick_seconds_tx, tick_sis_tx})
    );

    handshake_cross #(.WIDTH(54)) event_cross (
        .src_clk(tim_clk), .src_reset(tim_reset), .src_valid(event_valid), .src_ready(event_ready),
        .src_data({event_kind, event_word, event_pair}),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_valid(event_valid_tx),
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

    ref_monitor #(.SLOTS_PER_SECOND(SLOTS), .SECONDS_PER_STEP(10_000)) monitor (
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

    link_sequencer #(.CYCLES_PER_SLOT(SLOT), .SLOTS_PER_SECOND(SLOTS)) sequencer (
        .tx_clk, .tx_reset,
        .tick_valid(tick_valid_tx), .tick_slot(tick_slot_tx), .tick_seconds(tick_seconds_tx),
        .tick_slot_in_second(tick_sis_tx),
        .reference_good, .force_fallback,
        .slot_done_valid, .slot_done_ready, .slot_done_target, .slot_done_buffer,
        .buffer_return_valid, .buffer_return_id,
        .fallback_table, .fallback_weights,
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
            .src_clk(tx_clk), .src_reset(tx_reset), .src_valid(command_valid[l]),
            .src_ready(command_ready[l]),
            .src_data({command_kind, command_target, command_buffer, command_flags}),
            .dst_clk(sclk), .dst_reset(sclk_reset), .dst_valid(valid), .dst_ready(1'b1),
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

    // checks
    int      errors = 0;
    int      commands_seen [2][3];
    int      returns = 0, recoveries = 0, rejected = 0, late = 0, dropped = 0;
    logic    reference_before = 1'b0;
    realtime fall_time = 0, abort_time = 0;

    task automatic fail(input string message);
        $display("FAIL at %0t: %s", $realtime, message);
        errors++;
    endtask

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

    always @(posedge tx_clk) begin
        reference_before <= reference_good;
        if (debug && reference_before != reference_good)
            $display("%0t reference_good %b", $realtime, reference_good);
        if (reference_before && !reference_good)
            fall_time = $realtime;
        returns    += int'(buffer_return_valid);
        recoveries += int'(c_recovery);
        rejected   += int'(c_rejected);
        late       += int'(c_late);
        dropped    += int'(c_drop);
    end

    task automatic wait_boundaries(input int count);
        repeat (count) @(boundary);
    endtask

    task automatic wait_slots(input real count);
        #(count * 8us);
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

    int count_before, fallback_before;

    initial begin
        #100ns;
        @(posedge tx_clk) tx_reset <= 1'b0;
        @(posedge sclk) sclk_reset <= 1'b0;

        // first lock needs two pulses one second apart
        wait_boundaries(1);
        wait_slots(2);
        if (reference_good)
            fail("locked on a single pulse after power-on");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("first lock");

        // a slot frame for a later slot goes out, one for the running slot is dropped
        count_before = commands_seen[0][0];
        send_slot(current_slot + 16'd2, 1'b0);
        wait_slots(0.5);
        send_slot(current_slot, 1'b1);
        wait_slots(0.5);
        if (commands_seen[0][0] != count_before + 1 || late != 1 || returns != 2)
            fail($sformatf("slot frames: %0d sent, %0d late, %0d returned",
                           commands_seen[0][0] - count_before, late, returns));

        // missing PPS, weights dropped in fallback, recovery on the next pulse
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

        // pulses at the edges of the window are taken without moving the phase
        wait_slots(2);
        shift_next = 2;
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("pulse 2 cycles late");
        shift_next = -2;
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("pulse 2 cycles early");

        // one cycle outside the window is a fault, and the next pulse recovers
        shift_next = 3;
        wait_boundaries(1);
        expect_fault(boundary_time, "pulse 3 cycles late");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after a late pulse");
        shift_next = -3;
        wait_boundaries(1);
        expect_fault(boundary_time - 24ns, "pulse 3 cycles early");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after an early pulse");

        // a glitch in mid-second, then a glitch while in fallback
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

        // wrong seconds word
        wrong_next = 1'b1;
        wait_boundaries(1);
        expect_fault(boundary_time, "wrong seconds word");
        wait_boundaries(1);
        wait_slots(1.5);
        expect_locked("recovery after a wrong seconds word");

        // tim_clk stops for 30 us
        wait_slots(3.3);
        tim_running = 1'b0;
        expect_fault($realtime, "loss of tim_clk");
        #20us;
        tim_running = 1'b1;
        // 256 good toggles and one slot of presence come before a candidate
        wait_boundaries(2);
        wait_slots(1.5);
        expect_locked("recovery after tim_clk returns");

        // forced fallback with a good reference
        count_before = commands_seen[0][2];
        force_fallback = 1'b1;
        wait_slots(3);
        if (!fallback_active || commands_seen[0][2] != count_before + 1)
            fail("forced fallback");
        force_fallback = 1'b0;
        wait_slots(1.5);
        expect_locked("forced fallback released");

        // a frozen seconds word faults and is never accepted
        freeze = 1'b1;
        wait_boundaries(1);
        expect_fault(boundary_time, "frozen seconds word");
        count_before = rejected;
        wait_boundaries(3);
        wait_slots(1.5);
        if (reference_good || rejected != count_before + 3)
            fail("frozen seconds word recovered");
        $display("frozen word rejected %0d times", rejected - count_before);

        $display("link 0 took %0d slot, %0d fallback and %0d abort commands; %0d recoveries",
                 commands_seen[0][0], commands_seen[0][1], commands_seen[0][2], recoveries);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "%0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "time-out");
    end
endmodule
