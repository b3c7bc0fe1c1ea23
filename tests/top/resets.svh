// Domain resets of tb_top for the resets and short runs, each with an access in the first cycle after it

    localparam int RESETS_SLOTS = 64;
    localparam real DP_CYCLE_PS = 10_666.67;
    localparam real GUARD_PS    = 20_000 * DP_CYCLE_PS;

    realtime sel_reset_rise[$], sel_reset_fall[$];

    always @(posedge dut.sel_reset) sel_reset_rise.push_back($realtime);
    always @(negedge dut.sel_reset) sel_reset_fall.push_back($realtime);

    // The case's slots are taken in order. A slot whose pace point has passed
    // is not sent and is expected lost.
    int reset_slot_index = 10;

    task automatic next_slot(input string purpose, output int target);
        target = -1;
        while (reset_slot_index < slot_targets.size()
               && slots_until(local_slot(lock_pulse, endpoint.cycle), slot_targets[reset_slot_index]) <= PACE_SLOTS) begin
            note($sformatf("slot %0d not sent, its time passed", slot_targets[reset_slot_index]));
            slot_rule[slot_targets[reset_slot_index]] = SLOT_LOST;
            reset_slot_index++;
        end
        check(reset_slot_index < slot_targets.size(), $sformatf("the case has a slot left for %s", purpose));
        if (reset_slot_index < slot_targets.size()) target = slot_targets[reset_slot_index++];
    endtask

    task automatic wait_in_payload(input int target);
        realtime start;
        start = $realtime;
        while (!(receiver0.in_payload && receiver1.in_payload && int'(receiver0.current_target) == target
                 && int'(receiver1.current_target) == target) && $realtime - start < 6.0 * SLOT_PS)
            #(200_000.0);
        check(receiver0.in_payload && receiver1.in_payload, $sformatf("slot %0d frame in its payload", target));
    endtask

    // Link status words around a link's own reset. The probe word starts in
    // the first sclk cycle after the reset ends and must be ignored, since
    // the receiver first waits for 20 idle bit times. The word after it,
    // sent 22 bit times after the probe's stop bit, must be taken.
    bit      status_probe_armed[2] = '{1'b0, 1'b0};
    realtime status_probe_at[2] = '{-1.0, -1.0};
    realtime status_probe_end[2] = '{-1.0, -1.0};

    function automatic logic [15:0] probe_word(input int link, input bit taken);
        logic [1:0] state;
        state = (link == 0) ? 2'd1 : 2'd2;
        return status_sender0.status_word(state, 1'b0, 1'b0, 1'b0, 1'b0,
                                          taken ? 8'(8'h5B + link) : 8'(8'h66 + link));
    endfunction

    always @(negedge dut.sclk_left_reset)
        if (status_probe_armed[0]) begin
            status_probe_armed[0] = 1'b0;
            status_probe_at[0] = $realtime;
            status_sender0.send_word(probe_word(0, 1'b0), 1'b1);
            status_probe_end[0] = $realtime;
        end

    always @(negedge dut.sclk_right_reset)
        if (status_probe_armed[1]) begin
            status_probe_armed[1] = 1'b0;
            status_probe_at[1] = $realtime;
            status_sender1.send_word(probe_word(1, 1'b0), 1'b1);
            status_probe_end[1] = $realtime;
        end

    task automatic force_link_lock(input int link, input bit low);
        if (link == 0) begin
            if (low) force dut.clocks.link_pll_left.LOCK = 1'b0;
            else release dut.clocks.link_pll_left.LOCK;
        end else begin
            if (low) force dut.clocks.link_pll_right.LOCK = 1'b0;
            else release dut.clocks.link_pll_right.LOCK;
        end
    endtask

    // One link alone reset through its PLL's lock, while a slot frame is in
    // its payload on both links, or between frames for a target of -1. The
    // other link must be aborted at once, both links must hold the marked
    // fallback for that slot, and weights return at the next boundary.
    task automatic one_link_alone(input int link, input int target);
        int other, link_resets_before[2];
        logic [31:0] status_before, status_after;
        bit ok_before, ok_after;
        realtime reset_at, start, back_at;

        other = 1 - link;
        read_register(16'h001E + 16'(link), status_before, ok_before);
        check(ok_before, $sformatf("link %0d status register answered before its reset", link));
        if (target >= 0) begin
            wait_in_payload(target);
            #(10_000_000.0);
        end
        reset_at = $realtime;
        link_resets_before = '{link_reset_rise[0].size(), link_reset_rise[1].size()};
        status_probe_armed[link] = 1'b1;
        force_link_lock(link, 1'b1);
        #(10_000_000.0);
        check(dut.fallback_active === 1'b1, $sformatf("fallback active while link %0d is in reset", link));
        force_link_lock(link, 1'b0);
        if (target >= 0) slot_rule[target] = SLOT_NO_WEIGHTS;
        start = $realtime;
        while (link_reset_fall[link].size() <= link_resets_before[link] && $realtime - start < SLOT_PS) #(100_000.0);
        while (dut.fallback_active !== 1'b0 && $realtime - start < 3.0 * SLOT_PS) #(100_000.0);
        back_at = $realtime;
        one_link_reset_from.push_back(reset_at);
        one_link_reset_to.push_back(back_at);
        check(link_reset_rise[link].size() == link_resets_before[link] + 1
              && link_reset_fall[link].size() == link_resets_before[link] + 1
              && link_reset_rise[other].size() == link_resets_before[other],
              $sformatf("link %0d reset %0d times and link %0d %0d times by link %0d's PLL lock", link,
                        link_reset_rise[link].size() - link_resets_before[link], other,
                        link_reset_rise[other].size() - link_resets_before[other], link));
        if (link_reset_fall[link].size() > link_resets_before[link]) begin
            realtime link_back;
            link_back = link_reset_fall[link][link_reset_fall[link].size() - 1];
            check(dut.fallback_active === 1'b0 && back_at - link_back < SLOT_PS + 2_000_000.0,
                  $sformatf("weights again %.3f us after link %0d left reset", (back_at - link_back) / 1.0e6, link));
            for (int l = 0; l < 2; l++) begin
                LinkFrame cut, first, second;
                if (target >= 0) begin
                    cut = first_frame_after(l, reset_at - 60_000_000.0);
                    first = (cut == null) ? null : first_frame_after(l, cut.sync_time);
                    check(cut != null && cut.aborted && int'(cut.target) == target,
                          $sformatf("link %0d frame of slot %0d cut after link %0d's reset", l, target, link));
                end else begin
                    first = first_frame_after(l, reset_at);
                end
                second = (first == null) ? null : first_frame_after(l, first.sync_time);
                check(first != null && second != null && is_fallback(first) && is_fallback(second)
                      && !first.aborted && !second.aborted && first.flags == 16'h0005 && second.flags == 16'h0005,
                      $sformatf("link %0d sends the marked fallback frame twice after link %0d's reset", l, link));
                if (l == other && first != null)
                    check(first.header_time < link_back,
                          $sformatf("link %0d marked %.3f us after link %0d's lock dropped, %.3f us before link %0d left reset",
                                    l, (first.header_time - reset_at) / 1.0e6, link, (link_back - first.header_time) / 1.0e6,
                                    link));
                if (first != null)
                    note($sformatf("link %0d reset alone: link %0d marked %.3f us after the lock dropped", link, l,
                                   (first.header_time - reset_at) / 1.0e6));
            end
            note($sformatf("link %0d reset alone: in reset for %.3f us, weights again %.3f us after it", link,
                           (link_back - link_reset_rise[link][link_reset_rise[link].size() - 1]) / 1.0e6,
                           (back_at - link_back) / 1.0e6));
        end

        // the probe word and the word after it
        start = $realtime;
        while (status_probe_end[link] < reset_at && $realtime - start < 2.0 * SLOT_PS) #(1_000_000.0);
        check(status_probe_end[link] > reset_at, $sformatf("link %0d probe word sent after the reset", link));
        if (status_probe_end[link] <= reset_at) return;
        while ($realtime < status_probe_end[link] + 19.0 * 1_000_000.0) #(1_000_000.0);
        if (link == 0) status_sender0.send_word(probe_word(0, 1'b1), 1'b1);
        else status_sender1.send_word(probe_word(1, 1'b1), 1'b1);
        status_word_sent(link, probe_word(link, 1'b1), 1'b1);
        read_register(16'h001E + 16'(link), status_after, ok_after);
        note($sformatf("link %0d status register %08h before its reset, %08h after, probe word from %.3f us after the reset ended",
                       link, status_before, status_after,
                       (status_probe_at[link] - link_reset_fall[link][link_reset_fall[link].size() - 1]) / 1.0e6));
        // The bad input expects the probe word counted.
        check(ok_after && status_after[31:24] == 8'(status_before[31:24] + (bad_input ? 2 : 1))
              && status_after[23:16] == status_before[23:16] && status_after[15:0] == probe_word(link, 1'b1),
              $sformatf("link %0d: the word that starts in the first sclk cycle after the reset is ignored and the next one taken (%08h, before %08h)",
                        link, status_after, status_before));
    endtask

    // The lost-slot count, read around a lane reset
    task automatic read_dropped(input string label, output logic [31:0] value);
        bit ok;
        read_register(16'h001D, value, ok);
        check(ok, $sformatf("0x001D answered %s", label));
    endtask

    // dp reset alone, forced at dp_sync's input, since every other source
    // of dp_reset is also one of sel_reset. It must reset sel too. Slots A
    // and B compute when it comes, and slot C's close word waits at the
    // lanes' port because A and B hold both link weight buffers. All three
    // are lost and counted once each. Slot D closes while dp is held, so its
    // close word waits at the port when the reset ends and is taken after
    // the guard time.
    realtime close_seen_at = -1.0;
    bit      close_watch = 1'b0;

    always @(posedge dut.dp_clk)
        if (close_watch && dut.dp_reset === 1'b0 && dut.gen_lanes.lanes.control.closed_valid === 1'b1) begin
            close_watch = 1'b0;
            close_seen_at = $realtime;
        end

    task automatic dp_alone();
        int first, second, waiting, held, after, accepted_before, dp_before, sel_before, expected;
        logic [31:0] dropped_before, dropped_after;
        bit accepted;
        realtime start, fall;

        next_slot("the first slot in the lanes at the dp reset", first);
        next_slot("the second slot in the lanes at the dp reset", second);
        next_slot("the slot waiting at the lanes' port at the dp reset", waiting);
        next_slot("the slot held in the dp reset", held);
        next_slot("the slot after the dp reset", after);
        if (after < 0) return;
        read_dropped("before the dp reset", dropped_before);

        // A and B back to back
        accepted_before = accepted_times.size();
        send_paced(first);
        send_requests(second, 1'b0);
        wait_accepted(accepted_before + 2, 3.0 * SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slots %0d and %0d", first, second));
        if (!accepted) return;
        note($sformatf("dp reset alone: slot %0d accepted %.3f us after slot %0d", second,
                       (accepted_times[accepted_before + 1] - accepted_times[accepted_before]) / 1.0e6, first));

        // The lanes release A's candidate buffer before they take B, so C's
        // requests find a buffer free. The reset follows C's close word at
        // once, because A's last records are then a few tens of
        // microseconds away.
        #(1_000_000.0);
        send_requests(waiting, 1'b0);
        wait_sent(last_request[waiting]);
        start = $realtime;
        while (dut.gen_lanes.lanes.control.closed_valid !== 1'b1 && $realtime - start < 20_000_000.0) #(100_000.0);

        check(!decision_time.exists(first) && !decision_time.exists(second) && !phy.in_frame
              && dut.gen_lanes.lanes.control.closed_valid === 1'b1 && accepted_times.size() == accepted_before + 2,
              $sformatf("at the dp reset slots %0d and %0d are in the lanes and slot %0d at the lanes' port",
                        first, second, waiting));
        note($sformatf("dp reset alone: %.3f us after slot %0d was accepted, %.3f us after slot %0d's last request byte",
                       ($realtime - accepted_times[accepted_before]) / 1.0e6, first,
                       ($realtime - last_request[waiting].end_time) / 1.0e6, waiting));
        dp_before = dp_reset_rise.size();
        sel_before = sel_reset_rise.size();
        force dut.clocks.dp_sync.async_reset = 1'b1;
        send_requests(held, 1'b0);
        wait_sent(last_request[held]);
        #(10_000_000.0);
        close_seen_at = -1.0;
        close_watch = 1'b1;
        release dut.clocks.dp_sync.async_reset;
        // The bad input expects the first slot whole.
        slot_rule[second] = SLOT_LOST;
        slot_rule[waiting] = SLOT_LOST;
        if (!bad_input) slot_rule[first] = SLOT_LOST;
        #(1_000_000.0);

        // The bad input expects sel to stay out of reset, and the slot at
        // the port not to be counted.
        check(dp_reset_rise.size() == dp_before + 1 && dp_reset_fall.size() == dp_before + 1
              && sel_reset_rise.size() == sel_before + int'(!bad_input)
              && sel_reset_fall.size() == sel_before + int'(!bad_input),
              $sformatf("dp reset %0d times and sel %0d times by the forced dp reset",
                        dp_reset_fall.size() - dp_before, sel_reset_fall.size() - sel_before));
        read_dropped("after the dp reset", dropped_after);
        expected = bad_input ? 2 : 3;
        check(dropped_after - dropped_before == 32'(expected),
              $sformatf("0x001D grew by %0d at the dp reset, for %0d (slots %0d and %0d in the lanes, slot %0d at the port)",
                        dropped_after - dropped_before, expected, first, second, waiting));

        if (dp_reset_fall.size() <= dp_before) return;
        fall = dp_reset_fall[dp_reset_fall.size() - 1];
        wait_accepted(accepted_before + 3, 4.0 * SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slot %0d after the guard time", held));
        check(close_seen_at > fall && close_seen_at - fall < GUARD_PS,
              $sformatf("slot %0d's close word at the lanes' port %.3f us after the dp reset ended", held,
                        (close_seen_at - fall) / 1.0e6));
        if (accepted) begin
            realtime taken;
            taken = accepted_times[accepted_before + 2] - fall;
            check(taken > GUARD_PS * 0.999 && taken < GUARD_PS + 3_000_000.0,
                  $sformatf("slot %0d accepted %.3f us after the dp reset ended, the guard time is %.3f us", held,
                            taken / 1.0e6, GUARD_PS / 1.0e6));
            while (first_weight_write == 0 && $realtime - fall < 4.0 * SLOT_PS) #(1_000_000.0);
            check(first_weight_write - fall > GUARD_PS * 0.999,
                  $sformatf("first link buffer write %.3f us after the dp reset", (first_weight_write - fall) / 1.0e6));
            note($sformatf("dp reset alone: close word waiting %.3f us, slot %0d accepted %.3f us and first link buffer write %.3f us after it ended",
                           (close_seen_at - fall) / 1.0e6, held, taken / 1.0e6, (first_weight_write - fall) / 1.0e6));
        end
        send_paced(after);
    endtask

    // Loss of rx_clk while the lanes compute one slot and the next one's
    // requests are on the wire. The PHY stops RXC for 20 us in the second
    // request frame and drops the frames behind it, as a link that goes
    // down does. A read starts in the first rx_clk cycle after rx_reset
    // falls, and the cut slot is then sent again whole.
    task automatic rx_clock_loss();
        int holding, cut, accepted_before, rises_before, falls_before, frames_before;
        logic [31:0] counts_before[14];
        operation_t reads[$];
        PhySend access;
        bit accepted, arrived;
        realtime stop_at, return_at, start;

        next_slot("the rx_clk loss", holding);
        next_slot("the slot cut by the rx_clk loss", cut);
        if (cut < 0) return;
        dump_counters();
        counts_before = counters;
        accepted_before = accepted_times.size();
        send_paced(holding);
        wait_accepted(accepted_before + 1, SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slot %0d", holding));
        // The bad input expects the slot in the lanes lost.
        if (bad_input) slot_rule[holding] = SLOT_LOST;

        frames_before = phy.frames_sent;
        rises_before = rx_reset_rise.size();
        falls_before = rx_reset_fall.size();
        send_requests(cut, 1'b0);
        start = $realtime;
        while (!(phy.frames_sent == frames_before + 1 && phy.sending) && $realtime - start < 2.0 * SLOT_PS)
            #(100_000.0);
        check(phy.sending, $sformatf("slot %0d's second request frame on the wire", cut));
        #(3_000_000.0);
        phy.rxc_stopped = 1'b1;
        stop_at = $realtime;
        phy_queue.delete();
        #(20_000_000.0);

        reads.push_back('{8'h02, 16'h0000, 32'h0});
        reads.push_back('{8'h02, 16'h0003, 32'h0});
        access = register_frame(reads, "first cycle after the rx_clk loss", 1'b1);
        access.gated = 1'b1;
        gate_armed = 1'b1;
        send(access);
        phy.rxc_stopped = 1'b0;
        return_at = $realtime;
        wait_sent(access);
        gate_armed = 1'b0;
        check(last_request[cut].cut || !last_request[cut].done,
              $sformatf("slot %0d's requests cut by the rx_clk loss", cut));
        check(rx_reset_rise.size() == rises_before + 1 && rx_reset_fall.size() == falls_before + 1,
              $sformatf("%0d rx resets for one loss of rx_clk", rx_reset_rise.size() - rises_before));
        if (rx_reset_fall.size() > falls_before && rx_reset_rise.size() > rises_before) begin
            realtime rise, fall, lead;
            rise = rx_reset_rise[rx_reset_rise.size() - 1];
            fall = rx_reset_fall[rx_reset_fall.size() - 1];
            lead = access.preamble_time - fall;
            check(rise - stop_at > 0 && rise - stop_at < 1_500_000.0,
                  $sformatf("rx reset %.3f us after rx_clk stopped", (rise - stop_at) / 1.0e6));
            check(fall - return_at > 16_000_000.0 && fall - return_at < 17_500_000.0,
                  $sformatf("rx reset ended %.3f us after rx_clk returned", (fall - return_at) / 1.0e6));
            check(lead > 0 && lead < 8_100.0,
                  $sformatf("first preamble nibble %.3f ns after the rx reset ended", lead / 1000.0));
            note($sformatf("rx_clk loss: rx reset %.3f us after the stop, ended %.3f us after the return",
                           (rise - stop_at) / 1.0e6, (fall - return_at) / 1.0e6));
        end
        wait_response(frame_sequence(access), 20_000_000.0, arrived);
        check(arrived, "read in the first cycle after the rx_clk loss is answered");

        send_requests(cut, 1'b0);
        wait_sent(last_request[cut]);
        #(20_000_000.0);
        dump_counters();
        check(counters[1] == counts_before[1] && counters[2] == counts_before[2] && counters[3] == counts_before[3]
              && counters[4] == counts_before[4] && counters[5] == counts_before[5] && counters[6] == counts_before[6],
              $sformatf("rx_clk loss: bad FCS, dropped, header, late, no buffer and out of order counts %0d %0d %0d %0d %0d %0d, before %0d %0d %0d %0d %0d %0d",
                        counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
                        counts_before[1], counts_before[2], counts_before[3], counts_before[4], counts_before[5], counts_before[6]));
    endtask

    // A tim reset while a slot frame is in its payload. A pulse that starts
    // in the first tim_clk cycle after tim_reset falls, with the seconds
    // that the image counted, is no recovery candidate, and recovery must
    // wait for the next PPS.
    bit tim_probe_armed = 1'b0;

    always @(negedge dut.tim_reset)
        if (tim_probe_armed) begin
            longint elapsed;
            longint slot_in_second;
            tim_probe_armed = 1'b0;
            elapsed = endpoint.cycle - lock_pulse.cycle;
            slot_in_second = (elapsed % SECOND_CYCLES) / SLOT_CYCLES;
            endpoint.extra_word = lock_pulse.seconds_word + 48'(elapsed / SECOND_CYCLES)
                                + 48'(slot_in_second >= SLOTS_PER_SECOND / 2);
            endpoint.extra_pending = 1'b1;
        end

    task automatic tim_reset_in_payload();
        int target, events, resets_before;
        TimingEvent event_seen;

        next_slot("the tim reset in a payload", target);
        if (target < 0) return;
        send_paced(target);
        wait_in_payload(target);
        #(10_000_000.0);
        events = timing_events.size();
        resets_before = tim_reset_rise.size();
        tim_probe_armed = 1'b1;
        endpoint.extra_sent_at = -1.0;
        write_control(32'h0000_0008, "tim reset in a payload");
        slot_rule[target] = SLOT_NO_WEIGHTS;
        check(tim_reset_rise.size() == resets_before + 1,
              $sformatf("%0d tim resets by CONTROL bit 3", tim_reset_rise.size() - resets_before));
        if (tim_reset_rise.size() <= resets_before) return;
        event_seen = new;
        event_seen.kind = FAULT_NONE;
        event_seen.time_ps = tim_reset_rise[tim_reset_rise.size() - 1];
        timing_events.push_back(event_seen);
        observe_fault("tim reset in a payload", events, 1'b1, 0, 1'b0);
        check(endpoint.extra_sent_at > 0
              && endpoint.extra_sent_at - tim_reset_fall[tim_reset_fall.size() - 1] < 8_100.0,
              $sformatf("pulse sampled %.3f ns after the tim reset ended",
                        (endpoint.extra_sent_at - tim_reset_fall[tim_reset_fall.size() - 1]) / 1000.0));
        if (lock_pulse != null && endpoint.extra_sent_at > 0)
            note($sformatf("tim reset in a payload: pulse %.3f ns after the reset ended, recovery on the PPS of second %0d, %.3f us after that pulse",
                           (endpoint.extra_sent_at - tim_reset_fall[tim_reset_fall.size() - 1]) / 1000.0,
                           lock_pulse.second, (lock_pulse.time_ps - endpoint.extra_sent_at) / 1.0e6));
        // The bad input expects recovery on the pulse in the first cycle.
        if (lock_pulse != null)
            check(bad_input ? lock_pulse.second < 0 : (lock_pulse.second >= 0 && lock_pulse.time_ps > endpoint.extra_sent_at),
                  $sformatf("recovery on the PPS of second %0d, %.3f us after the pulse in the first cycle after the tim reset",
                            lock_pulse.second, (lock_pulse.time_ps - endpoint.extra_sent_at) / 1.0e6));
    endtask

    // A link reset (CONTROL bit 2) between fallback frames of a missing-PPS
    // fault. Both links must start again from the marked fallback with the
    // reference flag, and the image must recover on the next good PPS with
    // one return from fallback.
    task automatic link_reset_in_fault();
        int events, link_resets_before[2], between[2], aborted[2], target;
        logic [31:0] returns_before, returns_after, status;
        bit ok, ok_status;
        realtime fault_at, reset_at, start, recovered_at;
        TimingEvent good;
        logic [15:0] flags_expected;

        read_register(16'h001B, returns_before, ok);
        check(ok, "0x001B answered before the fault");
        events = timing_events.size();
        add_fault(FAULT_MISSING_PPS, next_pulse_index(), 0, 0);
        start = $realtime;
        while (timing_events.size() == events && $realtime - start < 2.0 * SECOND_CYCLES * 8_000.0) #(1_000_000.0);
        check(timing_events.size() > events, "the endpoint left out a PPS");
        if (timing_events.size() == events) return;
        fault_at = timing_events[events].time_ps;
        wait_mid_slot();
        for (int link = 0; link < 2; link++) begin
            LinkFrame first;
            first = first_frame_after(link, fault_at);
            check(first != null && is_fallback(first) && first.flags == 16'h0007,
                  $sformatf("link %0d marked with the reference flag after the missing PPS", link));
        end

        aborted = '{receiver0.frames_aborted, receiver1.frames_aborted};
        between = '{receiver0.abort_words_between, receiver1.abort_words_between};
        link_resets_before = '{link_reset_rise[0].size(), link_reset_rise[1].size()};
        reset_at = $realtime;
        write_control(32'h0000_0004, "link reset during a reference fault");
        read_register(16'h0003, status, ok_status);
        check(ok_status && !status[4] && status[5],
              $sformatf("STATUS %08h after the link reset: reference bad, fallback active", status));
        #(20_000_000.0);
        // The bad input expects the fallback frames without the reference flag.
        flags_expected = bad_input ? 16'h0005 : 16'h0007;
        for (int link = 0; link < 2; link++) begin
            LinkFrame first, second;
            first = first_frame_after(link, reset_at);
            second = (first == null) ? null : first_frame_after(link, first.sync_time);
            check(link_reset_rise[link].size() == link_resets_before[link] + 1,
                  $sformatf("link %0d reset %0d times during the fault", link,
                            link_reset_rise[link].size() - link_resets_before[link]));
            check(first != null && second != null && is_fallback(first) && is_fallback(second)
                  && !first.aborted && !second.aborted && first.flags == flags_expected
                  && second.flags == flags_expected,
                  $sformatf("link %0d sends the marked fallback frame twice with flags %0h after the link reset", link,
                            flags_expected));
        end
        check(receiver0.frames_aborted == aborted[0] && receiver1.frames_aborted == aborted[1]
              && receiver0.abort_words_between == between[0] + 2 && receiver1.abort_words_between == between[1] + 2,
              $sformatf("two abort words between frames on each link (aborted %0d %0d, between %0d %0d)",
                        receiver0.frames_aborted - aborted[0], receiver1.frames_aborted - aborted[1],
                        receiver0.abort_words_between - between[0], receiver1.abort_words_between - between[1]));

        wait_recovery(3.0 * SECOND_CYCLES * 8_000.0, recovered_at);
        check(recovered_at > 0, "recovered after the fault and the link reset");
        if (recovered_at == 0) return;
        good = pulse_before(recovered_at);
        check(good != null && good.time_ps > reset_at && recovered_at - good.time_ps < 3.0 * SLOT_PS,
              $sformatf("recovered %.3f us after the good PPS", good == null ? -1.0 : (recovered_at - good.time_ps) / 1.0e6));
        lock_pulse = good;
        check_time_registers();
        read_register(16'h001B, returns_after, ok);
        check(ok && returns_after == returns_before + 1,
              $sformatf("0x001B grew by %0d for one fault with a link reset in it", returns_after - returns_before));
        note($sformatf("link reset during a fault: reset %.3f us after the missing PPS, recovery %.3f us after it",
                       (reset_at - fault_at) / 1.0e6, (recovered_at - reset_at) / 1.0e6));
        next_slot("the slot after the fault", target);
        if (target >= 0) send_paced(target);
    endtask

    // A tx reset alone, forced at tx_sync's input because every source of
    // tx_reset resets every domain. It comes while a decisions frame is on
    // RGMII and the slot's frame on the links. Registers must take their
    // reset values, which the first register frame reads in the first
    // rx_clk cycle after the PHY's restart lets the rx reset end.
    typedef struct {
        logic [15:0] address;
        logic [31:0] value;
    } reset_value_t;

    // Forces the tx reset for 1 us with the PHY's restart, and reads the
    // registers in the first rx_clk cycle after the rx reset that follows.
    // CUTOFF must hold 3 before it.
    task automatic tx_reset_alone(output realtime fall);
        int rx_before, tim_before, tx_before;
        operation_t operations[$];
        reset_value_t values[$];
        PhySend access;
        bit arrived;
        realtime phy_back;
        beam_table_t cleared;

        rx_before = rx_reset_rise.size();
        tim_before = tim_reset_rise.size();
        tx_before = tx_reset_rise.size();
        force dut.clocks.tx_sync.async_reset = 1'b1;
        // The PHY waits in reset, so the read queued now goes first once rx
        // is released.
        wait (phy_reset_n === 1'b0);
        values = '{'{16'h0002, 32'h0}, '{16'h0004, 32'h0000_0400}, '{16'h0005, 32'h0000_0002},
                   '{16'h0006, 32'h0}, '{16'h0007, 32'h0}, '{16'h0008, 32'h0},
                   '{16'h000A, 32'h0000_0200}, '{16'h000B, 32'h0000_0001},
                   '{16'h0011, 32'h0}, '{16'h0012, 32'h0}, '{16'h0013, 32'h0}, '{16'h0014, 32'h0},
                   '{16'h0015, 32'h0}, '{16'h0016, 32'h0}, '{16'h0017, 32'h0}, '{16'h0018, 32'h0},
                   '{16'h0019, 32'h0}, '{16'h001A, 32'h0}, '{16'h001B, 32'h0}, '{16'h001E, 32'h0},
                   '{16'h001F, 32'h0}, '{16'h0020, 32'h0}, '{16'h0021, 32'h0},
                   '{16'h0040, 32'h0}, '{16'h004F, 32'h0}, '{16'h0050, 32'h0}, '{16'h005F, 32'h0}};
        // The bad input expects CUTOFF to keep the value written before.
        if (bad_input) values[2].value = 32'h0000_0003;
        foreach (values[i]) operations.push_back('{8'h02, values[i].address, 32'h0});
        access = register_frame(operations, "first cycle after the tx reset");
        foreach (values[i])
            for (int b = 0; b < 4; b++) own_expected[frame_sequence(access)][28 + 8 * i + b] = values[i].value[8 * (3 - b) +: 8];
        access.gated = 1'b1;
        gate_armed = 1'b1;
        send(access);
        #(1_000_000.0);
        release dut.clocks.tx_sync.async_reset;
        wait (dut.tx_reset === 1'b0);
        fall = $realtime;

        // The sequencer copies the cleared fallback table when tx_clk leaves reset.
        foreach (cleared[l, q]) cleared[l][q] = '0;
        boundaries.push_back(fall);
        fallback_written.push_back(cleared);
        fallback_written_at.push_back(fall - 1.0);

        wait (phy_reset_n === 1'b1);
        phy_back = $realtime;
        check(phy_back - fall >= (PHY_RESET_CYCLES - 1) * 8_000.0 * 0.999
              && phy_back - fall <= (PHY_RESET_CYCLES + 3) * 8_000.0 * 1.001,
              $sformatf("phy_reset_n high %.3f us after tx_reset fell, for %0d tx_clk cycles", (phy_back - fall) / 1.0e6,
                        PHY_RESET_CYCLES));
        wait_sent(access);
        gate_armed = 1'b0;
        check(tx_reset_rise.size() == tx_before + 1, $sformatf("%0d tx resets", tx_reset_rise.size() - tx_before));
        check(rx_reset_rise.size() == rx_before + 1 && rx_reset_fall.size() > 0
              && access.preamble_time - rx_reset_fall[rx_reset_fall.size() - 1] > 0
              && access.preamble_time - rx_reset_fall[rx_reset_fall.size() - 1] < 8_100.0,
              $sformatf("%0d rx resets with the PHY's reset, read %.3f ns after the last one ended",
                        rx_reset_rise.size() - rx_before,
                        (access.preamble_time - rx_reset_fall[rx_reset_fall.size() - 1]) / 1000.0));
        note($sformatf("tx reset alone: %0d tim resets with it, PHY out of reset %.3f us and read sent %.3f us after tx_reset fell",
                       tim_reset_rise.size() - tim_before, (phy_back - fall) / 1.0e6, (access.preamble_time - fall) / 1.0e6));
        wait_response(frame_sequence(access), 20_000_000.0, arrived);
        check(arrived, "read in the first cycle after the tx reset is answered");
        for (int link = 0; link < 2; link++) begin
            LinkFrame first, second;
            first = first_frame_after(link, fall);
            second = (first == null) ? null : first_frame_after(link, first.sync_time);
            check(first != null && second != null && is_fallback(first) && is_fallback(second)
                  && !first.aborted && !second.aborted && first.flags == 16'h0007 && second.flags == 16'h0007,
                  $sformatf("link %0d sends the marked fallback frame twice with the reference flag after the tx reset", link));
        end
    endtask

    task automatic write_cutoff(input logic [31:0] value, input string label);
        operation_t operations[$];
        logic [31:0] reads[$];
        realtime sent_at, answered_at;
        operations.push_back('{8'h01, 16'h0005, value});
        operations.push_back('{8'h02, 16'h0005, 32'h0});
        reads = '{32'h0, value};
        settings_frame(operations, reads, label, sent_at, answered_at);
    endtask

    // A tx reset alone while a decisions frame is on RGMII and the slot's
    // frame on the links, then the relock and a slot after it
    task automatic tx_alone();
        int target, after, cut_before;
        bit locked;
        realtime start, fall;

        write_cutoff(32'h0000_0003, "CUTOFF 3 before the tx reset");
        write_fallback_beam(1, "fallback beam before the tx reset");

        next_slot("the tx reset", target);
        if (target < 0) return;
        send_paced(target);
        start = $realtime;
        while (!(phy.in_frame && phy.current != null && phy.current.data.size() > 300)
               && $realtime - start < 6.0 * SLOT_PS)
            #(200_000.0);
        check(phy.in_frame, $sformatf("slot %0d's decisions frame on RGMII", target));
        cut_before = tx_cut_frames.size();
        tx_reset_alone(fall);
        slot_rule[target] = SLOT_LOST;
        check(tx_cut_frames.size() == cut_before + 1 && tx_cut_frames[tx_cut_frames.size() - 1].data.size() < 1_200
              && !tx_cut_frames[tx_cut_frames.size() - 1].fcs_good,
              $sformatf("%0d image frames cut by the tx reset, ending with a bad FCS", tx_cut_frames.size() - cut_before));

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after the tx reset");
        if (!locked) return;
        check_time_registers();
        next_slot("the slot after the tx reset", after);
        if (after < 0) return;
        send_paced(after);
        wait_both_sent(after, 6.0 * SLOT_PS);
        #(5_000_000.0);
        check(decision_sequence.exists(after) && decision_sequence[after] == 16'd0,
              $sformatf("first decisions frame after the tx reset, slot %0d, has sequence number %0d", after,
                        decision_sequence.exists(after) ? int'(decision_sequence[after]) : -1));
        // Lane control must have both link weight buffers again, since two
        // slots can be in the lanes at once.
        check(dut.gen_lanes.lanes.control.buffer_free === 2'b11,
              $sformatf("lane control holds link weight buffers %b free after the slots have gone out",
                        dut.gen_lanes.lanes.control.buffer_free));
    endtask

    // A tx reset alone while a decision record crosses from the lanes. The
    // reset is forced in the dp_clk cycle in which lane control's merge
    // takes the record's fifth word, so the merge holds the rest of the
    // record until the decision FIFO runs again. The slot is lost, and the
    // first slot after the relock must have its decisions frame whole.
    bit      record_cut_armed = 1'b0;
    bit      record_cut_hit = 1'b0;
    int      merge_record_words = 0;
    realtime record_cut_last_word = -1.0;

    always @(posedge dut.dp_clk) begin
        logic [3:0] taken;
        taken = dut.gen_lanes.lanes.lane_decision_valid & dut.gen_lanes.lanes.lane_decision_ready;
        if (dut.dp_reset === 1'b1) begin
            merge_record_words = 0;
        end else if (|taken) begin
            if (|(taken & dut.gen_lanes.lanes.lane_decision_last)) begin
                merge_record_words = 0;
                if (record_cut_hit && record_cut_last_word < 0) record_cut_last_word = $realtime;
            end else begin
                merge_record_words++;
                if (record_cut_armed && merge_record_words == 5) begin
                    record_cut_armed = 1'b0;
                    record_cut_hit = 1'b1;
                end
            end
        end
    end

    task automatic tx_in_records();
        int cut, after;
        bit locked;
        realtime fall, rise;

        write_cutoff(32'h0000_0003, "CUTOFF 3 before the tx reset in the records");
        next_slot("the tx reset in the records", cut);
        if (cut < 0) return;
        send_paced(cut);
        record_cut_hit = 1'b0;
        record_cut_last_word = -1.0;
        record_cut_armed = 1'b1;
        fork
            wait (record_cut_hit);
            #(3.0 * SLOT_PS);
        join_any
        disable fork;
        record_cut_armed = 1'b0;
        check(record_cut_hit, $sformatf("a decision record of slot %0d in lane control's merge", cut));
        if (!record_cut_hit) return;
        rise = $realtime;
        tx_reset_alone(fall);
        slot_rule[cut] = SLOT_LOST;
        check(record_cut_last_word > fall,
              $sformatf("the cut record's last word taken %.3f us after the tx reset ended",
                        (record_cut_last_word - fall) / 1.0e6));
        note($sformatf("tx reset in the records: forced at the fifth word of a record of slot %0d, in reset for %.3f us, the record's last word %.3f us after it ended",
                       cut, (fall - rise) / 1.0e6, (record_cut_last_word - fall) / 1.0e6));

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after the tx reset in the records");
        if (!locked) return;
        check_time_registers();
        next_slot("the slot after the tx reset in the records", after);
        if (after < 0) return;
        // The bad input expects one more member in problem 0 of that slot.
        if (bad_input) expected_decision[after][24] = expected_decision[after][24] ^ 8'h01;
        send_paced(after);
        wait_both_sent(after, 6.0 * SLOT_PS);
        #(5_000_000.0);
        check(decision_sequence.exists(after) && decision_sequence[after] == 16'd0,
              $sformatf("slot %0d, the first after the tx reset in the records, has its decisions frame with sequence number %0d",
                        after, decision_sequence.exists(after) ? int'(decision_sequence[after]) : -1));

        // The cut slot is counted in none of 0x0018, 0x001C and 0x001D, or
        // once in 0x001C and at most once more in 0x001D when its cut
        // decisions area is evicted. The bad input expects it decided.
        dump_counters();
        check(counters[7] == 32'(bad_input ? 2 : 1) && counters[8] == 32'd1 && counters[12] <= 32'd1
              && counters[13] <= counters[12],
              $sformatf("after the tx reset in the records: %0d slots decided, %0d slot frames, %0d not sent, %0d dropped, for slot %0d decided and sent and slot %0d counted at most in 0x001C and again in 0x001D",
                        counters[7], counters[8], counters[12], counters[13], after, cut));
    endtask

    // A sel reset alone, forced at sel_sync's input while two slots are in
    // the lanes. It must reset dp too, lose both slots whole and count each
    // of them once.
    task automatic sel_alone();
        int first, second, after, accepted_before, dp_before, sel_before, expected;
        logic [31:0] dropped_before, dropped_after;
        bit accepted;

        next_slot("the first slot in the lanes at the sel reset", first);
        next_slot("the second slot in the lanes at the sel reset", second);
        next_slot("the slot after the sel reset", after);
        if (after < 0) return;
        read_dropped("before the sel reset", dropped_before);
        accepted_before = accepted_times.size();
        send_paced(first);
        send_requests(second, 1'b0);
        wait_accepted(accepted_before + 2, 3.0 * SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slots %0d and %0d", first, second));
        #(2_000_000.0);
        check(!decision_time.exists(first) && !decision_time.exists(second),
              $sformatf("slots %0d and %0d still in the lanes at the sel reset", first, second));
        if (accepted)
            note($sformatf("sel reset alone: %.3f us after slot %0d was accepted and %.3f us after slot %0d",
                           ($realtime - accepted_times[accepted_before]) / 1.0e6, first,
                           ($realtime - accepted_times[accepted_before + 1]) / 1.0e6, second));
        dp_before = dp_reset_rise.size();
        sel_before = sel_reset_rise.size();
        force dut.clocks.sel_sync.async_reset = 1'b1;
        #(1_000_000.0);
        release dut.clocks.sel_sync.async_reset;
        // The bad input expects the first slot whole.
        slot_rule[second] = SLOT_LOST;
        if (!bad_input) slot_rule[first] = SLOT_LOST;
        #(1_000_000.0);

        // The bad input expects dp to stay out of reset and one slot fewer
        // counted.
        check(sel_reset_rise.size() == sel_before + 1 && sel_reset_fall.size() == sel_before + 1
              && dp_reset_rise.size() == dp_before + int'(!bad_input)
              && dp_reset_fall.size() == dp_before + int'(!bad_input),
              $sformatf("sel reset %0d times and dp %0d times by the forced sel reset",
                        sel_reset_fall.size() - sel_before, dp_reset_fall.size() - dp_before));
        read_dropped("after the sel reset", dropped_after);
        expected = bad_input ? 1 : 2;
        check(dropped_after - dropped_before == 32'(expected),
              $sformatf("0x001D grew by %0d at the sel reset, for %0d (slots %0d and %0d in the lanes)",
                        dropped_after - dropped_before, expected, first, second));

        send_paced(after);
        wait_both_sent(after, 6.0 * SLOT_PS);
        #(5_000_000.0);
        // The bad input expects a buffer still held.
        check((dut.gen_lanes.lanes.control.buffer_free === 2'b11) != bad_input,
              $sformatf("lane control holds link weight buffers %b free after slot %0d",
                        dut.gen_lanes.lanes.control.buffer_free, after));
    endtask

    // Short resets of every domain for the short run. The tim and tx resets
    // come before the first PPS and end more than a slot ahead of it, so the
    // image must still lock on the second PPS, and dp and sel end long before
    // the first slot.
    typedef int reset_counts_t[7];

    function automatic reset_counts_t reset_counts();
        return '{tx_reset_rise.size(), rx_reset_rise.size(), tim_reset_rise.size(), dp_reset_rise.size(),
                 sel_reset_rise.size(), link_reset_rise[0].size(), link_reset_rise[1].size()};
    endfunction

    // Each reset must reach the domains given and no other
    function automatic void check_alone(input string label, input reset_counts_t counts_before, input int domain,
                                        input int partner = -1);
        reset_counts_t now;
        string names[7] = '{"tx", "rx", "tim", "dp", "sel", "sclk_left", "sclk_right"};
        string seen;
        bit alone;
        now = reset_counts();
        seen = "";
        alone = 1'b1;
        for (int d = 0; d < 7; d++) begin
            if (now[d] != counts_before[d]) seen = {seen, " ", names[d]};
            if (now[d] != counts_before[d] + int'(d == domain || d == partner)) alone = 1'b0;
        end
        check(alone, $sformatf("%s: the %s domain%s reset once and no other (reset:%s)", label, names[domain],
                               partner >= 0 ? {" and the ", names[partner]} : "", seen));
    endfunction

    task automatic short_resets_before_lock();
        reset_counts_t counts_before;
        realtime fall;

        counts_before = reset_counts();
        write_control(32'h0000_0008, "tim reset");
        check_alone("CONTROL bit 3", counts_before, 2);

        write_cutoff(32'h0000_0003, "CUTOFF 3 before the tx reset");
        tx_reset_alone(fall);

        // dp and sel reset together from either side. The bad input expects
        // each alone.
        counts_before = reset_counts();
        force dut.clocks.dp_sync.async_reset = 1'b1;
        #(1_000_000.0);
        release dut.clocks.dp_sync.async_reset;
        #(1_000_000.0);
        check_alone("forced dp reset", counts_before, 3, bad_input ? -1 : 4);

        counts_before = reset_counts();
        force dut.clocks.sel_sync.async_reset = 1'b1;
        #(1_000_000.0);
        release dut.clocks.sel_sync.async_reset;
        #(1_000_000.0);
        check_alone("forced sel reset", counts_before, 4, bad_input ? -1 : 3);
    endtask

    // The first candidate must come a slot or more after the last tim reset
    // ended, and the lock on the PPS after it. The bad input expects the
    // lock one PPS later.
    task automatic check_short_lock();
        realtime last_end;
        int expected;
        last_end = 0;
        foreach (tim_reset_fall[i]) if (pps_sent.size() > 0 && tim_reset_fall[i] < pps_sent[0].time_ps) last_end = tim_reset_fall[i];
        check(pps_sent.size() > 1 && pps_sent[0].time_ps - last_end > SLOT_PS,
              $sformatf("first PPS %.3f us after the last tim reset ended",
                        pps_sent.size() > 0 ? (pps_sent[0].time_ps - last_end) / 1.0e6 : -1.0));
        if (pps_sent.size() > 0)
            note($sformatf("first PPS %.3f us after the last tim reset ended", (pps_sent[0].time_ps - last_end) / 1.0e6));
        expected = bad_input ? 2 : 1;
        check(lock_pulse != null && pps_sent.size() > expected && lock_pulse == pps_sent[expected],
              $sformatf("locked on PPS %0d after the tim, tx, dp and sel resets, expected PPS %0d",
                        lock_pulse == null ? -1 : lock_pulse.second, expected));
    endtask

    // The resets after the first ten slots, then the slots' checks
    task automatic more_resets(input int t[$]);
        int target;
        realtime tx_fall;
        logic [31:0] dropped_before, dropped_after;
        bit ok, ok_after;

        // link 1 alone
        next_slot("the reset of link 1 alone", target);
        if (target >= 0) begin
            send_paced(target);
            one_link_alone(1, target);
        end

        // From here to the tx reset only the dp reset loses slots, three of
        // them. The bad input expects two.
        read_register(16'h001D, dropped_before, ok);
        dp_alone();
        rx_clock_loss();
        tim_reset_in_payload();
        link_reset_in_fault();

        wait_for_slot_frames(8.0 * SLOT_PS, reset_slot_index);
        read_register(16'h001D, dropped_after, ok_after);
        check(ok && ok_after && dropped_after - dropped_before == 32'(bad_input ? 2 : 3),
              $sformatf("0x001D grew by %0d from the dp reset to the tx reset, for the %0d slots that the dp reset lost",
                        dropped_after - dropped_before, bad_input ? 2 : 3));
        tx_alone();
        tx_in_records();
        tx_fall = tx_reset_fall.size() > 0 ? tx_reset_fall[tx_reset_fall.size() - 1] : 0.0;
        sel_alone();

        while (reset_slot_index < t.size()) begin
            note($sformatf("slot %0d not sent, no step left for it", t[reset_slot_index]));
            slot_rule[t[reset_slot_index]] = SLOT_LOST;
            reset_slot_index++;
        end
        wait_for_slot_frames((PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS);
        #(SLOT_PS);
        dump_counters();
        begin
            int decided;
            decided = 0;
            foreach (t[n])
                if (rule_of(t[n]) != SLOT_LOST && decision_time.exists(t[n]) && decision_time[t[n]] > tx_fall)
                    decided++;
            check(counters[1] == 0 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0 && counters[6] == 0,
                  "no request after the tx reset had a bad FCS, broke a header rule or came late, without a buffer or out of order");
            check(counters[7] == 32'(decided),
                  $sformatf("%0d slots decided after the tx reset for %0d expected", counters[7], decided));
        end
        check(dut.gen_lanes.lanes.control.buffer_free === 2'b11,
              $sformatf("lane control holds link weight buffers %b free at the end", dut.gen_lanes.lanes.control.buffer_free));
    endtask

    // One link reset alone through its PLL's lock during a missing-PPS
    // fault, between two fallback frames or while the link is in a fallback
    // frame's payload. The other link is not reset. It cuts a fallback frame
    // in flight and sends the fallback frame twice at once, the reset link
    // sends it twice when it leaves reset, both with the reference flag,
    // and the fault recovers as usual with one return from fallback.
    function automatic LinkFrame frame_at(input int link, input realtime when);
        foreach (seen[link][i]) if (seen[link][i].sync_time < when && seen[link][i].end_time > when) return seen[link][i];
        return null;
    endfunction

    function automatic bit receiver_in_fallback(input int link);
        if (link == 0) return receiver0.in_payload && receiver0.frame != null && receiver0.frame.flags[0];
        return receiver1.in_payload && receiver1.frame != null && receiver1.frame.flags[0];
    endfunction

    task automatic link_reset_during(input int link, input bit in_frame, input int events, input string name);
        int other, link_resets_before[2];
        bit in_flight[2], found;
        logic [31:0] status;
        bit ok;
        realtime fault_at, reset_at, link_back, start;

        other = 1 - link;
        start = $realtime;
        while (timing_events.size() == events && $realtime - start < 2.0 * SECOND_CYCLES * 8_000.0) #(1_000_000.0);
        if (timing_events.size() == events) return;
        fault_at = timing_events[events].time_ps;
        // clear of the checks of the fault's first two fallback frames
        while ($realtime < fault_at + FLAG_BOUND_PS + 30_000_000.0) #(1_000_000.0);
        if (in_frame) begin
            found = 1'b0;
            start = $realtime;
            while (!found && $realtime - start < 2.0 * SLOT_PS) begin
                #(2_000.0);
                found = receiver_in_fallback(link);
            end
            check(found, $sformatf("%s: link %0d in a fallback frame's payload", name, link));
            if (!found) return;
        end else begin
            wait_mid_slot();
        end

        in_flight = '{receiver0.in_payload, receiver1.in_payload};
        link_resets_before = '{link_reset_rise[0].size(), link_reset_rise[1].size()};
        reset_at = $realtime;
        force_link_lock(link, 1'b1);
        #(10_000_000.0);
        read_register(16'h0003, status, ok);
        force_link_lock(link, 1'b0);
        check(ok && !status[4] && status[5] != bad_input,
              $sformatf("%s: STATUS %08h while the link is in reset, reference bad and fallback %s", name, status,
                        bad_input ? "inactive" : "active"));
        start = $realtime;
        while (link_reset_fall[link].size() <= link_resets_before[link] && $realtime - start < SLOT_PS) #(100_000.0);
        check(link_reset_rise[link].size() == link_resets_before[link] + 1
              && link_reset_fall[link].size() == link_resets_before[link] + 1
              && link_reset_rise[other].size() == link_resets_before[other] + int'(bad_input),
              $sformatf("%s: link %0d reset %0d times and link %0d %0d times", name, link,
                        link_reset_rise[link].size() - link_resets_before[link], other,
                        link_reset_rise[other].size() - link_resets_before[other]));
        if (link_reset_fall[link].size() <= link_resets_before[link]) return;
        link_back = link_reset_fall[link][link_reset_fall[link].size() - 1];
        #(10_000_000.0);
        one_link_reset_from.push_back(reset_at);
        one_link_reset_to.push_back(link_back + 5_000_000.0);

        // The bad input expects fallback inactive in the reset, the other
        // link reset too, the frames in flight whole, the frames without the
        // reference flag and the other link marked only after the reset.
        for (int l = 0; l < 2; l++) begin
            LinkFrame cut, first, second;
            logic [15:0] flags_expected;
            flags_expected = bad_input ? 16'h0005 : 16'h0007;
            if (in_flight[l]) begin
                cut = frame_at(l, reset_at);
                check(cut != null && cut.aborted != bad_input && is_fallback(cut),
                      $sformatf("%s: link %0d fallback frame in flight at the reset cut", name, l));
            end
            first = first_frame_after(l, l == link ? link_back : reset_at);
            second = (first == null) ? null : first_frame_after(l, first.sync_time);
            check(first != null && second != null && is_fallback(first) && is_fallback(second)
                  && !first.aborted && !second.aborted && first.crc_good && second.crc_good
                  && first.flags == flags_expected && second.flags == flags_expected
                  && second.sync_time - first.end_time < 200_000.0,
                  $sformatf("%s: link %0d sends the fallback frame twice with flags %0h after link %0d's reset%s", name, l,
                            flags_expected, link, first == null ? "" : $sformatf(" (flags %0h)", first.flags)));
            if (l == other && first != null)
                check((first.header_time < link_back) != bad_input,
                      $sformatf("%s: link %0d marked %.3f us after link %0d's lock dropped, before it left reset", name, l,
                                (first.header_time - reset_at) / 1.0e6, link));
            if (first != null)
                note($sformatf("%s: link %0d marked again %.3f us after the lock dropped%s", name, l,
                               (first.header_time - reset_at) / 1.0e6,
                               in_flight[l] ? ", its frame in flight cut" : ""));
        end
        note($sformatf("%s: reset %.3f us after the missing PPS, link %0d in reset for %.3f us", name,
                       (reset_at - fault_at) / 1.0e6, link, (link_back - reset_at) / 1.0e6));
    endtask

    task automatic link_alone_in_fault(input int link, input bit in_frame);
        int events;
        string name;
        name = in_frame ? $sformatf("link %0d reset in a fallback frame", link)
                        : $sformatf("link %0d reset alone in a fault", link);
        events = timing_events.size();
        add_fault(FAULT_MISSING_PPS, next_pulse_index(), 0, 0);
        fork
            observe_fault(name, events, 1'b0);
            link_reset_during(link, in_frame, events, name);
        join
    endtask
