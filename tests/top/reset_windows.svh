// Resets of tb_top that land in the narrow windows of the lanes' crossings, on the resets case

    // 0x0017, 0x0018, 0x001C and 0x001D in one register frame
    typedef logic [31:0] slot_counts_t[4];

    task automatic read_slot_counts(input string label, output slot_counts_t value);
        operation_t operations[$];
        PhySend item;
        logic [15:0] sequence_number;
        logic [15:0] addresses[4] = '{16'h0017, 16'h0018, 16'h001C, 16'h001D};
        bit arrived;
        foreach (addresses[i]) operations.push_back('{8'h02, addresses[i], 32'h0});
        item = register_frame(operations, $sformatf("slot counters %s", label), 1'b1);
        sequence_number = frame_sequence(item);
        send(item);
        wait_response(sequence_number, 200_000_000.0, arrived);
        check(arrived, $sformatf("slot counters answered %s", label));
        foreach (value[i])
            value[i] = arrived ? {responses_seen[sequence_number][28 + 8 * i], responses_seen[sequence_number][29 + 8 * i],
                                  responses_seen[sequence_number][30 + 8 * i], responses_seen[sequence_number][31 + 8 * i]}
                               : '0;
    endtask

    function automatic string count_growth(input slot_counts_t earlier, input slot_counts_t later);
        return $sformatf("0x0017 +%0d, 0x0018 +%0d, 0x001C +%0d, 0x001D +%0d", later[0] - earlier[0],
                         later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]);
    endfunction

    // What the lanes' crossings do, seen inside the image
    localparam logic [2:0] CONTROL_START = 3'd4;

    realtime computed_times[$], drop_times[$], done_times[$];
    int      done_targets[$];
    realtime close_dropped_times[$], lanes_lost_times[$];
    int      lanes_lost_counts[$];
    bit      waiting_at_rx_reset = 1'b0;
    int      accepted_at_rx_reset = -1;

    always @(posedge dut.tx_clk) begin
        if (dut.ethernet.decisions.slot_computed === 1'b1) computed_times.push_back($realtime);
        if (dut.ethernet.decisions.slot_dropped === 1'b1) drop_times.push_back($realtime);
        if (dut.slot_done_valid === 1'b1 && dut.slot_done_ready === 1'b1) begin
            done_times.push_back($realtime);
            done_targets.push_back(int'(dut.slot_done_target));
        end
        if (dut.gen_lanes.lanes.slots_lost !== 2'd0 && dut.gen_lanes.lanes.slots_lost !== 2'bxx) begin
            lanes_lost_times.push_back($realtime);
            lanes_lost_counts.push_back(int'(dut.gen_lanes.lanes.slots_lost));
        end
    end

    always @(posedge dut.rx_clk)
        if (dut.gen_lanes.lanes.slot_close_dropped === 1'b1) close_dropped_times.push_back($realtime);

    always @(posedge dut.rx_reset) begin
        waiting_at_rx_reset = dut.gen_lanes.lanes.control.closed_valid === 1'b1;
        accepted_at_rx_reset = accepted_times.size();
    end

    function automatic int count_after(input realtime times[$], input realtime from_time);
        int count;
        count = 0;
        foreach (times[i]) if (times[i] > from_time) count++;
        return count;
    endfunction

    function automatic bit done_of(input int target);
        foreach (done_targets[i]) if (done_targets[i] == target) return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit done_before(input int target, input realtime when);
        foreach (done_targets[i]) if (done_targets[i] == target && done_times[i] < when) return 1'b1;
        return 1'b0;
    endfunction

    task automatic force_lane_reset();
        force dut.clocks.dp_sync.async_reset = 1'b1;
        #(1_000_000.0);
        release dut.clocks.dp_sync.async_reset;
    endtask

    // An rx reset (CONTROL bit 0) while two slots compute and a third,
    // closed, waits at the lanes' port. The rx reset frees the waiting slot's
    // buffer and withdraws its close word, and nothing counts it. The two
    // slots in the lanes go out whole, and so does the slot after.
    task automatic rx_reset_waiting();
        int first, second, waiting, after, accepted_before, rises_before;
        slot_counts_t earlier, counts;
        bit accepted;
        realtime start;

        next_slot("the first slot in the lanes at the rx reset", first);
        next_slot("the second slot in the lanes at the rx reset", second);
        next_slot("the slot waiting at the lanes' port at the rx reset", waiting);
        next_slot("the slot after the rx reset", after);
        if (after < 0) return;
        read_slot_counts("before the rx reset", earlier);

        accepted_before = accepted_times.size();
        send_paced(first);
        send_requests(second, 1'b0);
        wait_accepted(accepted_before + 2, 3.0 * SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slots %0d and %0d", first, second));
        if (!accepted) return;
        #(1_000_000.0);
        send_requests(waiting, 1'b0);
        wait_sent(last_request[waiting]);
        start = $realtime;
        while (dut.gen_lanes.lanes.control.closed_valid !== 1'b1 && $realtime - start < 20_000_000.0) #(100_000.0);

        rises_before = rx_reset_rise.size();
        write_control(32'h0000_0001, "rx reset with a closed slot waiting");
        check(rx_reset_rise.size() == rises_before + 1, $sformatf("%0d rx resets by CONTROL bit 0",
                                                                 rx_reset_rise.size() - rises_before));
        check(waiting_at_rx_reset && accepted_at_rx_reset == accepted_before + 2
              && rx_reset_rise.size() > rises_before
              && !done_before(first, rx_reset_rise[rises_before]) && !done_before(second, rx_reset_rise[rises_before]),
              $sformatf("at the rx reset slots %0d and %0d are in the lanes and slot %0d waits at their port (close word %0d, %0d acceptances)",
                        first, second, waiting, waiting_at_rx_reset, accepted_at_rx_reset - accepted_before));
        if (rx_reset_rise.size() > rises_before)
            note($sformatf("rx reset with a closed slot waiting: %.3f us after slot %0d was accepted, %.3f us after slot %0d's last request byte",
                           (rx_reset_rise[rx_reset_rise.size() - 1] - accepted_times[accepted_before]) / 1.0e6, first,
                           (rx_reset_rise[rx_reset_rise.size() - 1] - last_request[waiting].end_time) / 1.0e6, waiting));
        slot_rule[waiting] = SLOT_LOST;

        #(2_000_000.0);
        check(dut.gen_lanes.lanes.control.closed_valid === 1'b0,
              $sformatf("slot %0d's close word withdrawn from the lanes' port by the rx reset", waiting));
        wait_both_sent(second, 4.0 * SLOT_PS);
        send_paced(after);
        wait_both_sent(after, 6.0 * SLOT_PS);
        #(5_000_000.0);
        check(accepted_times.size() == accepted_before + 3,
              $sformatf("%0d acceptances for slots %0d, %0d and %0d, slot %0d never taken",
                        accepted_times.size() - accepted_before, first, second, after, waiting));

        // The bad input expects the waiting slot counted in 0x001D.
        read_slot_counts("after the rx reset", counts);
        check(counts[0] - earlier[0] == 3 && counts[1] - earlier[1] == 3 && counts[2] == earlier[2]
              && counts[3] - earlier[3] == 32'(bad_input),
              $sformatf("rx reset with slot %0d waiting: %s, expected +3, +3, +0, +%0d", waiting,
                        count_growth(earlier, counts), int'(bad_input)));
    endtask

    // A lane reset after a slot's 28th record has reached the decision
    // builder (0x0017 counted, decisions frame queued) and before its done.
    // The decisions frame goes out, there is no slot frame, and the slot is
    // counted in 0x001D and not in 0x0018.
    task automatic reset_after_records();
        int target, after, computed_before, dones_before;
        slot_counts_t earlier, counts;
        realtime start, computed_at, reset_at;

        next_slot("the lane reset between the records and the done", target);
        next_slot("the slot after it", after);
        if (after < 0) return;
        read_slot_counts("before the lane reset after the records", earlier);
        computed_before = computed_times.size();
        dones_before = done_times.size();
        send_paced(target);
        start = $realtime;
        while (computed_times.size() == computed_before && $realtime - start < 4.0 * SLOT_PS) #(10_000.0);
        check(computed_times.size() > computed_before, $sformatf("slot %0d's 28 records reached the decision builder", target));
        if (computed_times.size() == computed_before) return;
        computed_at = computed_times[computed_before];
        #(500_000.0);
        reset_at = $realtime;
        check(done_times.size() == dones_before,
              $sformatf("slot %0d's done not yet at the sequencer %.3f us after its 28th record", target,
                        (reset_at - computed_at) / 1.0e6));
        force_lane_reset();
        // The bad input expects the slot lost whole.
        slot_rule[target] = bad_input ? SLOT_LOST : SLOT_NO_WEIGHTS;

        send_paced(after);
        wait_both_sent(after, 6.0 * SLOT_PS);
        #(5_000_000.0);
        check(!done_of(target) && slot_frame(0, target) == null && slot_frame(1, target) == null,
              $sformatf("slot %0d: no done and no slot frame after the lane reset", target));
        check(decision_time.exists(target) != bad_input,
              $sformatf("slot %0d's decisions frame %s after the lane reset", target,
                        decision_time.exists(target) ? "sent" : "not sent"));
        read_slot_counts("after the lane reset after the records", counts);
        check(counts[0] - earlier[0] == 2 && counts[1] - earlier[1] == 1 && counts[2] == earlier[2]
              && counts[3] - earlier[3] == 1,
              $sformatf("lane reset after slot %0d's records: %s, expected +2, +1, +0, +1", target,
                        count_growth(earlier, counts)));
        note($sformatf("lane reset after the records: %.3f us after slot %0d's 28th record reached the decision builder",
                       (reset_at - computed_at) / 1.0e6, target));
    endtask

    // A lane reset close to lane control's take of a closed slot, forced
    // at dp_sync's input half a dp_clk cycle before the take edge or a
    // given number of cycles after it. The slot is always lost. Within the
    // specification's window of about 80 ns it may be counted by neither
    // side or by both, and further out exactly once.
    localparam real ACCEPT_WINDOW_PS = 80_000.0;
    localparam int  ACCEPT_OFFSETS[8] = '{-1, 0, 1, 2, 3, 5, 10, 40};

    typedef struct {
        int  target;
        int  cycles;
        real offset_ns;
        int  growth;
        int  rx_counted;
        int  tx_counted;
    } accept_result_t;

    accept_result_t accept_results[$];

    task automatic reset_at_acceptance(input int cycles);
        int target, expected_low, expected_high;
        logic [31:0] dropped_before, dropped_after;
        accept_result_t result;
        realtime take_edge, reset_at, start;
        bit seen;

        next_slot($sformatf("the lane reset %0d cycles from an acceptance", cycles), target);
        if (target < 0) return;
        read_dropped("before the lane reset at an acceptance", dropped_before);
        send_paced(target);

        // lane control in START with the close word there: the take is the next edge
        seen = 1'b0;
        start = $realtime;
        while (!seen && $realtime - start < 3.0 * SLOT_PS) begin
            @(negedge dut.dp_clk);
            seen = dut.gen_lanes.lanes.control.state === CONTROL_START
                && dut.gen_lanes.lanes.control.closed_valid === 1'b1;
        end
        check(seen, $sformatf("lane control about to take slot %0d", target));
        if (!seen) return;
        if (cycles < 0) begin
            take_edge = $realtime + DP_CYCLE_PS / 2.0;
        end else begin
            @(posedge dut.dp_clk);
            take_edge = $realtime;
            repeat (cycles) @(posedge dut.dp_clk);
            #(1_000.0);
        end
        reset_at = $realtime;
        force_lane_reset();
        slot_rule[target] = SLOT_LOST;
        #(2_000_000.0);
        read_dropped("after the lane reset at an acceptance", dropped_after);

        result.target = target;
        result.cycles = cycles;
        result.offset_ns = (reset_at - take_edge) / 1000.0;
        result.growth = int'(dropped_after - dropped_before);
        result.rx_counted = count_after(close_dropped_times, reset_at - 1.0);
        result.tx_counted = 0;
        foreach (lanes_lost_times[i]) if (lanes_lost_times[i] > reset_at) result.tx_counted += lanes_lost_counts[i];
        accept_results.push_back(result);

        // The bad input expects the furthest reset to count the slot twice.
        if (bad_input && cycles == ACCEPT_OFFSETS[$size(ACCEPT_OFFSETS) - 1]) begin
            expected_low = 2;
            expected_high = 2;
        end else if (result.offset_ns * 1000.0 < ACCEPT_WINDOW_PS && result.offset_ns * 1000.0 > -ACCEPT_WINDOW_PS) begin
            expected_low = 0;
            expected_high = 2;
        end else begin
            expected_low = 1;
            expected_high = 1;
        end
        check(result.growth >= expected_low && result.growth <= expected_high,
              $sformatf("lane reset %.1f ns from slot %0d's acceptance: 0x001D grew by %0d (%0d at the port, %0d in the lanes), %0d to %0d expected",
                        result.offset_ns, target, result.growth, result.rx_counted, result.tx_counted, expected_low,
                        expected_high));
    endtask

    // A tx reset alone while a decision record crosses, then two slots
    // back to back and one more, and the counters read after those three.
    // The cut slot may be counted nowhere, or once in 0x0018 or 0x001C and
    // again in 0x001D when its decisions area is evicted, which the pair of
    // slots can bring about.
    task automatic tx_records_later();
        int cut, first, second, third, drops_before;
        bit locked;
        realtime fall;
        slot_counts_t counts;
        int once;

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
        tx_reset_alone(fall);
        slot_rule[cut] = SLOT_LOST;
        drops_before = drop_times.size();

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after the tx reset in the records");
        if (!locked) return;
        check_time_registers();
        next_slot("the first slot after the tx reset in the records", first);
        next_slot("the second slot after the tx reset in the records", second);
        next_slot("the third slot after the tx reset in the records", third);
        if (third < 0) return;
        send_paced(first);
        send_requests(second, 1'b0);
        wait_both_sent(second, 6.0 * SLOT_PS);
        send_paced(third);
        wait_both_sent(third, 6.0 * SLOT_PS);
        #(5_000_000.0);

        // The bad input expects the cut slot decided as well.
        read_slot_counts("three slots after the tx reset in the records", counts);
        once = int'(counts[1]) - 3 + int'(counts[2]);
        check(counts[0] == 32'(bad_input ? 4 : 3) && counts[1] >= 3 && once >= 0 && once <= 1
              && int'(counts[3]) <= once,
              $sformatf("three slots after the tx reset in the records: 0x0017 %0d, 0x0018 %0d, 0x001C %0d, 0x001D %0d, for slots %0d, %0d and %0d decided and sent and slot %0d counted nowhere, or once in 0x0018 or 0x001C and at most once more in 0x001D",
                        counts[0], counts[1], counts[2], counts[3], first, second, third, cut));
        note($sformatf("tx reset in the records: slot %0d counted %0d times in 0x0018 or 0x001C and %0d times in 0x001D, %0d decisions areas evicted after the reset",
                       cut, once, counts[3], drop_times.size() - drops_before));
    endtask

    task automatic run_reset_windows();
        bit locked;
        int first_request, target;

        check(slot_targets.size() >= RESETS_SLOTS,
              $sformatf("resets case has %0d slots, needs %0d", slot_targets.size(), RESETS_SLOTS));
        if (slot_targets.size() < RESETS_SLOTS) return;
        power_up();
        first_request = 0;
        while (first_request < du_frames.size() && du_types[first_request] != 1) first_request++;
        play_frames(0, first_request, 1'b0);
        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;

        reset_slot_index = 0;
        next_slot("the first slot", target);
        if (target >= 0) begin
            send_paced(target);
            wait_both_sent(target, 6.0 * SLOT_PS);
            #(5_000_000.0);
        end

        rx_reset_waiting();
        reset_after_records();
        foreach (ACCEPT_OFFSETS[i]) reset_at_acceptance(ACCEPT_OFFSETS[i]);
        next_slot("the slot after the resets at an acceptance", target);
        if (target >= 0) begin
            send_paced(target);
            wait_both_sent(target, 6.0 * SLOT_PS);
        end
        tx_records_later();

        while (reset_slot_index < slot_targets.size()) begin
            slot_rule[slot_targets[reset_slot_index]] = SLOT_LOST;
            reset_slot_index++;
        end
        wait_for_slot_frames((PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS);
        #(SLOT_PS);

        $display("cycles   offset (ns)   slot   0x001D growth   at the port   in the lanes");
        foreach (accept_results[i])
            $display("%6d   %11.1f   %4d   %13d   %11d   %12d", accept_results[i].cycles, accept_results[i].offset_ns,
                     accept_results[i].target, accept_results[i].growth, accept_results[i].rx_counted,
                     accept_results[i].tx_counted);
        dump_counters();
        check(counters[1] == 0 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0 && counters[6] == 0,
              "no request had a bad FCS, broke a header rule or came late, without a buffer or out of order");
        check(dut.gen_lanes.lanes.control.buffer_free === 2'b11,
              $sformatf("lane control holds link weight buffers %b free at the end", dut.gen_lanes.lanes.control.buffer_free));
    endtask
