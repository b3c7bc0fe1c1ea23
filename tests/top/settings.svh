// Settings scenario of tb_top: writes during the codebook copy, noise, forced fallback, fallback beams and the group FIFO

    // slot boundaries of the link sequencer
    realtime boundaries[$];

    always @(posedge dut.tx_clk) if (dut.slot_tick === 1'b1) boundaries.push_back($realtime);

    function automatic realtime boundary_before(input realtime when);
        realtime found;
        found = -1.0;
        foreach (boundaries[i]) if (boundaries[i] < when) found = boundaries[i];
        return found;
    endfunction

    function automatic realtime boundary_after(input realtime when);
        foreach (boundaries[i]) if (boundaries[i] > when) return boundaries[i];
        return -1.0;
    endfunction

    function automatic int boundaries_between(input realtime from_time, input realtime to_time);
        int count;
        count = 0;
        foreach (boundaries[i]) if (boundaries[i] > from_time && boundaries[i] < to_time) count++;
        return count;
    endfunction

    // Register writes the bench wants clear of a boundary start 30 % into a slot
    task automatic wait_mid_slot();
        int count;
        count = boundaries.size();
        while (boundaries.size() == count) #(100_000.0);
        #(0.3 * SLOT_PS);
    endtask

    // fallback tables as written, each with the time of its frame's first
    // FALLBACK write
    typedef logic [31:0] beam_table_t[2][16];

    beam_table_t fallback_written[$];
    realtime     fallback_written_at[$];

    // Ends of the sequencer's table copies (table_pending falls) and the
    // execute steps of FALLBACK writes in the bridge
    realtime copy_done[$], fallback_steps[$];
    logic    table_pending_before = 1'b0;

    always @(posedge dut.tx_clk) begin
        if (table_pending_before === 1'b1 && dut.sequencer.table_pending === 1'b0) copy_done.push_back($realtime);
        table_pending_before = dut.sequencer.table_pending;
        if (dut.ethernet.bridge.execute_step === 1'b1 && dut.ethernet.bridge.op_opcode == 8'h01
            && dut.ethernet.bridge.op_address[15:5] == 11'h002)
            fallback_steps.push_back($realtime);
    end

    function automatic realtime first_fallback_step(input realtime from_time);
        foreach (fallback_steps[i]) if (fallback_steps[i] > from_time) return fallback_steps[i];
        return -1.0;
    endfunction

    function automatic realtime last_fallback_step(input realtime to_time);
        realtime found;
        found = -1.0;
        foreach (fallback_steps[i]) if (fallback_steps[i] < to_time) found = fallback_steps[i];
        return found;
    endfunction

    // A fallback frame carries the last table copied before its command. A
    // copy that follows a boundary waits for a frame that has begun writing
    // FALLBACK, and a frame that writes FALLBACK waits for a running copy,
    // so a table counts from the first copy that ends after its frame's first
    // FALLBACK write.
    function automatic int version_copied(input realtime when);
        realtime last_copy;
        int      version;
        last_copy = -1.0;
        foreach (copy_done[i]) if (copy_done[i] < when) last_copy = copy_done[i];
        version = -1;
        foreach (fallback_written[i]) if (fallback_written_at[i] < last_copy) version = i;
        return version;
    endfunction

    function automatic logic [15:0] fallback_word(input int link, input LinkFrame frame, input int w);
        int version;
        logic [31:0] weight;
        version = version_copied(frame.sync_time);
        weight = (version < 0) ? '0 : fallback_written[version][link][w / 2];
        return (w % 2 == 0) ? weight[31:16] : weight[15:0];
    endfunction

    function automatic logic [15:0] saturate_half(input logic [15:0] half);
        return (half == 16'h8000) ? 16'h8001 : half;
    endfunction

    // Two beams with one half of -32,768 each, which the bridge saturates
    function automatic logic [31:0] beam_value(input int beam, input int link, input int port);
        logic [15:0] i_part, q_part;
        i_part = 16'(16'h0123 + 16'h1000 * link + 16'h0211 * port + 16'h3300 * beam);
        q_part = 16'(-(1000 * (port + 1) + 77 * link + 5000 * beam));
        if (beam == 0 && link == 0 && port == 5) i_part = 16'h8000;
        if (beam == 0 && link == 1 && port == 9) q_part = 16'h8000;
        if (beam == 1 && link == 1 && port == 0) i_part = 16'h8000;
        return {i_part, q_part};
    endfunction

    // A register frame whose reads expect the given values. Returns the
    // times at which it started on the wire and was answered.
    task automatic settings_frame(input operation_t operations[$], input logic [31:0] reads[$], input string label,
                                  output realtime sent_at, output realtime answered_at);
        PhySend item;
        logic [15:0] sequence_number;
        bit arrived;
        item = register_frame(operations, label);
        sequence_number = frame_sequence(item);
        foreach (operations[i])
            if (operations[i].opcode == 8'h02 && i < reads.size())
                for (int b = 0; b < 4; b++) own_expected[sequence_number][28 + 8 * i + b] = reads[i][8 * (3 - b) +: 8];
        send(item);
        while (item.start_time == 0) #(10_000.0);
        sent_at = item.start_time;
        wait_response(sequence_number, 200_000_000.0, arrived);
        answered_at = $realtime;
        check(arrived, $sformatf("%s answered", label));
    endtask

    // 32 FALLBACK writes of one beam and their reads, with the table as the
    // bridge stores it
    task automatic beam_operations(input int beam, output operation_t operations[$], output logic [31:0] reads[$],
                                   output beam_table_t table_written);
        operations.delete();
        reads.delete();
        for (int entry = 0; entry < 32; entry++)
            operations.push_back('{8'h01, 16'h0040 + 16'(entry), beam_value(beam, entry / 16, entry % 16)});
        for (int entry = 0; entry < 32; entry++) begin
            logic [31:0] value;
            value = beam_value(beam, entry / 16, entry % 16);
            value = {saturate_half(value[31:16]), saturate_half(value[15:0])};
            table_written[entry / 16][entry % 16] = value;
            operations.push_back('{8'h02, 16'h0040 + 16'(entry), 32'h0});
        end
        foreach (operations[i]) reads.push_back(i < 32 ? 32'h0 : table_written[(i - 32) / 16][(i - 32) % 16]);
    endtask

    task automatic write_fallback_beam(input int beam, input string label);
        operation_t operations[$];
        logic [31:0] reads[$];
        beam_table_t table_written;
        realtime sent_at, answered_at, first_step;
        beam_operations(beam, operations, reads, table_written);
        wait_mid_slot();
        settings_frame(operations, reads, label, sent_at, answered_at);
        check(boundaries_between(sent_at, answered_at) == 0,
              $sformatf("%s: written and read back clear of a slot boundary", label));
        first_step = first_fallback_step(sent_at);
        check(first_step > 0 && first_step < answered_at, $sformatf("%s: FALLBACK writes executed", label));
        // The bad input expects link 1 port 3 of the first beam one bit off.
        if (bad_input && beam == 0) table_written[1][3] = table_written[1][3] ^ 32'h0000_0001;
        fallback_written.push_back(table_written);
        fallback_written_at.push_back(first_step);
    endtask

    // codebook copy windows in lane control and the bridge's staging writes
    realtime copy_start[$], copy_end[$], staging_write_times[$];
    logic    copy_seen = 1'b0;

    always @(posedge dut.dp_clk) begin
        if (dut.gen_lanes.lanes.control.state === 3'd2 && !copy_seen) begin
            copy_seen = 1'b1;
            copy_start.push_back($realtime);
        end else if (dut.gen_lanes.lanes.control.state !== 3'd2 && copy_seen) begin
            copy_seen = 1'b0;
            copy_end.push_back($realtime);
        end
    end

    always @(posedge dut.tx_clk)
        if (dut.ethernet.bridge.execute_step === 1'b1 && dut.ethernet.bridge.op_opcode == 8'h01
            && dut.ethernet.bridge.op_address[15:11] == 5'b00010)
            staging_write_times.push_back($realtime);

    // Like play_frames, but the copy frame goes out once the lanes copy the
    // codebook (after the copy with the bad input) instead of after the
    // acceptance, which comes when the copy has ended.
    int settings_closed = 0;

    task automatic settings_play(input int first, input int last);
        int target;
        target = -1;
        for (int i = first; i < last; i++) begin
            PhySend item;
            if (du_types[i] == 1) begin
                if (du_targets[i] != target) begin
                    int now;
                    wait_until_slot(du_targets[i] - PACE_SLOTS);
                    now = local_slot(lock_pulse, endpoint.cycle);
                    check(slots_until(now, du_targets[i]) > setting["cutoff_lead"],
                          $sformatf("slot %0d requests sent in local slot %0d", du_targets[i], now));
                end
                target = du_targets[i];
                item = du_item(i, $sformatf("slot %0d request %0d", target, i));
                send(item);
                if (closes_slot(i)) begin
                    last_request[target] = item;
                    settings_closed++;
                end
            end else begin
                bit arrived;
                realtime start;
                int windows;
                item = du_item(i, $sformatf("register frame %0d", i));
                start = $realtime;
                if (i == setting["copy_frame"]) begin
                    windows = copy_end.size();
                    while (!(copy_seen && !bad_input) && copy_end.size() == windows && $realtime - start < 2.0 * SLOT_PS)
                        #(100_000.0);
                    check(copy_start.size() > windows, $sformatf("lanes copy the codebook for slot %0d", target));
                end else if (closes_slot(i - 1)) begin
                    while (accepted_times.size() < settings_closed && $realtime - start < 2.0 * SLOT_PS)
                        #(100_000.0);
                    check(accepted_times.size() == settings_closed,
                          $sformatf("lanes accepted slot %0d before %s (%0d acceptances for %0d slots)", target,
                                    item.label, accepted_times.size(), settings_closed));
                end
                windows = staging_write_times.size();
                send(item);
                wait_sent(item);
                wait_response(frame_sequence(item), 200_000_000.0, arrived);
                check(arrived, $sformatf("%s answered", item.label));
                if (i == setting["copy_frame"]) begin
                    realtime written;
                    start = $realtime;
                    while (copy_seen && $realtime - start < SLOT_PS) #(100_000.0);
                    written = staging_write_times.size() > windows ? staging_write_times[windows] : -1.0;
                    check(written > 0 && copy_start.size() > 0 && written > copy_start[copy_start.size() - 1]
                          && copy_end.size() > 0 && written < copy_end[copy_end.size() - 1]
                          && copy_end[copy_end.size() - 1] > copy_start[copy_start.size() - 1],
                          $sformatf("%s: its staging write ran during the codebook copy", item.label));
                    if (written > 0 && copy_start.size() > 0)
                        note($sformatf("%s: staging write %.3f us after the copy started, copy of %.3f us", item.label,
                                       (written - copy_start[copy_start.size() - 1]) / 1.0e6,
                                       copy_end.size() > 0 ? (copy_end[copy_end.size() - 1]
                                                              - copy_start[copy_start.size() - 1]) / 1.0e6 : -1.0));
                end
            end
        end
    endtask

    function automatic int first_request_of(input int target);
        foreach (du_frames[i]) if (du_types[i] == 1 && du_targets[i] == target) return i;
        return du_frames.size();
    endfunction

    function automatic int after_requests_of(input int target);
        int found;
        found = du_frames.size();
        foreach (du_frames[i]) if (du_types[i] == 1 && du_targets[i] == target) found = i + 1;
        return found;
    endfunction

    task automatic read_counter(input int index, output logic [31:0] value);
        bit ok;
        read_register(16'h0010 + 16'(index), value, ok);
        check(ok, $sformatf("counter %04h answered", 16'h0010 + index));
    endtask

    // Forced fallback through CONTROL bit 8, entered 10 us into a slot
    // frame's payload, with one slot finished while it holds and a new
    // fallback beam written during it. The links are checked after the
    // next slots have been sent, since the lanes need their time.
    realtime     forced_entry, forced_answer, forced_exit;
    logic [31:0] returns_before, dropped_before;

    task automatic forced_fallback_steps(input int forced, input int during);
        logic [31:0] status;
        realtime start, sent_at, answered_at;
        operation_t operations[$];
        logic [31:0] reads[$];
        bit ok;

        send_paced(forced);
        settings_closed++;
        write_fallback_beam(0, "fallback beam A");
        read_counter(11, returns_before);
        read_counter(12, dropped_before);

        start = $realtime;
        while (!(receiver0.in_payload && receiver1.in_payload && int'(receiver0.current_target) == forced
                 && int'(receiver1.current_target) == forced) && $realtime - start < 6.0 * SLOT_PS)
            #(200_000.0);
        check(receiver0.in_payload && receiver1.in_payload, $sformatf("slot %0d frame in its payload", forced));
        #(10_000_000.0);
        operations.push_back('{8'h01, 16'h0002, 32'h0000_0100});
        operations.push_back('{8'h02, 16'h0002, 32'h0});
        reads = '{32'h0, 32'h0000_0100};
        settings_frame(operations, reads, "force fallback", forced_entry, forced_answer);
        slot_rule[forced] = SLOT_NO_WEIGHTS;
        read_register(16'h0003, status, ok);
        check(ok && status[5] == !bad_input && status[4],
              $sformatf("STATUS %08h while fallback is forced, bit 5 expected %0d", status, !bad_input));

        // a slot finished while forced: decisions with the fallback flag, no weights
        slot_rule[during] = SLOT_NO_WEIGHTS;
        if (!bad_input) expected_decision[during][15] = expected_decision[during][15] | 8'h02;
        send_paced(during);
        settings_closed++;
        write_fallback_beam(1, "fallback beam B while forced");
        start = $realtime;
        while (!decision_time.exists(during) && $realtime - start < 6.0 * SLOT_PS) #(1_000_000.0);
        check(decision_time.exists(during), $sformatf("decisions of slot %0d while fallback is forced", during));

        operations.delete();
        operations.push_back('{8'h01, 16'h0002, 32'h0000_0000});
        wait_mid_slot();
        settings_frame(operations, reads, "force fallback off", sent_at, answered_at);
        check(boundaries_between(sent_at, answered_at) == 0, "force fallback off: written clear of a slot boundary");
        forced_exit = answered_at;
    endtask

    task automatic check_forced_fallback(input int forced, input int during);
        logic [31:0] status, returns_after, dropped_after;
        logic [15:0] entry_flags;
        realtime exit_boundary;
        bit ok;

        // The bad input expects the reference fault flag as well.
        entry_flags = bad_input ? 16'h0007 : 16'h0005;
        for (int link = 0; link < 2; link++) begin
            LinkFrame cut, first, second;
            cut = first_frame_after(link, forced_entry - 60_000_000.0);
            first = (cut == null) ? null : first_frame_after(link, cut.sync_time);
            second = (first == null) ? null : first_frame_after(link, first.sync_time);
            check(cut != null && cut.aborted && int'(cut.target) == forced,
                  $sformatf("link %0d frame of slot %0d aborted by the forced fallback", link, forced));
            check(first != null && second != null && is_fallback(first) && is_fallback(second)
                  && !first.aborted && !second.aborted && first.crc_good && second.crc_good
                  && first.flags == entry_flags && second.flags == entry_flags
                  && second.sync_time - first.end_time < 200_000.0,
                  $sformatf("link %0d sends the fallback frame twice with flags %0h after the forced fallback", link,
                            entry_flags));
            if (first != null)
                note($sformatf("forced fallback: link %0d marked %.3f us after the CONTROL frame started, flags %0h",
                               link, (first.header_time - forced_entry) / 1.0e6, first.flags));
        end

        // The bad input expects fallback to hold one boundary longer.
        exit_boundary = boundary_after(forced_exit);
        if (bad_input) exit_boundary = boundary_after(exit_boundary);
        for (int link = 0; link < 2; link++) begin
            int wrong_boundaries, late_fallbacks, slot_frames;
            wrong_boundaries = 0;
            late_fallbacks = 0;
            slot_frames = 0;
            foreach (boundaries[b])
                if (boundaries[b] > forced_entry && boundaries[b] < exit_boundary) begin
                    int count;
                    count = 0;
                    foreach (seen[link][i])
                        if (is_fallback(seen[link][i]) && seen[link][i].sync_time > boundaries[b]
                            && seen[link][i].sync_time < boundaries[b] + 5_000_000.0)
                            count++;
                    if (count != 1) wrong_boundaries++;
                end
            foreach (seen[link][i]) begin
                if (is_fallback(seen[link][i]) && seen[link][i].sync_time > exit_boundary) late_fallbacks++;
                if (!is_fallback(seen[link][i]) && !seen[link][i].aborted && seen[link][i].sync_time > forced_entry
                    && seen[link][i].sync_time < exit_boundary)
                    slot_frames++;
            end
            check(exit_boundary > 0 && wrong_boundaries == 0 && late_fallbacks == 0 && slot_frames == 0,
                  $sformatf("link %0d: one fallback frame at each of %0d boundaries while forced (%0d without), none after the first boundary after the release (%0d), no slot frame (%0d)",
                            link, boundaries_between(forced_entry, exit_boundary), wrong_boundaries, late_fallbacks,
                            slot_frames));
        end
        note($sformatf("forced fallback: %.3f us from the CONTROL frame to the first boundary after the release",
                       (boundary_after(forced_exit) - forced_entry) / 1.0e6));

        read_register(16'h0003, status, ok);
        check(ok && !status[5] && status[4], $sformatf("STATUS %08h after the forced fallback", status));
        read_counter(11, returns_after);
        read_counter(12, dropped_after);
        check(returns_after == returns_before + (bad_input ? 2 : 1),
              $sformatf("0x001B counts %0d returns from the forced fallback", returns_after - returns_before));
        // The cut slot stays counted in 0x0018, where its command counted
        // it, so 0x001C grows only for the slot finished while forced. The
        // bad input expects the cut slot in 0x001C as well.
        check(dropped_after == dropped_before + (bad_input ? 2 : 1),
              $sformatf("0x001C counts %0d slots for the forced fallback, expected %0d (slot %0d finished during it%s)",
                        dropped_after - dropped_before, bad_input ? 2 : 1, during,
                        bad_input ? $sformatf(", slot %0d cut", forced) : ""));
    endtask

    // Group FIFO of lane 0, which shares its selector with lane 2. With
    // eight members in every problem a group is 45 words, and a lane's
    // solver takes 3,985 cycles a problem while the next two problems are
    // rebuilt, correlated and selected, so two groups wait for it and the
    // FIFO fills until the room flag holds the selector.
    localparam int GROUP_DEPTH = 64;
    localparam int GROUP_SLACK_WORDS = 5;

    bit      group_counting = 1'b0;
    int      group_taken[2], group_written, group_read, group_solver, group_fill, group_fill_most;
    int      group_held, group_held_other;
    bit      group_room_low;
    realtime group_full_at;

    always @(posedge dut.sel_clk) if (group_counting) begin
        for (int l = 0; l < 2; l++)
            if (dut.gen_lanes.lanes.selectors[0].group_valid[l] === 1'b1
                && dut.gen_lanes.lanes.selectors[0].group_room[l] === 1'b1)
                group_taken[l]++;
        // the selector offers lane 0 a word that the room flag holds back
        if (dut.gen_lanes.lanes.selectors[0].group_valid[0] === 1'b1
            && dut.gen_lanes.lanes.selectors[0].group_room[0] === 1'b0) begin
            group_held++;
            if (dut.gen_lanes.lanes.selectors[0].group_valid[1] === 1'b1
                && dut.gen_lanes.lanes.selectors[0].group_room[1] === 1'b1)
                group_held_other++;
        end
        if (dut.gen_lanes.lanes.lanes[0].lane_unit.group_fifo.wr_take === 1'b1) group_written++;
        if (dut.gen_lanes.lanes.lanes[0].lane_unit.group_fifo.wr_ready === 1'b0) group_room_low = 1'b1;
        group_fill = group_written - group_read;
        if (group_fill > group_fill_most) begin
            group_fill_most = group_fill;
            group_full_at = $realtime;
        end
    end

    always @(posedge dut.dp_clk) if (group_counting) begin
        if (dut.gen_lanes.lanes.lanes[0].lane_unit.group_fifo.rd_valid === 1'b1
            && dut.gen_lanes.lanes.lanes[0].lane_unit.group_fifo.rd_ready === 1'b1)
            group_read++;
        if (dut.gen_lanes.lanes.lanes[0].lane_unit.solver.group_take === 1'b1) group_solver++;
    end

    task automatic group_fifo_step(input int target);
        int now;

        group_counting = 1'b1;
        group_taken = '{0, 0};
        group_written = 0;
        group_read = 0;
        group_solver = 0;
        group_fill_most = 0;
        group_held = 0;
        group_held_other = 0;
        group_room_low = 1'b0;

        // requests at once, since the lanes need most of the four slots
        now = local_slot(lock_pulse, endpoint.cycle);
        check(slots_until(now, target) > setting["cutoff_lead"],
              $sformatf("slot %0d requests sent in local slot %0d", target, now));
        send_requests(target, 1'b0);
        settings_closed++;
    endtask

    task automatic check_group_words();
        int fill_least;

        // The bad input expects the FIFO to fill beyond its depth.
        fill_least = bad_input ? GROUP_DEPTH + 1 : GROUP_DEPTH - GROUP_SLACK_WORDS + 1;
        check(group_fill_most >= fill_least && group_fill_most <= GROUP_DEPTH && group_room_low,
              $sformatf("lane 0's group FIFO filled to %0d of %0d words with its room flag low (%0d), at least %0d expected",
                        group_fill_most, GROUP_DEPTH, group_room_low, fill_least));
        check(group_held > (bad_input ? 1_000_000 : 0) && group_held_other == 0,
              $sformatf("selector held %0d sel_clk cycles by lane 0's room, %0d words to lane 2 meanwhile", group_held,
                        group_held_other));
        note($sformatf("group FIFO: lane 0 at %0d words %.3f us after the last request of the slot, selector held %.3f us in all",
                       group_fill_most, (group_full_at - last_request[setting["fifo_slot"]].end_time) / 1.0e6,
                       group_held * 13.333e-3));

        // The bad input expects one word more at the solver.
        check(group_taken[0] == group_written && group_written == group_read
              && group_solver == group_read + int'(bad_input),
              $sformatf("lane 0 group words: %0d from the selector, %0d written, %0d read, %0d taken by the solver",
                        group_taken[0], group_written, group_read, group_solver));
        group_counting = 1'b0;
    endtask

    // Fallback table against the slot boundary, with fallback forced after
    // the traffic. A frame is aimed so that its first FALLBACK write falls a
    // given number of tx_clk cycles from the next boundary. Its latency from
    // the send to that write is taken from the frame before, and the cycle
    // that it reached is measured.
    realtime fallback_latency = -1.0;

    task automatic aimed_beam(input int beam, input int offset, input string label, output realtime first_step,
                              output realtime last_step, output realtime boundary);
        operation_t  operations[$];
        logic [31:0] reads[$];
        beam_table_t table_written;
        realtime     period, aim, called, sent_at, answered_at;
        beam_operations(beam, operations, reads, table_written);
        period = boundaries[boundaries.size() - 1] - boundaries[boundaries.size() - 2];
        aim = boundaries[boundaries.size() - 1] + period + offset * 8_000.0;
        while (aim - fallback_latency < $realtime + 5_000_000.0) aim += period;
        #(aim - fallback_latency - $realtime);
        called = $realtime;
        settings_frame(operations, reads, label, sent_at, answered_at);
        first_step = first_fallback_step(called);
        last_step = last_fallback_step(answered_at);
        boundary = -1.0;
        if (first_step > 0)
            while ($realtime < first_step + 2.0 * period
                   && (boundary = boundary_after(first_step - period / 2.0)) < 0)
                #(100_000.0);
        check(first_step > 0 && last_step >= first_step && boundary > 0, $sformatf("%s: FALLBACK writes executed", label));
        if (first_step > 0) fallback_latency = first_step - called;
        fallback_written.push_back(table_written);
        fallback_written_at.push_back(first_step);
    endtask

    // Which written table a fallback frame carries whole: its index, -1 for
    // the cleared table, -2 for none
    function automatic int version_carried(input int link, input LinkFrame frame);
        bit zero;
        if (frame == null || frame.payload.size() != 32) return -2;
        for (int i = fallback_written.size() - 1; i >= 0; i--) begin
            bit same;
            same = 1'b1;
            for (int w = 0; w < 32; w++)
                if (frame.payload[w] != (w % 2 == 0 ? fallback_written[i][link][w / 2][31:16]
                                                     : fallback_written[i][link][w / 2][15:0]))
                    same = 1'b0;
            if (same) return i;
        end
        zero = 1'b1;
        foreach (frame.payload[w]) if (frame.payload[w] != 16'h0000) zero = 1'b0;
        return zero ? -1 : -2;
    endfunction

    function automatic LinkFrame fallback_after(input int link, input realtime from_time);
        foreach (seen[link][i])
            if (seen[link][i].sync_time > from_time && is_fallback(seen[link][i]) && !seen[link][i].aborted)
                return seen[link][i];
        return null;
    endfunction

    // Both links must carry one whole table at the boundary, the same one,
    // and the one that the copy rule gives. The bad input expects the table
    // before it.
    task automatic check_boundary_table(input realtime boundary, input string label,
                                        input realtime window = 5_000_000.0);
        int expected, carried[2];
        realtime copy_end;
        if ($realtime < boundary + window) #(boundary + window - $realtime);
        copy_end = -1.0;
        foreach (copy_done[i]) if (copy_done[i] > boundary && copy_end < 0) copy_end = copy_done[i];
        expected = version_copied(copy_end + 1.0);
        if (bad_input) expected = expected - 1;
        for (int link = 0; link < 2; link++) begin
            LinkFrame frame;
            frame = fallback_after(link, boundary);
            carried[link] = (frame != null && frame.sync_time < boundary + window) ? version_carried(link, frame) : -3;
        end
        check(copy_end > 0 && carried[0] == expected && carried[1] == expected,
              $sformatf("%s: links carry tables %0d and %0d at the boundary, table %0d expected (-1 cleared, -2 none whole, -3 no frame)",
                        label, carried[0], carried[1], expected));
        note($sformatf("%s: copy ended %.3f us after it, links carry table %0d and %0d", label,
                       (copy_end - boundary) / 1.0e6, carried[0], carried[1]));
    endtask

    // A tx reset alone, forced at tx_sync's input, in the given tx_clk cycle
    // after a slot boundary or while a FALLBACK frame executes (offset < 0).
    // The table must read as cleared on both links afterwards, and a beam
    // written then must go out at the next boundary.
    task automatic fallback_tx_reset(input int offset, input int beam, input string label);
        realtime fall, rise;
        int      count, steps_before;
        bit      pending;
        beam_table_t cleared;
        if (offset >= 0) begin
            do @(negedge dut.tx_clk); while (dut.slot_tick !== 1'b1);
            repeat (offset) @(negedge dut.tx_clk);
        end else begin
            operation_t operations[$];
            logic [31:0] reads[$];
            beam_table_t table_written;
            PhySend item;
            beam_operations(beam + 1, operations, reads, table_written);
            wait_mid_slot();
            item = register_frame(operations, {label, ", cut"});
            own_may_drop[frame_sequence(item)] = 1'b1;
            steps_before = fallback_steps.size();
            send(item);
            count = 0;
            while (fallback_steps.size() < steps_before + 12 && count < 2 * SLOT_CYCLES) begin
                @(negedge dut.tx_clk);
                count++;
            end
            check(fallback_steps.size() >= steps_before + 12, $sformatf("%s: FALLBACK writes under way", label));
        end
        pending = dut.sequencer.table_pending;
        rise = $realtime;
        force dut.clocks.tx_sync.async_reset = 1'b1;
        #(1_000_000.0);
        release dut.clocks.tx_sync.async_reset;
        wait (dut.tx_reset === 1'b0);
        fall = $realtime;
        foreach (cleared[l, q]) cleared[l][q] = '0;
        fallback_written.push_back(cleared);
        fallback_written_at.push_back(fall - 1.0);
        note($sformatf("%s: tx reset %.3f us after the last boundary, table_pending %b", label,
                       (rise - boundary_before(rise)) / 1.0e6, pending));

        check_boundary_table(fall, {label, ", end of the reset"}, 20_000_000.0);

        wait (phy_reset_n === 1'b1);
        #(10_000_000.0);
        write_control(32'h0000_0100, {label, ", force fallback again"});
        write_fallback_beam(beam, {label, ", beam written after it"});
        count = boundaries.size();
        while (boundaries.size() == count) #(100_000.0);
        check_boundary_table(boundaries[count], {label, ", next boundary"});
    endtask

    // Offsets of the first FALLBACK write from the boundary, in tx_clk cycles
    localparam int FALLBACK_OFFSETS[12] = '{-12, -6, -2, -1, 0, 1, 2, 4, 8, 19, 24, 60};

    task automatic fallback_table_steps();
        realtime first_step, last_step, boundary;
        int beam;
        string label;

        write_control(32'h0000_0100, "force fallback for the table steps");

        // The first aim assumes a latency from the send to the first
        // FALLBACK write, and each aim corrects it by what it measured.
        fallback_latency = 8_000_000.0;
        aimed_beam(2, -3000, "fallback beam 2 clear of a boundary", first_step, last_step, boundary);
        check_boundary_table(boundary, "fallback beam 2 clear of a boundary");

        // a frame that writes FALLBACK across the boundary
        aimed_beam(3, -40, "fallback beam 3 across a boundary", first_step, last_step, boundary);
        check(first_step < boundary && last_step > boundary,
              $sformatf("fallback beam 3 across a boundary: FALLBACK writes from %0d to %0d cycles from it",
                        $rtoi((first_step - boundary) / 8_000.0), $rtoi((last_step - boundary) / 8_000.0)));
        check_boundary_table(boundary, "fallback beam 3 across a boundary");

        // the first FALLBACK write in each of several cycles around a boundary
        beam = 4;
        foreach (FALLBACK_OFFSETS[i]) begin
            label = $sformatf("fallback beam %0d aimed %0d cycles from a boundary", beam, FALLBACK_OFFSETS[i]);
            aimed_beam(beam, FALLBACK_OFFSETS[i], label, first_step, last_step, boundary);
            note($sformatf("%s: first FALLBACK write %0d cycles from it", label,
                           $rtoi((first_step - boundary) / 8_000.0 + (first_step > boundary ? 0.5 : -0.5))));
            check_boundary_table(boundary, label);
            beam++;
        end

        // tx resets in a copy and while FALLBACK is being written
        fallback_tx_reset(1, beam, "tx reset in the cycle after a boundary");
        fallback_tx_reset(10, beam + 2, "tx reset ten cycles after a boundary");
        fallback_tx_reset(-1, beam + 4, "tx reset while FALLBACK is written");
    endtask

    task automatic settings_steps(input int first_request);
        int forced, during, after, fifo;
        forced = setting["forced_slot"];
        during = forced + setting["slot_spacing"];
        after = during + setting["slot_spacing"];
        fifo = setting["fifo_slot"];

        settings_play(first_request, first_request_of(forced));
        forced_fallback_steps(forced, during);
        settings_play(first_request_of(after), first_request_of(fifo));
        group_fifo_step(fifo);
        settings_play(after_requests_of(fifo), du_frames.size());

        wait_for_slot_frames((PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS);
        #(SLOT_PS);
        check_group_words();
        check_forced_fallback(forced, during);
        dump_counters();
        check(counters[1] == 32'(bad_fcs_sent) && counters[3] == 0 && counters[4] == 0 && counters[5] == 0
              && counters[6] == 0 && counters[13] == 0,
              "no request had a bad FCS, broke a header rule or came late, without a buffer or out of order");
        check(counters[7] == 32'(slot_targets.size()) && counters[8] + counters[12] == 32'(slot_targets.size()),
              $sformatf("%0d slots decided, %0d slot frames and %0d not sent for %0d slots", counters[7], counters[8],
                        counters[12], slot_targets.size()));
        fallback_table_steps();
    endtask

    // The bad input expects the slot before the first noise write, and the
    // slot whose requests enclose the second, to compute as the slot between.
    function automatic void settings_bad_input();
        int spacing, middle;
        spacing = setting["slot_spacing"];
        middle = setting["forced_slot"] - 2 * spacing;
        for (int copy = middle - spacing; copy <= middle + spacing; copy += 2 * spacing) begin
            for (int link = 0; link < 2; link++) expected_link[link][copy] = expected_link[link][middle];
            expected_decision[copy] = expected_decision[middle];
            expected_decision[copy][18] = 8'(copy >> 8);
            expected_decision[copy][19] = 8'(copy);
        end
        note($sformatf("bad input: slots %0d and %0d expected with the noise of slot %0d", middle - spacing,
                       middle + spacing, middle));
    endfunction

    // Settings across lane resets and waits, on the settings case with no
    // forced fallback: a lane reset in the middle of the codebook copy, and
    // a noise write while a closed slot waits at the lanes' port.
    int          copy_reads_now = 0;
    logic [10:0] copy_first_now;
    int          copy_reads[$], copy_first[$];
    realtime     noise_write_times[$];
    bit          noise_write_waiting[$];
    int          noise_write_accepted[$];

    always @(posedge dut.dp_clk) begin
        if (dut.gen_lanes.lanes.control.codebook_rd_en === 1'b1) begin
            if (copy_reads_now == 0) copy_first_now = dut.gen_lanes.lanes.control.codebook_rd_addr;
            copy_reads_now++;
        end else if (copy_reads_now > 0) begin
            copy_reads.push_back(copy_reads_now);
            copy_first.push_back(int'(copy_first_now));
            copy_reads_now = 0;
        end
    end

    always @(posedge dut.tx_clk)
        if (dut.ethernet.bridge.execute_step === 1'b1 && dut.ethernet.bridge.op_opcode == 8'h01
            && dut.ethernet.bridge.op_address == 16'h0006) begin
            noise_write_times.push_back($realtime);
            noise_write_waiting.push_back(dut.gen_lanes.lanes.control.closed_valid === 1'b1);
            noise_write_accepted.push_back(accepted_times.size());
        end

    // Frames of one slot at once, without waiting for its pace point
    task automatic send_frames_now(input int first, input int last);
        for (int i = first; i < last; i++) begin
            PhySend item;
            item = du_item(i, $sformatf("slot %0d request %0d", du_targets[i], i));
            send(item);
            if (closes_slot(i)) begin
                last_request[du_targets[i]] = item;
                settings_closed++;
            end
        end
    endtask

    task automatic send_case_frame(input int index);
        PhySend item;
        bit arrived;
        item = du_item(index, $sformatf("register frame %0d", index));
        send(item);
        wait_sent(item);
        wait_response(frame_sequence(item), 200_000_000.0, arrived);
        check(arrived, $sformatf("%s answered", item.label));
    endtask

    // The commit is pending when the lanes take the next closed slot, which
    // starts the copy. A lane reset in the copy loses that slot at the
    // lanes' port, and the commit must stay pending, so the staging write
    // and the commit read of the next register frame are answered as during
    // a copy. The next slot's acceptance copies the codebook again from word
    // 0, and that slot must use it.
    task automatic copy_lane_reset(input int lost, input int copy_frame);
        int starts_before, cuts_before;
        logic [31:0] dropped_before, dropped_after, status;
        realtime start, reset_at;
        bit ok;

        read_dropped("before the lane reset in the copy", dropped_before);
        starts_before = copy_start.size();
        cuts_before = copy_reads.size();
        settings_play(first_request_of(lost), after_requests_of(lost));
        start = $realtime;
        while (copy_start.size() == starts_before && $realtime - start < 2.0 * SLOT_PS) #(100_000.0);
        check(copy_start.size() > starts_before, $sformatf("lanes copy the codebook for slot %0d", lost));
        if (copy_start.size() == starts_before) return;
        #(5_000_000.0);
        check(copy_seen, $sformatf("codebook copy for slot %0d still running 5 us after it started", lost));
        reset_at = $realtime;
        force_lane_reset();
        // The bad input expects the slot whole.
        if (!bad_input) slot_rule[lost] = SLOT_LOST;
        settings_closed--;
        #(2_000_000.0);
        read_dropped("after the lane reset in the copy", dropped_after);
        check(dropped_after - dropped_before == 1,
              $sformatf("0x001D grew by %0d at the lane reset in the copy, for slot %0d at the lanes' port",
                        dropped_after - dropped_before, lost));
        read_register(16'h0003, status, ok);
        check(ok && status[6], $sformatf("STATUS %08h after the lane reset in the copy, commit still pending", status));
        check(copy_reads.size() == cuts_before + 1 && copy_reads[cuts_before] < 2048,
              $sformatf("codebook copy cut by the lane reset after %0d words",
                        copy_reads.size() > cuts_before ? copy_reads[cuts_before] : -1));
        if (copy_reads.size() > cuts_before)
            note($sformatf("lane reset in the copy: %.3f us after the copy started, %0d of 2,048 words copied",
                           (reset_at - copy_start[copy_start.size() - 1]) / 1.0e6, copy_reads[cuts_before]));
        send_case_frame(copy_frame);
    endtask

    task automatic check_copy_restart(input int restarted);
        int cuts;
        cuts = copy_reads.size();
        check(cuts >= 2 && copy_first[cuts - 1] == 0 && copy_reads[cuts - 1] == 2048,
              $sformatf("codebook copy for slot %0d from word %0d, %0d words", restarted,
                        cuts > 0 ? copy_first[cuts - 1] : -1, cuts > 0 ? copy_reads[cuts - 1] : -1));
    endtask

    // The slot before the noise write and the one behind it are sent at
    // once after the slot before them, so that both hold a link weight
    // buffer and the third slot, closed, waits at the lanes' port when the
    // noise write executes. The waiting slot must take the new noise.
    task automatic noise_while_waiting(input int holding, input int waiting, input int noise_frame);
        int writes_before;
        realtime start;

        check(du_types[noise_frame] == 2, $sformatf("case frame %0d, after slot %0d's requests, is a register frame",
                                                   noise_frame, holding));
        settings_play(after_requests_of(holding - setting["slot_spacing"]), first_request_of(holding));
        send_frames_now(first_request_of(holding), after_requests_of(holding));
        start = $realtime;
        while (accepted_times.size() < settings_closed && $realtime - start < 2.0 * SLOT_PS) #(100_000.0);
        check(accepted_times.size() == settings_closed, $sformatf("lanes accepted slot %0d", holding));
        #(1_000_000.0);
        send_frames_now(first_request_of(waiting), after_requests_of(waiting));
        wait_sent(last_request[waiting]);
        start = $realtime;
        while (dut.gen_lanes.lanes.control.closed_valid !== 1'b1 && $realtime - start < 20_000_000.0) #(100_000.0);
        writes_before = noise_write_times.size();
        send_case_frame(noise_frame);
        check(noise_write_times.size() > writes_before && noise_write_waiting[writes_before]
              && noise_write_accepted[writes_before] == settings_closed - 1,
              $sformatf("NOISE0 written while slot %0d waits at the lanes' port", waiting));
        if (noise_write_times.size() > writes_before)
            note($sformatf("noise write: %.3f us after slot %0d's last request byte, slot %0d waiting %0d",
                           (noise_write_times[writes_before] - last_request[waiting].end_time) / 1.0e6, waiting,
                           waiting, noise_write_waiting[writes_before]));
        start = $realtime;
        while (accepted_times.size() < settings_closed && $realtime - start < 4.0 * SLOT_PS) #(100_000.0);
        check(accepted_times.size() == settings_closed, $sformatf("lanes accepted slot %0d after the noise write", waiting));
        if (accepted_times.size() == settings_closed && noise_write_times.size() > writes_before)
            note($sformatf("noise write: slot %0d accepted %.3f us after it", waiting,
                           (accepted_times[accepted_times.size() - 1] - noise_write_times[writes_before]) / 1.0e6));
    endtask

    task automatic run_settings_resets();
        bit locked;
        int first_request, lost, restarted, holding, waiting;

        lost = slot_targets[2];
        restarted = slot_targets[3];
        holding = slot_targets[4];
        waiting = slot_targets[5];

        // The bad input expects the waiting slot with the noise of the slot before it.
        if (bad_input) begin
            for (int link = 0; link < 2; link++) expected_link[link][waiting] = expected_link[link][holding];
            expected_decision[waiting] = expected_decision[holding];
            expected_decision[waiting][18] = 8'(waiting >> 8);
            expected_decision[waiting][19] = 8'(waiting);
            note($sformatf("bad input: slots %0d and %0d expected whole and with the noise of slot %0d", lost, waiting,
                           holding));
        end

        power_up();
        first_request = 0;
        while (first_request < du_frames.size() && du_types[first_request] != 1) first_request++;
        play_frames(0, first_request, 1'b0);
        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;

        settings_play(first_request, first_request_of(lost));
        copy_lane_reset(lost, setting["copy_frame"]);
        settings_play(setting["copy_frame"] + 1, after_requests_of(restarted));
        noise_while_waiting(holding, waiting, after_requests_of(holding));
        // The group FIFO slot leaves right after the noise is cleared, as in the settings run.
        settings_play(after_requests_of(waiting), first_request_of(setting["fifo_slot"]));
        send_frames_now(first_request_of(setting["fifo_slot"]), after_requests_of(setting["fifo_slot"]));
        settings_play(after_requests_of(setting["fifo_slot"]), du_frames.size());

        wait_for_slot_frames((PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS);
        #(SLOT_PS);
        check_copy_restart(restarted);
        dump_counters();
        check(counters[1] == 0 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0 && counters[6] == 0,
              "no request had a bad FCS, broke a header rule or came late, without a buffer or out of order");
        check(counters[7] == 32'(slot_targets.size() - 1) && counters[8] == 32'(slot_targets.size() - 1)
              && counters[12] == 0 && counters[13] == 32'(!bad_input),
              $sformatf("%0d slots decided, %0d slot frames, %0d not sent and %0d lost for %0d slots and one lost in the copy",
                        counters[7], counters[8], counters[12], counters[13], slot_targets.size()));
    endtask
