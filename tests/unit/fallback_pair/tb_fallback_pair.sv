// Link sequencer, command crossings and both framers, wired as in mimo_top
`timescale 1ns/1ps
module tb_fallback_pair;
    import mimo_pkg::*;

    localparam int SLOT_CYCLES = 1000;
    localparam int TICK_CYCLES = 10_000;

    // clocks
    // Each link PLL is locked to tx_clk, so the sclks run at its rate with
    // phases of their own.
    logic tx_clk = 1'b0, dp_clk = 1'b0;
    logic [1:0] sclk = '0;

    always #4.0 tx_clk = ~tx_clk;
    always #5.333 dp_clk = ~dp_clk;

    initial begin
        #1.3;
        forever #4.0 sclk[0] = ~sclk[0];
    end

    initial begin
        #2.9;
        forever #4.0 sclk[1] = ~sclk[1];
    end

    // resets
    // core_down stands for the board reset or a core PLL loss, which resets
    // tx and both sclks. link_pulse is CONTROL bit 2, one tx_clk cycle, and
    // link_hold a link PLL loss. tx_only resets tx alone, which the image's
    // reset plan never does.
    logic       core_down = 1'b1;
    logic       tx_only = 1'b0;
    logic       link_request = 1'b0, link_pulse = 1'b0;
    logic [1:0] link_hold = '0;
    logic       tx_reset, dp_reset;
    logic [1:0] sclk_reset;

    always @(posedge tx_clk) begin
        link_pulse   <= link_request;
        link_request <= 1'b0;
    end

    reset_sync tx_sync (.clk(tx_clk), .async_reset(core_down || tx_only), .reset(tx_reset));
    reset_sync dp_sync (.clk(dp_clk), .async_reset(core_down), .reset(dp_reset));

    for (genvar l = 0; l < 2; l++) begin : gen_reset
        reset_sync link_sync (
            .clk(sclk[l]), .async_reset(core_down || link_hold[l] || link_pulse), .reset(sclk_reset[l])
        );
    end

    // reference and slot ticks
    logic        reference_good = 1'b0;
    logic        force_fallback = 1'b0;
    logic        tick_valid = 1'b0;
    logic [15:0] tick_slot = '0;

    // finished slots
    logic        slot_done_valid = 1'b0, slot_done_ready, slot_done_buffer = 1'b0;
    logic [15:0] slot_done_target = '0;
    logic        buffer_return_valid, buffer_return_id;

    // fallback table
    // Every entry names its link, port and the slot of the pass that read
    // it, so each fallback frame shows which copy its framer loaded.
    logic [15:0]      current_slot;
    logic             copy_running;
    logic [1:0][31:0] table_word;
    logic [3:0]       table_index = '0;

    function automatic logic [31:0] table_entry(input int link, input int port, input logic [15:0] slot);
        return {4'(link + 1), 4'(port), slot[7:0], slot[7:0], 4'(port), 4'(link + 1)};
    endfunction

    always @(posedge tx_clk) begin
        table_index <= copy_running ? table_index + 1'b1 : 4'd0;
        for (int l = 0; l < 2; l++)
            table_word[l] <= table_entry(l, int'(table_index), current_slot);
    end

    // link sequencer
    logic [1:0]             command_valid, command_ready;
    logic [1:0]             command_kind;
    logic [15:0]            command_target, command_flags;
    logic                   command_buffer;
    logic [1:0][15:0][31:0] fallback_weights;
    logic [1:0][1:0]        buffer_done_tx;
    logic [1:0]             link_in_reset;
    logic                   fallback_active, slot_tick;
    logic                   count_slot_frame, count_fallback_frame, count_abort;
    logic                   count_late_drop, count_fallback_drop, count_recovery;

    /* verilator lint_off PINCONNECTEMPTY */
    link_sequencer #(.CYCLES_PER_SLOT(SLOT_CYCLES), .SLOTS_PER_SECOND(10)) sequencer (
        .tx_clk, .tx_reset,
        .tick_valid, .tick_slot, .tick_seconds(48'd100), .tick_slot_in_second(10'd1),
        .reference_good, .force_fallback,
        .slot_done_valid, .slot_done_ready, .slot_done_target, .slot_done_buffer,
        .buffer_return_valid, .buffer_return_id,
        .table_settled(1'b1), .table_word, .copy_running, .fallback_weights,
        .command_valid, .command_ready, .command_kind, .command_target, .command_buffer,
        .command_flags, .buffer_done(buffer_done_tx), .link_in_reset,
        .current_slot, .seconds(), .slot_in_second(), .seconds_valid(), .slot_tick, .second_tick(),
        .fallback_active,
        .count_slot_frame, .count_fallback_frame, .count_abort, .count_late_drop,
        .count_fallback_drop, .count_recovery
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // links
    logic [1:0]        valid_sclk, ready_sclk;
    logic [1:0][15:0]  link_word;

    for (genvar l = 0; l < 2; l++) begin : gen_link
        logic        command_buffer_sclk;
        logic [1:0]  command_kind_sclk;
        logic [15:0] command_target_sclk, command_flags_sclk;
        logic [1:0]  buffer_done;

        /* verilator lint_off PINCONNECTEMPTY */
        handshake_cross #(.WIDTH(35)) command_cross (
            .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset),
            .src_valid(command_valid[l]), .src_ready(command_ready[l]),
            .src_data({command_kind, command_target, command_buffer, command_flags}),
            .src_dropped(),
            .dst_clk(sclk[l]), .dst_reset(sclk_reset[l]), .dst_reset_level(sclk_reset[l]),
            .dst_valid(valid_sclk[l]), .dst_ready(ready_sclk[l]),
            .dst_data({command_kind_sclk, command_target_sclk, command_buffer_sclk, command_flags_sclk})
        );
        /* verilator lint_on PINCONNECTEMPTY */

        link_framer #(.LINK(1'(l))) framer (
            .dp_clk, .dp_reset,
            .weight_wr_en(1'b0), .weight_wr_link(1'b0), .weight_wr_buffer(1'b0),
            .weight_wr_addr(12'd0), .weight_wr_data(32'd0),
            .sclk(sclk[l]), .sclk_reset(sclk_reset[l]),
            .command_valid(valid_sclk[l]), .command_ready(ready_sclk[l]),
            .command_kind(command_kind_sclk), .command_target(command_target_sclk),
            .command_buffer(command_buffer_sclk), .command_flags(command_flags_sclk),
            .fallback_weights(fallback_weights[l]), .buffer_done,
            .link_word(link_word[l])
        );

        for (genvar b = 0; b < 2; b++) begin : gen_done
            pulse_cross done_cross (
                .src_clk(sclk[l]), .src_reset(sclk_reset[l]), .src_pulse(buffer_done[b]),
                .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(buffer_done_tx[l][b])
            );
        end

        sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) reset_seen (
            .clk(tx_clk), .reset(tx_reset), .d(sclk_reset[l]), .q(link_in_reset[l])
        );
    end

    // capture
    int  words[2] = '{0, 0};
    int  word_file[2];
    int  events;
    int  errors = 0;
    int  cycle = 0;
    bit  capturing = 1'b0;

    initial begin
        word_file[0] = $fopen("words0.txt", "w");
        word_file[1] = $fopen("words1.txt", "w");
        events       = $fopen("events.txt", "w");
    end

    always @(posedge tx_clk)
        cycle <= cycle + 1;

    task automatic note(input string text);
        $fdisplay(events, "%s %0d %0d %0d", text, cycle, words[0], words[1]);
    endtask

    // Per link: every word, each command offered and taken with the state
    // that the framer acts in, the cycles that it waited, and how long
    // command_ready stays low after an abort is taken.
    for (genvar l = 0; l < 2; l++) begin : gen_capture
        bit    valid_last = 1'b0;
        int    waited = 0;
        int    since_abort = -1;
        bit    ready_seen_low = 1'b0;
        string taken = "";

        always @(posedge sclk[l]) begin
            if (taken != "") begin
                $fdisplay(events, "%s %0d %0d", taken, int'(gen_link[l].framer.state), int'(gen_link[l].framer.count));
                taken = "";
            end

            if (capturing && valid_sclk[l] && !valid_last)
                $fdisplay(events, "offer %0d %0d %0d %0d %0d %0d", l, words[l], int'(gen_link[l].command_kind_sclk),
                          int'(gen_link[l].framer.state), int'(gen_link[l].framer.count),
                          int'(gen_link[l].framer.fallback_pending));
            valid_last = valid_sclk[l];

            if (valid_sclk[l] && ready_sclk[l]) begin
                if (capturing)
                    taken = $sformatf("take %0d %0d %0d %04x %04x %0d", l, words[l],
                                      int'(gen_link[l].command_kind_sclk), gen_link[l].command_target_sclk,
                                      gen_link[l].command_flags_sclk, waited);
                waited = 0;
            end else if (valid_sclk[l]) begin
                waited++;
            end

            // ready after an abort, counted from the taking edge
            if (sclk_reset[l]) begin
                since_abort = -1;
            end else if (since_abort >= 0) begin
                since_abort++;
                if (!ready_sclk[l])
                    ready_seen_low = 1'b1;
                else if (ready_seen_low) begin
                    if (capturing)
                        $fdisplay(events, "ready %0d %0d %0d", l, words[l], since_abort);
                    since_abort = -1;
                end
            end
            if (valid_sclk[l] && ready_sclk[l] && gen_link[l].command_kind_sclk == FRAME_ABORT) begin
                since_abort    = 0;
                ready_seen_low = 1'b0;
            end

            if (capturing) begin
                $fdisplay(word_file[l], "%04x", link_word[l]);
                words[l]++;
            end
        end

        // The sequencer's copy must hold still while the crossing carries a
        // command, from its acceptance until the acknowledge is back.
        logic [15:0][31:0] held;
        bit busy_last = 1'b0;

        always @(posedge tx_clk) begin
            if (gen_link[l].command_cross.busy) begin
                if (!busy_last)
                    held = fallback_weights[l];
                else if (fallback_weights[l] != held) begin
                    $display("FAIL: link %0d fallback weights changed while its crossing was busy (cycle %0d)", l, cycle);
                    errors++;
                end
            end
            busy_last = gen_link[l].command_cross.busy;
        end
    end

    // sequencer events
    bit tx_reset_last = 1'b0;

    always @(posedge tx_clk) begin
        if (capturing && tx_reset && !tx_reset_last)
            note("tx_reset");
        tx_reset_last <= tx_reset;
        if (capturing) begin
            if (slot_tick)
                note($sformatf("boundary %0d %0d %0d", current_slot,
                               !sequencer.normal && !sequencer.leave_fallback, sequencer.leave_fallback));
            if (count_slot_frame)
                note("count slot_frame");
            if (count_fallback_frame)
                note("count fallback_frame");
            if (count_abort)
                note("count abort");
            if (count_fallback_drop || count_late_drop)
                note("count drop");
        end
    end

    for (genvar l = 0; l < 2; l++) begin : gen_reset_edge
        bit reset_last = 1'b1;

        always @(posedge tx_clk) begin
            if (capturing && sclk_reset[l] && !reset_last)
                note($sformatf("reset %0d", l));
            reset_last <= sclk_reset[l];
        end
    end

    // stimulus
    int last_boundary = 0;

    always @(posedge tx_clk)
        if (sequencer.boundary)
            last_boundary <= cycle + 1;

    task automatic tx_cycles(input int count);
        repeat (count) @(negedge tx_clk);
    endtask

    task automatic wait_cycle(input int at);
        while (cycle < at)
            @(negedge tx_clk);
    endtask

    task automatic next_boundary;
        int seen;
        seen = last_boundary;
        while (last_boundary == seen)
            @(negedge tx_clk);
    endtask

    task automatic begin_case(input string name);
        note($sformatf("case %s", name));
    endtask

    task automatic link_reset;
        @(negedge tx_clk);
        link_request = 1'b1;
    endtask

    task automatic hold_link(input int link, input int cycles);
        fork
            begin
                link_hold[link] = 1'b1;
                tx_cycles(cycles);
                link_hold[link] = 1'b0;
            end
        join_none
    endtask

    // A tick starts the slot after the current one, on request or every
    // TICK_CYCLES while ticking is set.
    bit tick_request = 1'b0;
    bit ticking = 1'b0;
    int next_tick = 0;

    always @(posedge tx_clk) begin
        tick_valid <= 1'b0;
        if (tick_request || (ticking && cycle >= next_tick)) begin
            tick_valid   <= 1'b1;
            tick_slot    <= current_slot + 1'b1;
            tick_request <= 1'b0;
            if (ticking)
                next_tick <= cycle + TICK_CYCLES;
        end
    end

    task automatic tick;
        @(negedge tx_clk);
        tick_request = 1'b1;
        @(negedge tx_clk);
    endtask

    task automatic finish_slot(input logic [15:0] target, input logic buffer);
        @(negedge tx_clk);
        slot_done_valid  = 1'b1;
        slot_done_target = target;
        slot_done_buffer = buffer;
        do
            @(negedge tx_clk);
        while (!slot_done_ready);
        slot_done_valid = 1'b0;
    endtask

    // A case that starts with a link reset aimed d cycles before the
    // boundary that ends its first slot, and runs on from that boundary.
    task automatic aimed_reset(input string name, input int d);
        next_boundary();
        tx_cycles(200);
        begin_case(name);
        wait_cycle(last_boundary + SLOT_CYCLES - d);
        link_request = 1'b1;
        next_boundary();
    endtask

    localparam int AIM_FIRST = -60, AIM_LAST = 120;
    localparam int AIM_WAIT  = 14;

    initial begin
        tx_cycles(20);
        core_down = 1'b0;
        tx_cycles(200);
        capturing = 1'b1;
        begin_case("start");
        next_boundary();
        next_boundary();

        // the issue's case, a link reset swept across a flywheel boundary
        for (int d = AIM_FIRST; d <= AIM_LAST; d++)
            aimed_reset($sformatf("aim %0d", d), d);

        // abort during the first copy, from the other link's reset
        for (int e = 0; e <= 60; e += 4) begin
            next_boundary();
            tx_cycles(200);
            begin_case($sformatf("other link reset %0d", e));
            tx_cycles(100);
            link_reset();
            tx_cycles(e);
            hold_link(1, 100);
            next_boundary();
        end

        // resets while the boundary's command waits in link 0's crossing
        for (int e = 26; e <= 44; e += 2) begin
            aimed_reset($sformatf("other link reset while waiting %0d", e), AIM_WAIT);
            tx_cycles(e);
            hold_link(1, 150);
            next_boundary();
        end

        for (int e = 26; e <= 44; e += 2) begin
            aimed_reset($sformatf("own link reset while waiting %0d", e), AIM_WAIT);
            tx_cycles(e);
            hold_link(0, 150);
            next_boundary();
        end

        for (int e = 26; e <= 44; e += 2) begin
            aimed_reset($sformatf("core reset while waiting %0d", e), AIM_WAIT);
            tx_cycles(e);
            core_down = 1'b1;
            tx_cycles(30);
            core_down = 1'b0;
            next_boundary();
        end

        for (int e = 26; e <= 44; e += 2) begin
            aimed_reset($sformatf("tx reset alone while waiting %0d", e), AIM_WAIT);
            tx_cycles(e);
            tx_only = 1'b1;
            tx_cycles(30);
            tx_only = 1'b0;
            next_boundary();
        end

        // link 1 reset alone, released just before a boundary
        for (int d = 0; d <= 60; d += 6) begin
            next_boundary();
            tx_cycles(200);
            begin_case($sformatf("link 1 alone %0d", d));
            hold_link(1, SLOT_CYCLES - 200 - d);
            next_boundary();
        end

        // leaving fallback at a tick while the boundary's command waits
        for (int x = 24; x <= 44; x += 2) begin
            aimed_reset($sformatf("recovery while waiting %0d", x), AIM_WAIT);
            wait_cycle(last_boundary + x - 4);
            reference_good = 1'b1;
            tick();
            tx_cycles(10);
            finish_slot(current_slot + 1'b1, 1'b0);
            tx_cycles(8000);
            reference_good = 1'b0;
            next_boundary();
        end

        // ticks from here on
        reference_good = 1'b1;
        next_tick      = cycle + 10;
        ticking        = 1'b1;
        tx_cycles(TICK_CYCLES + 100);

        // a slot command that waits in the crossings, with both links reset
        // or link 1 alone
        for (int d = 10; d <= 40; d += 2) begin
            begin_case($sformatf("slot waiting %0d", d));
            wait_cycle(next_tick - d);
            link_request = 1'b1;
            next_boundary();
            tx_cycles(2);
            finish_slot(current_slot + 1'b1, 1'(d & 1));
            tx_cycles(8500);
        end

        for (int d = 8; d <= 30; d += 2) begin
            begin_case($sformatf("slot waiting link 1 alone %0d", d));
            wait_cycle(next_tick - d - 60);
            hold_link(1, 60);
            next_boundary();
            tx_cycles(2);
            finish_slot(current_slot + 1'b1, 1'(d & 1));
            tx_cycles(8500);
        end

        // force fallback around the start of a slot frame held behind the
        // pair, for the longest ready-low time after an abort
        for (int x = 55; x <= 80; x++) begin
            begin_case($sformatf("force at held slot start %0d", x));
            wait_cycle(next_tick - 20);
            link_request = 1'b1;
            next_boundary();
            fork
                begin
                    tx_cycles(2);
                    finish_slot(current_slot + 1'b1, 1'(x & 1));
                end
                begin
                    tx_cycles(x);
                    note("force");
                    force_fallback = 1'b1;
                end
            join
            tx_cycles(300);
            force_fallback = 1'b0;
        end

        // an abort that waits: force fallback just after the tick that
        // ended the link reset's fallback
        for (int d = 0; d <= 20; d += 4) begin
            begin_case($sformatf("force while waiting %0d", d));
            wait_cycle(next_tick - 20);
            link_request = 1'b1;
            next_boundary();
            tx_cycles(3 + d);
            note("force");
            force_fallback = 1'b1;
            tx_cycles(300);
            force_fallback = 1'b0;
            wait_cycle(next_tick - 100);
        end

        // force fallback across a slot frame's start
        for (int f = 0; f <= 24; f++) begin
            wait_cycle(next_tick + 100);
            begin_case($sformatf("force at slot start %0d", f));
            fork
                finish_slot(current_slot + 1'b1, 1'(f & 1));
                begin
                    tx_cycles(f);
                    note("force");
                    force_fallback = 1'b1;
                end
            join
            tx_cycles(400);
            force_fallback = 1'b0;
            wait_cycle(next_tick + 10);
        end

        begin_case("end");
        tx_cycles(200);
        capturing = 1'b0;
        $fclose(word_file[0]);
        $fclose(word_file[1]);
        $fdisplay(events, "bench_errors %0d", errors);
        $fclose(events);
        $display("captured %0d and %0d words, %0d bench errors", words[0], words[1], errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $fatal(1);
    end
endmodule
