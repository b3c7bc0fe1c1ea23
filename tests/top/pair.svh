// Fallback pair scenario of tb_top: link resets whose pair meets a flywheel boundary, with no PPS

    localparam real PAIR_WORD_PS      = 8_000.0;
    localparam real PAIR_AIM_SLACK_PS = 50_000.0;

    // Start of each aimed pair's first copy, in link words from the sync
    // that the boundary's own frame would have had
    localparam int PAIR_IN_FIRST_WORDS  = -32;
    localparam int PAIR_IN_SECOND_WORDS = -62;
    localparam int PAIR_BEFORE_WORDS    = 1;

    // commands offered to each framer and taken by it, for the timeline
    realtime pair_offered[2][$], pair_taken[2][$];
    string   pair_offered_kind[2][$], pair_taken_kind[2][$];
    logic    pair_valid_last[2] = '{1'b0, 1'b0};

    function automatic string pair_kind(input logic [1:0] kind);
        return kind == mimo_pkg::FRAME_ABORT ? "abort" : kind == mimo_pkg::FRAME_FALLBACK ? "fallback" : "slot";
    endfunction

    always @(posedge dut.gen_link[0].sclk) begin
        if (dut.gen_link[0].command_valid_sclk === 1'b1 && pair_valid_last[0] !== 1'b1) begin
            pair_offered[0].push_back($realtime);
            pair_offered_kind[0].push_back(pair_kind(dut.gen_link[0].command_kind_sclk));
        end
        pair_valid_last[0] = dut.gen_link[0].command_valid_sclk;
        if (dut.gen_link[0].framer.take_abort === 1'b1 || dut.gen_link[0].framer.take_fallback === 1'b1) begin
            pair_taken[0].push_back($realtime);
            pair_taken_kind[0].push_back(dut.gen_link[0].framer.take_abort ? "abort" : "fallback");
        end
    end

    always @(posedge dut.gen_link[1].sclk) begin
        if (dut.gen_link[1].command_valid_sclk === 1'b1 && pair_valid_last[1] !== 1'b1) begin
            pair_offered[1].push_back($realtime);
            pair_offered_kind[1].push_back(pair_kind(dut.gen_link[1].command_kind_sclk));
        end
        pair_valid_last[1] = dut.gen_link[1].command_valid_sclk;
        if (dut.gen_link[1].framer.take_abort === 1'b1 || dut.gen_link[1].framer.take_fallback === 1'b1) begin
            pair_taken[1].push_back($realtime);
            pair_taken_kind[1].push_back(dut.gen_link[1].framer.take_abort ? "abort" : "fallback");
        end
    end

    // The events of one link from `from_time` on, in us from `origin`
    function automatic string pair_timeline(input int link, input realtime from_time, input realtime origin);
        string text;
        text = "";
        foreach (link_reset_rise[link][i])
            if (link_reset_rise[link][i] > from_time)
                text = {text, $sformatf(" reset %.3f", (link_reset_rise[link][i] - origin) / 1.0e6)};
        foreach (link_reset_fall[link][i])
            if (link_reset_fall[link][i] > from_time)
                text = {text, $sformatf(" to %.3f", (link_reset_fall[link][i] - origin) / 1.0e6)};
        foreach (pair_offered[link][i])
            if (pair_offered[link][i] > from_time)
                text = {text, $sformatf(", %s offered %.3f", pair_offered_kind[link][i],
                                        (pair_offered[link][i] - origin) / 1.0e6)};
        foreach (pair_taken[link][i])
            if (pair_taken[link][i] > from_time)
                text = {text, $sformatf(", %s taken %.3f", pair_taken_kind[link][i],
                                        (pair_taken[link][i] - origin) / 1.0e6)};
        return text;
    endfunction

    // One CONTROL write of the link reset and the receivers' counts before it
    typedef struct {
        string       name;
        logic [15:0] sequence_number;
        realtime     sent;
        int          boundary;
        real         lead_ps;
        int          link_resets[2];
        int          aborted[2];
        int          between[2];
        int          single[2];
    } pair_shot_t;

    // One frame that a window must show on each link. Idle words are
    // counted from the end of the frame before, -1 for the first frame.
    typedef struct {
        int target;
        int sequence_number;
        bit aborted;
        int idle_words;
    } pair_frame_t;

    realtime pair_latency = -1.0;
    realtime pair_boundary_delay = -1.0;

    function automatic pair_frame_t pair_frame(input int target, input int sequence_number, input bit aborted,
                                              input int idle_words);
        pair_frame_t frame;
        frame.target = target;
        frame.sequence_number = sequence_number;
        frame.aborted = aborted;
        frame.idle_words = idle_words;
        return frame;
    endfunction

    task automatic pair_send(input string name, output pair_shot_t shot);
        operation_t operations[$];
        PhySend     item;
        shot.name = name;
        shot.boundary = 0;
        shot.lead_ps = 0.0;
        for (int link = 0; link < 2; link++) begin
            shot.link_resets[link] = link_reset_rise[link].size();
            shot.aborted[link] = link == 0 ? receiver0.frames_aborted : receiver1.frames_aborted;
            shot.between[link] = link == 0 ? receiver0.abort_words_between : receiver1.abort_words_between;
            shot.single[link] = link == 0 ? receiver0.single_aborts : receiver1.single_aborts;
        end
        operations.push_back('{8'h01, 16'h0002, 32'h0000_0004});
        item = register_frame(operations, name);
        shot.sequence_number = frame_sequence(item);
        send(item);
        while (item.preamble_time == 0) #(1_000.0);
        shot.sent = item.preamble_time;
    endtask

    // The write is handed to the line so that the first copy's sync comes
    // `words` link words after the sync that the boundary's own frame would
    // have had (boundary 1 is the first after the tx reset). The boundary
    // is predicted from the last two, the frame's delay from boundary 2's
    // frame, and the latency from the line to the first copy is the one
    // that the reset in mid-slot measured.
    task automatic pair_aimed(input string name, input int boundary, input int words, output pair_shot_t shot);
        realtime period, lead, aim, send_at;
        int last;
        last = boundaries.size() - 1;
        period = boundaries[last] - boundaries[last - 1];
        lead = pair_boundary_delay + words * PAIR_WORD_PS;
        aim = boundaries[last] + (boundary - 1 - last) * period + lead;
        send_at = aim - pair_latency;
        check(pair_latency > 0 && pair_boundary_delay > 0 && send_at > $realtime + 1_000_000.0,
              $sformatf("%s: boundary %0d still ahead to aim at (latency %.3f us, boundary frame delay %.3f us)",
                        name, boundary, pair_latency / 1.0e6, pair_boundary_delay / 1.0e6));
        if (send_at > $realtime) #(send_at - $realtime);
        pair_send(name, shot);
        shot.boundary = boundary;
        shot.lead_ps = lead;
    endtask

    // Frames, abort words and link resets from the write to now, against
    // the expected frames on both links. Returns link 0's frames.
    task automatic pair_check(input pair_shot_t shot, input pair_frame_t expected[$], output LinkFrame frames[$]);
        int     aborts_expected;
        bit     answered;
        aborts_expected = 0;
        foreach (expected[i]) aborts_expected += int'(expected[i].aborted);
        wait_response(shot.sequence_number, 1_000_000.0, answered);
        check(answered, $sformatf("%s: CONTROL write answered", shot.name));

        for (int link = 0; link < 2; link++) begin
            LinkFrame window[$];
            string    list;
            int       aborted, between, single;
            foreach (seen[link][i]) if (seen[link][i].sync_time > shot.sent) window.push_back(seen[link][i]);
            if (link == 0) frames = window;

            check(link_reset_rise[link].size() == shot.link_resets[link] + 1,
                  $sformatf("%s: link %0d reset %0d times by the write", shot.name, link,
                            link_reset_rise[link].size() - shot.link_resets[link]));

            // The reset's two abort words come between frames, and a cut
            // frame ends on its first abort word and shows the second between.
            aborted = (link == 0 ? receiver0.frames_aborted : receiver1.frames_aborted) - shot.aborted[link];
            between = (link == 0 ? receiver0.abort_words_between : receiver1.abort_words_between) - shot.between[link];
            single  = (link == 0 ? receiver0.single_aborts : receiver1.single_aborts) - shot.single[link];
            check(aborted == aborts_expected && between == 2 + aborts_expected && single == 0,
                  $sformatf("%s: link %0d abort words, %0d frames cut, %0d words between frames, %0d single (expected %0d, %0d, 0)",
                            shot.name, link, aborted, between, single, aborts_expected, 2 + aborts_expected));

            list = "";
            foreach (window[i]) begin
                real from_boundary;
                from_boundary = (shot.boundary > 0 && boundaries.size() >= shot.boundary)
                                ? (window[i].sync_time - boundaries[shot.boundary - 1]) / 1.0e6 : 0.0;
                list = {list, $sformatf(" [sequence %0d slot %0d flags %0h %s, sync %.3f us]",
                                        window[i].sequence_number, window[i].target, window[i].flags,
                                        window[i].aborted ? "cut" : (window[i].crc_good ? "whole" : "bad CRC"),
                                        from_boundary)};
            end
            note($sformatf("%s: link %0d%s", shot.name, link, list));

            check(window.size() == expected.size(),
                  $sformatf("%s: link %0d carried %0d frames, expected %0d", shot.name, link, window.size(),
                            expected.size()));
            for (int i = 0; i < window.size() && i < expected.size(); i++) begin
                LinkFrame frame;
                int       idle;
                frame = window[i];
                idle = -1;
                if (i > 0)
                    idle = int'((frame.sync_time - window[i - 1].end_time) / PAIR_WORD_PS + 0.5) - 2
                           - int'(window[i - 1].aborted);
                check(int'(frame.target) == expected[i].target
                      && int'(frame.sequence_number) == expected[i].sequence_number
                      && frame.aborted == expected[i].aborted && frame.flags == 16'h0007 && frame.length == 16'd32
                      && (frame.aborted || (frame.crc_good && frame.payload.size() == 32))
                      && (expected[i].idle_words < 0 || idle == expected[i].idle_words),
                      $sformatf("%s: link %0d frame %0d is sequence %0d slot %0d flags %0h %s, %0d idle words before, expected sequence %0d slot %0d %s, %0d idle words",
                                shot.name, link, i, frame.sequence_number, frame.target, frame.flags,
                                frame.aborted ? "cut" : "whole", idle, expected[i].sequence_number,
                                expected[i].target, expected[i].aborted ? "cut" : "whole", expected[i].idle_words));
            end
        end
    endtask

    // Offset of the first copy from its boundary, which must be where the
    // write was aimed
    task automatic pair_offset(input pair_shot_t shot, input LinkFrame frames[$], output real offset_ps);
        realtime boundary;
        offset_ps = 0.0;
        if (frames.size() == 0 || boundaries.size() < shot.boundary) begin
            check(1'b0, $sformatf("%s: no first copy or no boundary %0d to measure from", shot.name, shot.boundary));
            return;
        end
        boundary = boundaries[shot.boundary - 1];
        offset_ps = frames[0].sync_time - boundary;
        check(offset_ps > shot.lead_ps - PAIR_AIM_SLACK_PS && offset_ps < shot.lead_ps + PAIR_AIM_SLACK_PS,
              $sformatf("%s: first copy %.3f us from boundary %0d, aimed at %.3f us", shot.name, offset_ps / 1.0e6,
                        shot.boundary, shot.lead_ps / 1.0e6));
        note($sformatf("%s: write on the line %.3f us before the first copy, which starts %.3f us from boundary %0d",
                       shot.name, (frames[0].sync_time - shot.sent) / 1.0e6, offset_ps / 1.0e6, shot.boundary));
        for (int link = 0; link < 2; link++)
            note($sformatf("%s: link %0d in us from boundary %0d:%s", shot.name, link, shot.boundary,
                           pair_timeline(link, shot.sent, boundary)));
    endtask

    // Waits for boundary number `boundary` and then for after_ps more
    task automatic pair_wait_boundary(input int boundary, input real after_ps);
        while (boundaries.size() < boundary) #(1_000_000.0);
        if (boundaries[boundary - 1] + after_ps > $realtime) #(boundaries[boundary - 1] + after_ps - $realtime);
    endtask

    task automatic run_pair();
        pair_shot_t  shot;
        pair_frame_t expected[$];
        LinkFrame    frames[$];
        logic [31:0] status;
        real         offset;
        bit          ok;
        int          slot;

        // no PPS at all, so the flywheel runs from the tx reset
        for (int second = 0; second < 4; second++) add_fault(FAULT_MISSING_PPS, second, 0, 0);
        power_up();
        read_register(16'h0003, status, ok);
        check(ok && !status[4] && status[5], $sformatf("STATUS %08h without PPS: reference bad, fallback active", status));

        // A fallback beam copied at boundary 2, so that every later pair
        // carries weights
        write_fallback_beam(0, "fallback beam 0");
        if (tx_reset_fall.size() > 0)
            note($sformatf("boundary 1 %.1f tx_clk cycles after the tx reset", (boundaries[0] - tx_reset_fall[0]) / 8_000.0));

        // unaimed reset in mid-slot, which gives the latency
        pair_wait_boundary(1, 0.6 * SLOT_PS);
        pair_send("reset in mid-slot", shot);
        shot.boundary = 1;
        pair_wait_boundary(1, 0.9 * SLOT_PS);
        expected = {pair_frame(1, 1, 1'b0, -1), pair_frame(1, 2, 1'b0, 1)};
        pair_check(shot, expected, frames);
        if (frames.size() > 0) pair_latency = frames[0].sync_time - shot.sent;
        note($sformatf("reset in mid-slot: first copy %.3f us after the write went on the line",
                       pair_latency / 1.0e6));

        // A second beam, copied at boundary 3, tells the two copies of the
        // next pair apart.
        write_fallback_beam(1, "fallback beam 1");

        // boundary 2's own frame, for the delay from a boundary to its sync
        pair_wait_boundary(2, 2_000_000.0);
        frames.delete();
        foreach (seen[0][i]) if (seen[0][i].sync_time > boundaries[1]) frames.push_back(seen[0][i]);
        check(frames.size() == 1 && int'(frames[0].target) == 2 && int'(frames[0].sequence_number) == 3
              && !frames[0].aborted && frames[0].flags == 16'h0007,
              "boundary 2: one whole marked frame, slot 2 sequence 3");
        if (frames.size() > 0) begin
            pair_boundary_delay = frames[0].sync_time - boundaries[1];
            note($sformatf("boundary 2: frame sync %.3f us after the boundary", pair_boundary_delay / 1.0e6));
        end

        // The boundary's command comes during the first copy. It waits for
        // the copy's last payload word and becomes the second copy.
        pair_aimed("boundary in the first copy", 3, PAIR_IN_FIRST_WORDS, shot);
        pair_wait_boundary(3, 0.9 * SLOT_PS);
        // The bad input expects the second copy to keep the reset's slot.
        slot = bad_input ? 2 : 3;
        expected = {pair_frame(2, 1, 1'b0, -1), pair_frame(slot, 2, 1'b0, 1)};
        pair_check(shot, expected, frames);
        pair_offset(shot, frames, offset);
        for (int link = 0; link < 2; link++) begin
            LinkFrame window[$];
            foreach (seen[link][i]) if (seen[link][i].sync_time > shot.sent) window.push_back(seen[link][i]);
            check(window.size() == 2 && version_carried(link, window[0]) == 0 && version_carried(link, window[1]) == 1,
                  $sformatf("boundary in the first copy: link %0d copies carry fallback beams %0d and %0d, expected 0 and 1",
                            link, window.size() > 0 ? version_carried(link, window[0]) : -3,
                            window.size() > 1 ? version_carried(link, window[1]) : -3));
        end

        // The boundary's command comes during the second copy, which it
        // aborts, and its own frame follows.
        pair_aimed("boundary in the second copy", 4, PAIR_IN_SECOND_WORDS, shot);
        pair_wait_boundary(4, 0.9 * SLOT_PS);
        // The bad input expects the second copy whole.
        expected = {pair_frame(3, 1, 1'b0, -1), pair_frame(3, 2, !bad_input, 1), pair_frame(4, 3, 1'b0, 1)};
        pair_check(shot, expected, frames);
        pair_offset(shot, frames, offset);

        // The link reset comes after the boundary, while the boundary's
        // command waits for its table copy, so the pair carries the
        // boundary's slot and nothing follows until the next boundary.
        pair_aimed("boundary before the pair", 5, PAIR_BEFORE_WORDS, shot);
        pair_wait_boundary(6, 2_000_000.0);
        expected = {pair_frame(5, 1, 1'b0, -1), pair_frame(5, 2, 1'b0, 1), pair_frame(6, 3, 1'b0, -1)};
        pair_check(shot, expected, frames);
        pair_offset(shot, frames, offset);
        if (frames.size() == 3)
            check(frames[2].sync_time > boundaries[5],
                  $sformatf("boundary before the pair: next frame %.3f us after boundary 6",
                            (frames[2].sync_time - boundaries[5]) / 1.0e6));
    endtask
