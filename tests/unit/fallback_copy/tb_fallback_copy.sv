// Register bridge and link sequencer with FALLBACK frames swept over the table copy
`timescale 1ns/1ps
module tb_fallback_copy #(
    // planted faults: 0 none, 1 table_settled held high (no interlock),
    // 2 table_settled low from a tx reset until the next frame applies,
    // 3 fallback commands held only while a copy runs, not while one is
    // owed, 4 link 1's copy enables held off while link 1 is in reset
    parameter int PLANT = 0
);
    import mimo_pkg::*;

    localparam int SLOT_CYCLES = 600;

    logic tx_clk = 1'b0;
    logic dp_clk = 1'b0;
    logic tx_reset = 1'b1;

    always #4.0 tx_clk = ~tx_clk;
    always #5.333 dp_clk = ~dp_clk;

    // bridge
    logic        request_valid = 1'b0;
    logic        request_ready;
    logic [16:0] request_data = '0;
    logic        response_valid;
    logic        response_done = 1'b0;
    logic        force_fallback;
    logic        copy_running;
    logic        bridge_settled;
    logic        table_settled;
    logic [1:0][31:0] table_word;

    /* verilator lint_off PINCONNECTEMPTY */
    register_bridge bridge (
        .clk(tx_clk), .reset(tx_reset), .dp_clk,
        .request_valid, .request_ready, .request_data, .request_abort(1'b0),
        .response_valid, .response_length(), .response_read(1'b0), .response_index(11'd0),
        .response_header(1'b0), .response_byte(), .response_done,
        .receive_counts_valid(1'b0), .receive_counts(32'd0), .slot_computed(1'b0), .decision_drop(1'b0),
        .slots_lost(2'd0), .slot_frame_sent(1'b0), .reference_fault(1'b0), .pps_accepted(1'b0),
        .recovery(1'b0), .fallback_drop(1'b0), .link0_status_word(32'd0), .link1_status_word(32'd0),
        .status_in(6'd0), .time_seconds(48'd0), .time_slot(10'd0),
        .own_address(), .shadow_floor(), .shadow_cutoff(), .shadow_noise0(), .shadow_noise1(),
        .codebook_commit(), .codebook_copy_done(1'b0), .control_reset(), .flash_reset_pulse(),
        .force_fallback, .copy_running, .table_settled(bridge_settled), .table_word,
        .codebook_rd_en(1'b0), .codebook_rd_addr(11'd0), .codebook_rd_data(),
        .per_valid(), .per_write(), .per_address(), .per_write_data(), .per_read_data(32'd0),
        .per_status(2'd0)
    );

    // planted faults of the bench options, the second after every tx reset
    // but the first
    logic reset_low = 1'b0;

    always @(posedge tx_clk) begin
        if (tx_reset && cycle > 10)
            reset_low <= 1'b1;
        else if (bridge.frame_applied)
            reset_low <= 1'b0;
    end

    assign table_settled = PLANT == 1 ? 1'b1 : PLANT == 2 ? bridge_settled && !reset_low : bridge_settled;

    if (PLANT == 3) begin : gen_old_rule
        initial force sequencer.fallback_allowed = !sequencer.copy_running && !sequencer.enter_fallback
                                                   && !sequencer.slot_tick && !sequencer.boundary;
    end

    // sequencer, always in fallback, so every boundary copies the table and
    // commands a fallback frame on both links
    logic [1:0]             command_valid;
    logic [1:0]             command_ready = 2'b11;
    logic [1:0]             command_kind;
    logic [15:0]            command_target;
    logic [1:0][15:0][31:0] fallback_weights;
    logic                   slot_tick;
    logic [1:0]             link_in_reset = 2'b00;

    link_sequencer #(.CYCLES_PER_SLOT(SLOT_CYCLES), .SLOTS_PER_SECOND(10)) sequencer (
        .tx_clk, .tx_reset,
        .tick_valid(1'b0), .tick_slot(16'd0), .tick_seconds(48'd0), .tick_slot_in_second(10'd0),
        .reference_good(1'b0), .force_fallback,
        .slot_done_valid(1'b0), .slot_done_ready(), .slot_done_target(16'd0), .slot_done_buffer(1'b0),
        .buffer_return_valid(), .buffer_return_id(),
        .table_settled, .table_word, .copy_running, .fallback_weights,
        .command_valid, .command_ready, .command_kind, .command_target, .command_buffer(),
        .command_flags(), .buffer_done('0), .link_in_reset,
        .current_slot(), .seconds(), .slot_in_second(), .seconds_valid(), .slot_tick, .second_tick(),
        .fallback_active(), .count_slot_frame(), .count_fallback_frame(), .count_abort(),
        .count_late_drop(), .count_fallback_drop(), .count_recovery()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // cycle count and history
    localparam int FRAMES = 256;

    int  cycle = 0;
    int  epoch_start = 0;
    int  last_tick = -1;
    int  copy_rise = -1;
    int  frame_count = 0;
    int  frame_first [FRAMES];
    int  frame_complete [FRAMES];
    int  frame_applied [FRAMES];
    int  pushing = -1;
    int  busy_from = -1;
    int  busy_until = -1;
    int  errors = 0;
    int  case_errors = 0;
    int  commands_seen = 0;
    int  copy_version [2];
    int  copy_tick [2];

    always @(posedge tx_clk) begin
        cycle <= cycle + 1;
        // a tx reset starts a copy as a boundary does
        if (tx_reset) begin
            epoch_start <= cycle;
            last_tick   <= cycle + 1;
        end else if (slot_tick) begin
            last_tick <= cycle;
        end
        if (copy_running && !sequencer.copy_start && sequencer.copy_step == 5'd0)
            copy_rise <= cycle - 1;
        if (bridge.frame_complete && frame_count > 0)
            frame_complete[frame_count - 1] <= cycle;
        if (bridge.frame_applied && frame_count > 0)
            frame_applied[frame_count - 1] <= cycle;
        if (!tx_reset && bridge.fallback_write && copy_running) begin
            $display("error: cycle %0d, FALLBACK written while the sequencer copies the table", cycle);
            case_errors++;
        end
    end

    // The word of version v for entry a: I is the version, Q names the
    // entry, so a copy shows which frame each of its words came from.
    function automatic logic [31:0] entry_word(input int version, input int entry);
        return {16'(version), 16'(16'h0100 + entry)};
    endfunction

    // Decodes a link's copy: the version it holds whole, or -1
    function automatic int copy_of(input int link);
        int version;
        version = fallback_weights[link][0] == '0 ? 0 : int'(fallback_weights[link][0][31:16]);
        for (int q = 0; q < 16; q++) begin
            logic [31:0] want;
            want = version == 0 ? '0 : entry_word(version, 16 * link + q);
            if (fallback_weights[link][q] !== want)
                return -1;
        end
        return version;
    endfunction

    // The rules of a FALLBACK frame against a boundary: the copy after it
    // holds the table whole, on both links, with every frame applied before
    // the boundary and none whose first word came after it. Frames before
    // the last tx reset are void, and the table reads zero after it.
    function automatic void check_command(input int link, input int kind);
        int version;
        int lower;
        int upper;
        int boundary;
        boundary = last_tick - 1;
        version  = copy_of(link);
        lower    = 0;
        upper    = 0;
        for (int f = 0; f < frame_count; f++) begin
            if (frame_first[f] > epoch_start && frame_applied[f] >= 0 && frame_applied[f] < boundary)
                lower = f + 1;
            if (frame_first[f] > epoch_start && frame_first[f] <= boundary && frame_applied[f] >= 0)
                upper = f + 1;
        end
        commands_seen++;
        if (version < 0 || version < lower || version > upper) begin
            $display("error: cycle %0d, link %0d %0s command after the boundary at %0d holds %0s, expected version %0d to %0d",
                     cycle, link, kind == 2 ? "abort" : "fallback", boundary,
                     version < 0 ? "a mixed table" : $sformatf("version %0d", version), lower, upper);
            case_errors++;
        end
        copy_version[link] = version;
        copy_tick[link]    = last_tick;
        if (copy_tick[0] == copy_tick[1] && copy_version[0] != copy_version[1]) begin
            $display("error: cycle %0d, the links hold versions %0d and %0d after one boundary",
                     cycle, copy_version[0], copy_version[1]);
            case_errors++;
        end
    endfunction

    // framer stand-ins: a crossing is busy for four cycles after it takes a
    // command, and both are held busy over a window that the case sets
    bit [1:0] taken = '0;

    always @(posedge tx_clk) begin
        for (int l = 0; l < 2; l++) begin
            taken[l] = command_valid[l] && command_ready[l];
            if (!tx_reset && taken[l] && command_kind != FRAME_SLOT)
                check_command(l, int'(command_kind));
        end
    end

    int ready_hold [2] = '{0, 0};

    always @(negedge tx_clk) begin
        for (int l = 0; l < 2; l++) begin
            if (taken[l])
                ready_hold[l] = 4;
            else if (ready_hold[l] > 0)
                ready_hold[l]--;
            command_ready[l] = ready_hold[l] == 0 && !(cycle >= busy_from && cycle < busy_until)
                               && !link_in_reset[l];
        end
    end

    // responses are taken a few cycles after they are offered
    always @(posedge tx_clk) begin
        response_done <= 1'b0;
        if (response_valid && !response_done && $urandom_range(3) == 0)
            response_done <= 1'b1;
    end

    // A register frame that writes all 32 FALLBACK entries with its
    // version: link 0's 16, then 12 reads (24 cycles of execution), then
    // link 1's 16, so that a copy between the groups would mix the links
    localparam int OPERATIONS = 44;

    logic [16:0] words [$];

    task automatic build_frame(input int version);
        words.delete();
        words.push_back({1'b1, 16'h0211});
        words.push_back({1'b0, 16'h2233});
        words.push_back({1'b0, 16'h4455});
        words.push_back({1'b0, ETHERTYPE});
        words.push_back({1'b0, 8'h02, 8'h00});
        words.push_back({1'b0, 16'(version)});
        words.push_back({1'b0, 16'h0000});
        words.push_back({1'b0, 16'h0000});
        words.push_back({1'b0, 8'(OPERATIONS), 8'h00});
        for (int n = 0; n < OPERATIONS; n++) begin
            logic [31:0] data;
            int          entry;
            bit          read;
            read  = n >= 16 && n < 28;
            entry = n < 16 ? n : read ? n - 16 : n - 12;
            data  = read ? '0 : entry_word(version, entry);
            words.push_back({1'b0, read ? 8'h02 : 8'h01, 8'h00});
            words.push_back({1'b0, 16'(16'h0040 + entry)});
            words.push_back({1'b0, data[31:16]});
            words.push_back({1'b0, data[15:0]});
        end
    endtask

    // Sends the frame from the next falling edge, one word per cycle
    task automatic send_frame();
        int version;
        version = frame_count + 1;
        build_frame(version);
        frame_first[frame_count]    = -1;
        frame_complete[frame_count] = -1;
        frame_applied[frame_count]  = -1;
        frame_count++;
        // a tx reset cuts the frame
        for (int n = 0; n < words.size() && !tx_reset; n++) begin
            @(negedge tx_clk);
            request_valid = 1'b1;
            request_data  = words[n];
            do begin
                @(posedge tx_clk);
                if (n == 0 && request_ready)
                    frame_first[frame_count - 1] = cycle;
            end while (!request_ready && !tx_reset);
        end
        @(negedge tx_clk);
        request_valid = 1'b0;
    endtask

    task automatic wait_cycle(input int target);
        while (cycle < target)
            @(negedge tx_clk);
    endtask

    task automatic wait_applied();
        while (frame_applied[frame_count - 1] < 0)
            @(negedge tx_clk);
    endtask

    // The frame takes 185 words and completes a cycle after its last, so
    // it is started 186 cycles ahead of the completion aimed at. A try
    // that misses its cycle is repeated in the next slot.
    localparam int FRAME_LEAD = 9 + 4 * OPERATIONS + 1;

    int passed = 0;
    int failed = 0;
    int pass_delay;

    task automatic finish_case(input string name, input bit good);
        if (good && case_errors == 0) begin
            passed++;
            $display("case %s: pass", name);
        end else begin
            failed++;
            $display("case %s: FAIL", name);
        end
        errors += case_errors;
        case_errors = 0;
    endtask

    // Lets the next boundary copy the table with nothing in its way, and
    // returns the cycle of its slot_tick.
    task automatic quiet_boundary(output int tick);
        int seen;
        seen = last_tick;
        while (last_tick == seen)
            @(negedge tx_clk);
        tick = last_tick;
        repeat (60) @(negedge tx_clk);
    endtask

    // One frame whose completion is aimed at the given offset from the
    // start of the next boundary's pass, with the crossings held busy from
    // that boundary for the given number of cycles.
    task automatic sweep_try(input string group, input int offset, input int busy);
        int tick;
        int start;
        int pass_start;
        int got;
        int tries;
        bit in_first;
        got = offset + 1;
        for (tries = 0; tries < 4 && got != offset; tries++) begin
            quiet_boundary(tick);
            pass_start = tick + SLOT_CYCLES + pass_delay;
            busy_from  = tick + SLOT_CYCLES - 1;
            busy_until = busy_from + busy;
            start = pass_start + offset - FRAME_LEAD;
            wait_cycle(start);
            send_frame();
            wait_applied();
            got = frame_complete[frame_count - 1] - pass_start;

            // the commands after the aimed boundary, and then the next
            // boundary, so that the frame is in a copy in either order
            wait (copy_tick[0] == tick + SLOT_CYCLES && copy_tick[1] == tick + SLOT_CYCLES);
            in_first = copy_version[0] == frame_count;
            quiet_boundary(tick);
        end
        busy_from  = -1;
        busy_until = -1;
        finish_case($sformatf("%s: frame complete %0d cycles from the pass start, in the %0s copy (%0d tries)", group,
                              got, in_first ? "boundary's" : "next", tries),
                    got == offset && copy_version[0] == frame_count);
    endtask

    // Frame A is applied well inside a slot, after that slot's copy, and
    // frame B completes at the given offset from the next pass start. The
    // boundary's commands must carry A at least.
    task automatic pair_try(input int offset);
        int tick;
        int pass_start;
        int got;
        int version;
        quiet_boundary(tick);
        pass_start = tick + SLOT_CYCLES + pass_delay;
        wait_cycle(tick + 40);
        send_frame();
        wait_applied();
        wait_cycle(pass_start + offset - FRAME_LEAD);
        send_frame();
        wait_applied();
        got = frame_complete[frame_count - 1] - pass_start;
        wait (copy_tick[0] == tick + SLOT_CYCLES && copy_tick[1] == tick + SLOT_CYCLES);
        version = copy_version[0];
        quiet_boundary(tick);
        finish_case($sformatf("frames A and B: B complete %0d cycles from the pass start, boundary's copy version %0d (A %0d, B %0d)",
                              got, version, frame_count - 1, frame_count),
                    got == offset);
    endtask

    // A frame applied in the slot, then link 1 held in reset from the given
    // cycle against the next boundary for 60 cycles, over its copy. Link 1's
    // commands after its reset must carry the same table as link 0's.
    task automatic link_reset_try(input int start);
        int tick;
        int boundary;
        quiet_boundary(tick);
        boundary = tick + SLOT_CYCLES;
        wait_cycle(tick + 40);
        send_frame();
        wait_applied();
        wait_cycle(boundary + start);
        link_in_reset[1] = 1'b1;
        if (PLANT == 4)
            force sequencer.gen_copy[1].link_enable = '0;
        wait_cycle(boundary + start + 60);
        link_in_reset[1] = 1'b0;
        if (PLANT == 4)
            release sequencer.gen_copy[1].link_enable;
        wait (copy_tick[1] >= boundary && cycle > boundary + start + 80);
        quiet_boundary(tick);
        finish_case($sformatf("link 1 reset from %0d to %0d cycles after the boundary: links hold versions %0d and %0d of %0d",
                              start, start + 60, copy_version[0], copy_version[1], frame_count),
                    copy_version[0] == frame_count && copy_version[1] == frame_count);
    endtask

    string reset_point;
    int    reset_at = -1;

    always @(negedge tx_clk) begin
        if (cycle == reset_at) begin
            reset_point = $sformatf("%0s, table_settled %0d, %0d cycles after the first word",
                                    bridge.state == 0 ? "receiving" : bridge.state == 1 ?
                                    (bridge.table_hold ? "held" : "executing") : "answered",
                                    bridge_settled, cycle - frame_first[frame_count - 1]);
            tx_reset = 1'b1;
            repeat (3) @(negedge tx_clk);
            tx_reset = 1'b0;
        end
    end

    // A tx reset at a point of a FALLBACK frame, then a copy of zeros, and
    // a new frame that the next boundary's copy must carry
    task automatic reset_try(input string point, input int delay, input bit in_pass);
        int tick;
        int seen_before;
        int seen_after;
        quiet_boundary(tick);
        if (in_pass)
            wait_cycle(tick + SLOT_CYCLES + pass_delay + 4 - FRAME_LEAD);
        seen_before = commands_seen;
        reset_at = cycle + delay;
        send_frame();
        wait (reset_at < cycle && !tx_reset);
        request_valid = 1'b0;
        reset_at = -1;
        repeat (4) @(negedge tx_clk);
        quiet_boundary(tick);
        seen_after = commands_seen;
        send_frame();
        wait_applied();
        quiet_boundary(tick);
        quiet_boundary(tick);
        finish_case($sformatf("tx reset %s (%0s): %0d commands after it, last copy version %0d of %0d", point,
                              reset_point, commands_seen - seen_before, copy_version[0], frame_count),
                    seen_after > seen_before && commands_seen > seen_after && copy_version[0] == frame_count
                    && copy_version[1] == frame_count);
    endtask

    initial begin
        int tick;
        repeat (5) @(negedge tx_clk);
        tx_reset = 1'b0;

        // the pass start after a boundary when nothing waits
        quiet_boundary(tick);
        quiet_boundary(tick);
        pass_delay = copy_rise - tick;
        $display("- pass starts %0d cycles after slot_tick, copy_running for %0d cycles", pass_delay,
                 int'(sequencer.COPY_LAST_STEP) + 1);

        // frame completion from 2 cycles before a pass to 2 after it ends,
        // first with the crossings still and then held busy for 12 cycles
        // from the boundary, which delays the pass
        for (int offset = -4; offset <= 40; offset++)
            sweep_try("sweep", offset, 0);
        for (int offset = -4; offset <= 40; offset++)
            sweep_try("sweep with busy crossings", offset, 12);

        // frame A answered in the slot, frame B in flight at the boundary
        for (int offset = -6; offset <= 4; offset++)
            pair_try(offset);

        // link 1 in reset over the boundary after a table change
        for (int start = -20; start <= 10; start += 5)
            link_reset_try(start);

        // tx resets while the frame is received, held and executed
        reset_try("while the frame is received", 60, 1'b0);
        reset_try("at the frame's last word", FRAME_LEAD - 1, 1'b0);
        reset_try("while the frame is held by a pass", FRAME_LEAD + 6, 1'b1);
        reset_try("while the frame executes", FRAME_LEAD + 40, 1'b0);
        reset_try("in the last cycles of execution", FRAME_LEAD + 90, 1'b0);

        $display("fallback_copy: %0d passed, %0d failed (%0d commands checked)", passed, failed, commands_seen);
        $finish;
    end

    initial begin
        #50ms;
        $display("error: time-out");
        $display("fallback_copy: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
