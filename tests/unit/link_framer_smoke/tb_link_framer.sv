// Link framer capture for check_frames.py
`timescale 1ns / 1ps
module tb_link_framer;
    logic dp_clk = 1'b0, sclk = 1'b0;
    logic dp_reset = 1'b1, sclk_reset = 1'b1;

    always #5.333 dp_clk = ~dp_clk;
    always #4.0   sclk = ~sclk;

    logic        weight_wr_en = 1'b0, weight_wr_link = 1'b0, weight_wr_buffer = 1'b0;
    logic [11:0] weight_wr_addr = '0;
    logic [31:0] weight_wr_data = '0;
    logic        command_valid = 1'b0, command_ready, command_buffer = 1'b0;
    logic [1:0]  command_kind = '0;
    logic [15:0] command_target = '0, command_flags = '0;
    logic [15:0][31:0] fallback_weights;
    logic [1:0]  buffer_done;
    logic [15:0] link_word;

    link_framer #(.LINK(1'b0)) dut (.*);

    localparam logic [1:0] SLOT = 2'd0, FALLBACK = 2'd1, ABORT = 2'd2;

    // state numbers of link_framer's state_t
    localparam int IDLE = 0, SYNC0 = 1, SYNC1 = 2, HEAD0 = 3, HEAD1 = 4, HEAD2 = 5, HEAD3 = 6;
    localparam int PAYLOAD = 7, CRC_HIGH = 8, CRC_LOW = 9;
    localparam int LAST_PAYLOAD = 7_167;

    function automatic logic [31:0] weight(input int buffer, input int address);
        return {16'((buffer * 20480 + address * 7) & 16'h7fff), 16'((address * 13 + 3 * buffer) & 16'h7fff)};
    endfunction

    // every pairing of -32,767 and +32,767 in I and Q
    function automatic logic [31:0] extreme(input int address);
        return {address[0] ? 16'h8001 : 16'h7fff, address[1] ? 16'h8001 : 16'h7fff};
    endfunction

    // Fallback beam. Beam 0 is the table after reset, and a case that needs
    // two commands to carry different weights moves to beam 1 between them.
    int beam = 0;

    always_comb
        for (int q = 0; q < 16; q++)
            fallback_weights[q] = {16'(16'h1000 + 256 * beam + q), 16'(16'h7000 - 256 * beam - q)};

    // capture
    // Every sclk cycle after the first reset is written, including the
    // cycles of a later reset, together with the index of each taken command.
    int words = 0, takes = 0;
    int file, events;
    bit capturing = 1'b0;
    int errors = 0;

    initial begin
        file   = $fopen("words.txt", "w");
        events = $fopen("events.txt", "w");
    end

    // The framer registers a taken command and acts on it in the next cycle,
    // so the state logged with a command is the one of that next cycle, while
    // its word index stays that of the taking edge. The index of the cycle in
    // which the command was first offered and the beam go with it.
    string taken_line = "";
    int    offered = 0;
    logic  ready_last = 1'b0;

    always @(posedge sclk) begin
        if (taken_line != "") begin
            $fdisplay(events, "%s %0d %0d", taken_line, int'(dut.state), int'(dut.count));
            taken_line = "";
        end
        if (command_valid && command_ready) begin
            takes++;
            if (sclk_reset) begin
                $display("FAIL: command taken in reset");
                errors++;
            end
            if (capturing)
                taken_line = $sformatf("command %0d %0d %04x %04x %0d %0d %0d", words, command_kind,
                                       command_target, command_flags, command_buffer, beam, offered);
        end
        if (capturing && command_ready != ready_last) begin
            $fdisplay(events, "ready %0d %0d", words, command_ready);
            ready_last = command_ready;
        end
        if (capturing) begin
            $fdisplay(file, "%04x", link_word);
            words++;
        end
    end

    task automatic fill(input int buffer, input logic link, input bit extremes);
        for (int a = 0; a < 3584; a++) begin
            @(negedge dp_clk);
            weight_wr_en     = 1'b1;
            weight_wr_link   = link;
            weight_wr_buffer = 1'(buffer);
            weight_wr_addr   = 12'(a);
            weight_wr_data   = extremes ? extreme(a) : link ? 32'h7fff7fff : weight(buffer, a);
        end
        @(negedge dp_clk);
        weight_wr_en = 1'b0;
    endtask

    // A command is offered from a falling edge and held until it is taken.
    task automatic offer(input logic [1:0] kind, input logic [15:0] target,
                         input logic buffer, input logic [15:0] flags);
        int taken;
        taken          = takes;
        offered        = words;
        command_valid  = 1'b1;
        command_kind   = kind;
        command_target = target;
        command_buffer = buffer;
        command_flags  = flags;
        do
            @(negedge sclk);
        while (takes == taken);
        command_valid = 1'b0;
    endtask

    task automatic command(input logic [1:0] kind, input logic [15:0] target,
                           input logic buffer, input logic [15:0] flags);
        @(negedge sclk);
        offer(kind, target, buffer, flags);
    endtask

    task automatic wait_done(input int buffer);
        while (!buffer_done[buffer])
            @(negedge sclk);
    endtask

    // Waits for a falling edge one cycle before the framer is in the given
    // state (and payload word), so that a command offered there is taken at
    // the next edge and acted on in that state. IDLE means staying idle, and
    // SYNC0 leaving idle with a slot frame held.
    function automatic bit state_next(input int state, input int count);
        int now, word;
        now  = int'(dut.state);
        word = int'(dut.count);
        case (state)
            IDLE:     return now == IDLE && !dut.slot_pending && dut.fallback_pending == '0;
            SYNC0:    return now == IDLE && dut.slot_pending && dut.fallback_pending == '0;
            PAYLOAD:  return count == 0 ? now == HEAD3 : now == PAYLOAD && word == count - 1;
            CRC_HIGH: return now == PAYLOAD && word == LAST_PAYLOAD;
            default:  return now == state - 1;
        endcase
    endfunction

    task automatic wait_state(input int state, input int count);
        do
            @(negedge sclk);
        while (!state_next(state, count));
    endtask

    // The same for the first copy of a fallback pair, with IDLE meaning the
    // idle word after that copy.
    function automatic bit copy_next(input int state, input int count);
        int now;
        now = int'(dut.state);
        case (state)
            IDLE:     return now == CRC_LOW;
            SYNC0:    return now == IDLE && dut.fallback_pending == 2'd2;
            CRC_HIGH: return now == PAYLOAD && dut.last_word;
            default:  return state_next(state, count);
        endcase
    endfunction

    task automatic wait_copy(input int state, input int count);
        do
            @(negedge sclk);
        while (!copy_next(state, count));
    endtask

    task automatic begin_case(input string name);
        repeat (20) @(negedge sclk);
        $fdisplay(events, "case %0d %s", words, name);
    endtask

    // A slot frame from buffer 0, aborted when the framer is in the given
    // state, or an abort with no frame at all for IDLE.
    task automatic abort_case(input string name, input int state, input int count, input logic [15:0] target);
        begin_case(name);
        if (state != IDLE)
            command(SLOT, target, 1'b0, 16'h0000);
        wait_state(state, count);
        offer(ABORT, target + 16'd1, 1'b0, 16'h0007);
        repeat (150) @(negedge sclk);
    endtask

    // An abort while idle starts a fallback pair on beam 0. The next command
    // is offered on beam 1 one cycle before the first copy is in the given
    // state. The framer loads the beam at the edge after a take, and
    // wait_copy passes that edge before the beam moves.
    task automatic pair_case(input string name, input int state, input int count,
                             input logic [1:0] kind, input logic [15:0] target);
        begin_case(name);
        beam = 0;
        offer(ABORT, target, 1'b0, 16'h0007);
        wait_copy(state, count);
        beam = 1;
        offer(kind, target + 16'd1, 1'b0, 16'h0005);
        repeat (200) @(negedge sclk);
    endtask

    // A slot frame from buffer 1 aborted in its payload starts a fallback
    // pair, and a fallback command on beam 1 comes in the second copy. The
    // pair stays on beam 0, because link_abort_flip looks for its mark there.
    task automatic second_copy_case(input string name, input int state, input int count,
                                    input logic [15:0] target);
        begin_case(name);
        beam = 0;
        command(SLOT, target, 1'b1, 16'h0000);
        wait_state(PAYLOAD, 3);
        offer(ABORT, target + 16'd1, 1'b0, 16'h0007);
        wait_copy(IDLE, 0);
        wait_state(state, count);
        beam = 1;
        offer(FALLBACK, target + 16'd2, 1'b0, 16'h0005);
        repeat (200) @(negedge sclk);
    endtask

    initial begin
        repeat (4) @(negedge dp_clk);
        dp_reset = 1'b0;
        fill(0, 1'b0, 1'b0);
        fill(0, 1'b1, 1'b0);
        fill(1, 1'b0, 1'b0);
        @(negedge sclk);
        sclk_reset = 1'b0;
        capturing  = 1'b1;
        $fdisplay(events, "case %0d slot frame, fallback frame and abort in a payload", words);
        repeat (20) @(posedge sclk);

        command(SLOT, 16'h1234, 1'b0, 16'h0000);
        wait_done(0);
        repeat (30) @(posedge sclk);
        command(FALLBACK, 16'h1235, 1'b0, 16'h0005);
        repeat (100) @(posedge sclk);
        command(SLOT, 16'h1236, 1'b1, 16'h0000);
        repeat (300) @(posedge sclk);
        command(ABORT, 16'h1237, 1'b0, 16'h0007);
        wait_done(1);
        repeat (100) @(posedge sclk);

        // abort at each part of a frame
        abort_case("abort in SYNC0", SYNC0, 0, 16'h2000);
        abort_case("abort in SYNC1", SYNC1, 0, 16'h2010);
        abort_case("abort in HEAD0", HEAD0, 0, 16'h2020);
        abort_case("abort in HEAD1", HEAD1, 0, 16'h2030);
        abort_case("abort in HEAD2", HEAD2, 0, 16'h2040);
        abort_case("abort in HEAD3", HEAD3, 0, 16'h2050);
        abort_case("abort at payload word 0", PAYLOAD, 0, 16'h2060);
        abort_case("abort at payload word 3584", PAYLOAD, 3584, 16'h2070);
        abort_case("abort at the last payload word", PAYLOAD, LAST_PAYLOAD, 16'h2080);
        abort_case("abort in CRC_HIGH", CRC_HIGH, 0, 16'h2090);
        abort_case("abort in CRC_LOW", CRC_LOW, 0, 16'h20a0);
        abort_case("abort while idle", IDLE, 0, 16'h20b0);

        // Reset in a payload, with a slot command offered all through the
        // reset and taken once the framer is ready.
        begin_case("framer reset in a payload");
        command(SLOT, 16'h3000, 1'b1, 16'h0000);
        wait_state(PAYLOAD, 2000);
        sclk_reset = 1'b1;
        $fdisplay(events, "reset %0d", words);
        command_valid  = 1'b1;
        command_kind   = SLOT;
        command_target = 16'h3001;
        command_buffer = 1'b1;
        command_flags  = 16'h0000;
        repeat (20) @(negedge sclk);
        if (command_ready) begin
            $display("FAIL: command_ready high in reset");
            errors++;
        end
        sclk_reset = 1'b0;
        $fdisplay(events, "release %0d", words);
        offer(SLOT, 16'h3001, 1'b1, 16'h0000);
        wait_done(1);
        repeat (50) @(posedge sclk);

        // weights at both saturation limits pass unchanged
        begin_case("extreme weights");
        fill(0, 1'b0, 1'b1);
        command(SLOT, 16'h4000, 1'b0, 16'h0000);
        wait_done(0);
        repeat (50) @(posedge sclk);

        // A slot command taken in a fallback frame's payload is held and
        // sent whole after that frame.
        begin_case("slot frame held behind a fallback frame");
        command(FALLBACK, 16'h5000, 1'b0, 16'h0005);
        wait_state(PAYLOAD, 10);
        offer(SLOT, 16'h5001, 1'b1, 16'h0000);
        wait_done(1);
        repeat (50) @(posedge sclk);

        // fallback command offered in each part of a pair's first copy
        pair_case("fallback command in the first copy's SYNC0", SYNC0, 0, FALLBACK, 16'h6000);
        pair_case("fallback command in the first copy's SYNC1", SYNC1, 0, FALLBACK, 16'h6010);
        pair_case("fallback command in the first copy's HEAD0", HEAD0, 0, FALLBACK, 16'h6020);
        pair_case("fallback command in the first copy's HEAD1", HEAD1, 0, FALLBACK, 16'h6030);
        pair_case("fallback command in the first copy's HEAD2", HEAD2, 0, FALLBACK, 16'h6040);
        pair_case("fallback command in the first copy's HEAD3", HEAD3, 0, FALLBACK, 16'h6050);
        pair_case("fallback command at the first copy's payload word 0", PAYLOAD, 0, FALLBACK, 16'h6060);
        pair_case("fallback command at the first copy's payload word 16", PAYLOAD, 16, FALLBACK, 16'h6070);
        pair_case("fallback command at the first copy's last payload word", PAYLOAD, 31, FALLBACK, 16'h6080);
        pair_case("fallback command in the first copy's CRC_HIGH", CRC_HIGH, 0, FALLBACK, 16'h6090);
        pair_case("fallback command in the first copy's CRC_LOW", CRC_LOW, 0, FALLBACK, 16'h60a0);
        pair_case("fallback command in the idle word after the first copy", IDLE, 0, FALLBACK, 16'h60b0);

        // a second abort in the first copy starts a new pair after it
        pair_case("second abort in the first copy's HEAD1", HEAD1, 0, ABORT, 16'h6100);
        pair_case("second abort at the first copy's payload word 16", PAYLOAD, 16, ABORT, 16'h6110);

        // a fallback command still aborts the second copy
        second_copy_case("fallback command in the second copy's HEAD1", HEAD1, 0, 16'h6200);
        second_copy_case("fallback command at the second copy's payload word 10", PAYLOAD, 10, 16'h6210);

        $fclose(file);
        $fclose(events);
        $display("captured %0d words", words);
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $finish;
    end

    initial begin
        #4ms;
        $display("FAIL: time-out");
        $fatal(1);
    end
endmodule
