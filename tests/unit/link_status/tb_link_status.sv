// Link status from the status pairs to the register window, checked against the specification's rules
`timescale 1ps/1fs
module tb_link_status;
    localparam real TX_PS        = 8_000.0;
    localparam int  LOST_CYCLES  = 43_750;
    localparam real LOST_PS      = LOST_CYCLES * TX_PS;
    localparam real FLAG_PS      = 1_000_000.0 + 5 * TX_PS;
    localparam real BIT_PS       = 1_000_000.0;

    // register offsets of one link, link 1 at +8
    localparam logic [3:0] STATE   = 4'd0;
    localparam logic [3:0] EVENTS  = 4'd1;
    localparam logic [3:0] WORDS   = 4'd2;
    localparam logic [3:0] ERRORS  = 4'd3;
    localparam logic [3:0] REPORTS = 4'd4;
    localparam logic [3:0] ALARMS  = 4'd5;
    localparam logic [3:0] LOSSES  = 4'd6;
    localparam logic [3:0] SILENCE = 4'd7;

    // event bits
    localparam int EVENT_FRAMING = 0, EVENT_PARITY = 1, EVENT_LINK = 2, EVENT_NOT_APPLIED = 3,
                   EVENT_PLL = 4, EVENT_TEMPERATURE = 5, EVENT_FAULT = 6, EVENT_LOST = 7;

    int passed = 0, failed = 0;

    function automatic void check(input bit condition, input string text);
        if (condition) begin
            passed++;
            $display("- pass: %s", text);
        end else begin
            failed++;
            $display("FAIL at %.3f us: %s", $realtime / 1.0e6, text);
        end
    endfunction

    // clocks, each link's sclk on its own drift
    logic tx_clk = 1'b0, tx_reset = 1'b1;
    logic [1:0] sclk = '0, sclk_reset = '1, sclk_run = '1;
    real sclk_half[2] = '{4_000.3, 3_999.8};

    always #(TX_PS / 2.0) tx_clk = ~tx_clk;
    for (genvar l = 0; l < 2; l++) begin : gen_sclk
        initial begin
            #(1_234.0 * (l + 1));
            forever begin
                #(sclk_half[l]);
                if (sclk_run[l]) sclk[l] = ~sclk[l];
            end
        end
    end

    // devices and receivers
    logic [1:0] line;
    logic [1:0] line_force = '0, line_level = '1;
    logic [1:0] device_line;
    logic [1:0] word_valid, framing_error;
    logic [1:0][15:0] word;

    device_status device0 (.status(device_line[0]));
    device_status device1 (.status(device_line[1]));

    for (genvar l = 0; l < 2; l++) begin : gen_receiver
        assign line[l] = line_force[l] ? line_level[l] : device_line[l];
        status_receiver receiver (
            .sclk(sclk[l]), .sclk_reset(sclk_reset[l]), .status_in(line[l]),
            .tx_clk, .tx_reset,
            .word_valid(word_valid[l]), .word(word[l]), .framing_error(framing_error[l])
        );
    end

    logic        reg_valid = 1'b0, reg_write = 1'b0;
    logic [3:0]  reg_address = '0;
    logic [31:0] reg_write_data = '0, reg_read_data;
    logic [1:0]  reg_status;
    logic [1:0]  device_fault, status_lost;
    logic [1:0][31:0] summary;

    link_status #(.LOST_CYCLES(LOST_CYCLES)) dut (
        .tx_clk, .tx_reset, .word_valid, .word, .framing_error,
        .reg_valid, .reg_write, .reg_address, .reg_write_data, .reg_read_data, .reg_status,
        .device_fault, .status_lost, .summary
    );

    // One bus operation. The answer is registered, valid the cycle after the strobe.
    task automatic access(input bit write, input logic [3:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [1:0] status);
        @(negedge tx_clk);
        reg_valid = 1'b1;
        reg_write = write;
        reg_address = address;
        reg_write_data = data;
        @(negedge tx_clk);
        reg_valid = 1'b0;
        read_data = reg_read_data;
        status = reg_status;
    endtask

    function automatic logic [3:0] at(input int link, input logic [3:0] offset);
        return 4'(link * 8) + offset;
    endfunction

    task automatic read(input int link, input logic [3:0] offset, output logic [31:0] value);
        logic [1:0] status;
        access(1'b0, at(link, offset), 32'h0, value, status);
        check(status == 2'd0, $sformatf("read of link %0d offset %0d answered done (status %0d)", link, offset,
                                        status));
    endtask

    // the state register: last valid word, seen, fault, lost
    task automatic expect_state(input int link, input logic [15:0] last, input bit seen, input bit fault,
                                input bit lost, input string label);
        logic [31:0] value;
        read(link, STATE, value);
        check(value == {13'd0, lost, fault, seen, last},
              $sformatf("%s: link %0d state %08h, expected last %04h seen %0d fault %0d lost %0d", label, link,
                        value, last, seen, fault, lost));
    endtask

    task automatic clear_events(input int link);
        logic [31:0] value;
        logic [1:0] status;
        access(1'b1, at(link, EVENTS), 32'hFF, value, status);
        check(status == 2'd0 && value == 0, $sformatf("event clear of link %0d done, read data %08h", link, value));
    endtask

    function automatic logic [15:0] ready_word(input logic [7:0] echo);
        return device0.status_word(2'd1, 1'b0, 1'b0, 1'b0, 1'b0, echo);
    endfunction

    function automatic logic [15:0] fault_word(input logic [1:0] state);
        return device0.status_word(state);
    endfunction

    task automatic wait_us(input real us);
        #(us * 1.0e6);
    endtask

    // time from the start of the last stop bit of a device to a flag change
    function automatic real since_stop(input int link);
        return $realtime - (link == 0 ? device0.stop_began : device1.stop_began);
    endfunction

    task automatic release_resets();
        tx_reset = 1'b1;
        sclk_reset = '1;
        #(100_000.0);
        @(posedge tx_clk);
        #(1_000.0);
        tx_reset = 1'b0;
        sclk_reset = '0;
    endtask

    // cases

    task automatic reset_and_silence();
        realtime reset_end, lost_at;
        logic [31:0] value;
        logic [1:0] status;

        // An access in the first cycle after the reset ends. A write to STATE
        // must be refused, which the reset value of the status cannot mimic.
        tx_reset = 1'b1;
        sclk_reset = '1;
        #(100_000.0);
        @(negedge tx_clk);
        tx_reset = 1'b0;
        sclk_reset = '0;
        reset_end = $realtime;
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_address = at(0, STATE);
        reg_write_data = 32'hFFFF_FFFF;
        @(negedge tx_clk);
        reg_valid = 1'b0;
        check(reg_status == 2'd1 && reg_read_data == 32'h0,
              $sformatf("write in the first cycle after the reset: status %0d, data %08h", reg_status,
                        reg_read_data));

        expect_state(0, 16'h0, 1'b0, 1'b0, 1'b0, "after reset");
        expect_state(1, 16'h0, 1'b0, 1'b0, 1'b0, "after reset");
        wait (status_lost[0] === 1'b1);
        lost_at = $realtime;
        check(lost_at - reset_end >= LOST_PS - TX_PS && lost_at - reset_end <= LOST_PS + 4 * TX_PS,
              $sformatf("status lost %.3f us after the reset with no word, expected 350 us",
                        (lost_at - reset_end) / 1.0e6));
        check(status_lost[1] === 1'b1, "link 1 lost as well");
        expect_state(0, 16'h0, 1'b0, 1'b0, 1'b1, "no word since reset");
        read(0, EVENTS, value);
        check(value[EVENT_LOST] && value[7:0] == 8'h80, $sformatf("loss event of link 0, events %02h", value[7:0]));
        read(0, LOSSES, value);
        check(value == 32'h0001_0000, $sformatf("one loss counted on link 0, LOSSES %08h", value));
        access(1'b1, at(0, STATE), 32'hFFFF_FFFF, value, status);
        check(status == 2'd1 && value == 0, $sformatf("write to STATE refused (status %0d, data %08h)", status, value));
        expect_state(0, 16'h0, 1'b0, 1'b0, 1'b1, "after a refused write");
    endtask

    // Words every 100 us: the first valid word ends the loss within 1 us and
    // 5 tx_clk cycles of its stop bit, and the state follows.
    task automatic ready_words();
        logic [31:0] value;
        real delay;
        device0.start(ready_word(8'h21));
        device1.start(ready_word(8'h42), 109_000_000.0);
        wait (status_lost[0] === 1'b0);
        delay = since_stop(0);
        check(delay > 0 && delay <= FLAG_PS, $sformatf("link 0 loss ends %.3f us after the stop bit began",
                                                       delay / 1.0e6));
        wait (status_lost[1] === 1'b0);
        delay = since_stop(1);
        check(delay > 0 && delay <= FLAG_PS, $sformatf("link 1 loss ends %.3f us after the stop bit began",
                                                       delay / 1.0e6));
        wait_us(1_000.0);
        check(status_lost == 2'b00 && device_fault == 2'b00, "no loss and no fault over 1 ms of words");
        expect_state(0, ready_word(8'h21), 1'b1, 1'b0, 1'b0, "ready words");
        expect_state(1, ready_word(8'h42), 1'b1, 1'b0, 1'b0, "ready words at 109 us");
        read(0, WORDS, value);
        check(value >= 10 && value <= 12, $sformatf("link 0 counted %0d valid words in about 1.05 ms", value));
        check(summary[0][15:0] == ready_word(8'h21) && summary[0][23:16] == 8'd0,
              $sformatf("0x001E summary %08h", summary[0]));
    endtask

    // The slowest interval loses two words in a row without a loss, and a
    // third raises it 350 us after the last valid word.
    task automatic missing_words();
        realtime last;
        device0.stop();
        device0.start(ready_word(8'h22), 110_000_000.0);
        wait_us(300.0);
        device0.stop();
        last = device0.last_stop_end;
        wait_us(312.0 - ($realtime - last) / 1.0e6);
        device0.start(ready_word(8'h23), 110_000_000.0);
        wait_us(50.0);
        check(status_lost[0] === 1'b0, $sformatf("two missing words at 110 us raise no loss (gap %.1f us)",
                                                ((device0.last_stop_end) - last) / 1.0e6));
        device0.stop();
        last = device0.last_stop_end;
        wait (status_lost[0] === 1'b1);
        check($realtime - last >= LOST_PS - 2_000_000.0 && $realtime - last <= LOST_PS + 2_000_000.0,
              $sformatf("three missing words raise the loss %.3f us after the last word", ($realtime - last) / 1.0e6));
        device0.start(ready_word(8'h24));
        wait (status_lost[0] === 1'b0);
        check(since_stop(0) <= FLAG_PS, "the next valid word ends the loss");
    endtask

    // state 2 and 3 are faults, 0 and 1 end them, and fault and loss are independent
    task automatic faults();
        logic [31:0] value, losses_before;
        clear_events(1);
        read(1, LOSSES, losses_before);
        device1.stop();
        device1.start(fault_word(2'd2));
        wait (device_fault[1] === 1'b1);
        check(since_stop(1) <= FLAG_PS, $sformatf("fault flagged %.3f us after the stop bit", since_stop(1) / 1.0e6));
        device1.stop();
        device1.start(fault_word(2'd0));
        wait (device_fault[1] === 1'b0);
        check(1'b1, "state booting ends the fault");
        device1.stop();
        device1.start(fault_word(2'd3));
        wait (device_fault[1] === 1'b1);
        check(1'b1, "reserved state 3 is a fault");
        device1.stop();
        wait (status_lost[1] === 1'b1);
        check(device_fault[1] === 1'b1, "a faulty device that falls silent shows both fault and loss");
        expect_state(1, fault_word(2'd3), 1'b1, 1'b1, 1'b1, "fault then silence");
        read(1, EVENTS, value);
        check(value[EVENT_FAULT] && value[EVENT_LOST], $sformatf("fault and loss events, events %02h", value[7:0]));
        read(1, LOSSES, value);
        check(value[15:0] == losses_before[15:0] + 16'd2 && value[31:16] == losses_before[31:16] + 16'd1,
              $sformatf("LOSSES %08h after two fault onsets and one loss, before %08h", value, losses_before));
        device1.start(ready_word(8'h43));
        wait (device_fault[1] === 1'b0 && status_lost[1] === 1'b0);
        check(1'b1, "a ready word ends fault and loss together");
    endtask

    // Alarms and reports are counted, parity and framing errors change nothing but their counters.
    task automatic bad_words();
        logic [31:0] errors_before, words_before, value;
        logic [15:0] even, state_word;
        device0.stop();
        clear_events(0);
        read(0, ERRORS, errors_before);
        read(0, WORDS, words_before);
        state_word = device0.status_word(2'd1, 1'b1, 1'b1, 1'b1, 1'b1, 8'h31);
        device0.send_word(state_word, 1'b1);
        even = fault_word(2'd2) ^ 16'h0080;
        device0.send_word(even, 1'b1);
        device0.send_word(fault_word(2'd2), 1'b0);
        wait_us(5.0);
        check(device_fault[0] === 1'b0, "a fault word with even parity or a low stop bit is no fault");
        expect_state(0, state_word, 1'b1, 1'b0, 1'b0, "after bad words");
        read(0, ERRORS, value);
        check(value == errors_before + 32'h0001_0001, $sformatf("ERRORS %08h, before %08h", value, errors_before));
        read(0, WORDS, value);
        check(value == words_before + 1, $sformatf("WORDS %0d, before %0d", value, words_before));
        read(0, EVENTS, value);
        check(value[7:0] == 8'h3F, $sformatf("events %02h after link error, not applied, alarms, parity and framing",
                                             value[7:0]));
        read(0, REPORTS, value);
        check(value[15:0] >= 1 && value[31:16] >= 1, $sformatf("REPORTS %08h", value));
        read(0, ALARMS, value);
        check(value[15:0] >= 1 && value[31:16] >= 1, $sformatf("ALARMS %08h", value));
        check(summary[0][15:0] == even, $sformatf("0x001E keeps the word with a good stop bit, %04h", summary[0][15:0]));
        clear_events(0);
        read(0, EVENTS, value);
        check(value[7:0] == 8'h00, $sformatf("events cleared, %02h", value[7:0]));
        device0.start(ready_word(8'h25));
    endtask

    // A line that falls and stays low gives one framing error and no valid
    // word, and a line held high no word at all.
    task automatic stuck_lines();
        logic [31:0] earlier, later;
        // the receiver is back from the bad words' quiet wait
        wait_us(100.0);
        read(0, ERRORS, earlier);
        device0.stop(1'b0);
        wait (status_lost[0] === 1'b1);
        read(0, ERRORS, later);
        check(later[15:0] - earlier[15:0] == 1,
              $sformatf("line held low: %0d framing errors while lost, expected 1", later[15:0] - earlier[15:0]));
        device0.start(ready_word(8'h26));
        wait (status_lost[0] === 1'b0);
        device1.stop(1'b1);
        wait (status_lost[1] === 1'b1);
        check(1'b1, "line held high is lost");
        device1.start(ready_word(8'h44));
        wait (status_lost[1] === 1'b0);
    endtask

    // A link reset after an odd number of words and errors shows no word.
    task automatic link_reset();
        logic [31:0] summary_before, words_before, errors_before, value;
        device0.stop();
        wait_us(5.0);
        summary_before = summary[0];
        if (summary_before[24] == 1'b0) begin
            device0.send_word(ready_word(8'h27), 1'b1);
            wait_us(3.0);
        end
        if (summary[0][16] == 1'b0) begin
            device0.send_word(ready_word(8'h27), 1'b0);
            wait_us(3.0);
        end
        summary_before = summary[0];
        read(0, WORDS, words_before);
        read(0, ERRORS, errors_before);
        check(summary_before[24] && summary_before[16], $sformatf("odd word and error counts before the reset, %08h",
                                                                  summary_before));
        sclk_reset[0] = 1'b1;
        wait_us(2.0);
        sclk_reset[0] = 1'b0;
        wait_us(5.0);
        check(summary[0] == summary_before, $sformatf("0x001E %08h after a link reset, before %08h", summary[0],
                                                      summary_before));
        read(0, WORDS, value);
        check(value == words_before, $sformatf("no valid word from a link reset (%0d, before %0d)", value, words_before));
        read(0, ERRORS, value);
        check(value == errors_before, $sformatf("no error from a link reset (%08h, before %08h)", value, errors_before));
        device0.start(ready_word(8'h28));
        wait (summary[0][15:0] == ready_word(8'h28));
        check(1'b1, "words after the link reset are taken");
    endtask

    // sclk stopped, as when the link PLL unlocks: the loss still comes in 350 us.
    task automatic stopped_sclk();
        realtime stopped;
        wait (device1.last_stop_end > 0 && $realtime - device1.last_stop_end < 5_000_000.0);
        stopped = device1.last_stop_end;
        sclk_run[1] = 1'b0;
        sclk_reset[1] = 1'b1;
        wait (status_lost[1] === 1'b1);
        check($realtime - stopped <= LOST_PS + 2_000_000.0,
              $sformatf("loss with sclk stopped %.3f us after the last word", ($realtime - stopped) / 1.0e6));
        sclk_run[1] = 1'b1;
        #(200_000.0);
        sclk_reset[1] = 1'b0;
        wait (status_lost[1] === 1'b0);
        check(1'b1, "words return after the sclk restarts");
    endtask

    // words 2 % fast and 2 % slow decode exactly
    task automatic bit_rate();
        logic [31:0] earlier, later;
        read(0, ERRORS, earlier);
        for (int k = 0; k < 2; k++) begin
            real scale;
            logic [15:0] sent;
            scale = k == 0 ? 0.98 : 1.02;
            device0.stop();
            device0.bit_scale = scale;
            sent = device0.status_word(2'd1, 1'b0, 1'b0, 1'b0, 1'b0, 8'hA5 ^ 8'(k));
            device0.send_word(sent, 1'b1);
            device0.send_word(sent, 1'b1);
            wait_us(3.0);
            expect_state(0, sent, 1'b1, 1'b0, 1'b0, $sformatf("bit time x %.2f", scale));
        end
        read(0, ERRORS, later);
        check(later == earlier, $sformatf("no errors at +/-2 %% (%08h, before %08h)", later, earlier));
        device0.bit_scale = 1.0;
        device0.start(ready_word(8'h29));
    endtask

    // A parity event in the cycle of a clear of its bit stays set, and one
    // cleared a cycle after it is gone. The unit registers the receiver's
    // word first, so the event reaches its bit a cycle after word_valid.
    task automatic clear_race();
        logic [31:0] value;
        logic [15:0] even;
        even = fault_word(2'd1) ^ 16'h0080;
        device0.stop();
        for (int late = 0; late < 2; late++) begin
            clear_events(0);
            fork
                device0.send_word(even, 1'b1);
            join_none
            @(posedge word_valid[0]);
            @(posedge tx_clk);
            if (late) @(posedge tx_clk);
            #(1.0);
            reg_valid = 1'b1;
            reg_write = 1'b1;
            reg_address = at(0, EVENTS);
            reg_write_data = 32'h0000_0002;
            @(posedge tx_clk);
            #(1.0);
            reg_valid = 1'b0;
            wait_us(5.0);
            read(0, EVENTS, value);
            check(value[EVENT_PARITY] == !late,
                  $sformatf("clear %0s the parity event: bit reads %0d", late ? "a cycle after" : "in the cycle of",
                            value[EVENT_PARITY]));
        end
        device0.start(ready_word(8'h2A));
    endtask

    // One word driven on a forced line. A low stop bit leaves the line low
    // for low_after more bit times before it goes back to idle.
    task automatic forced_word(input int link, input logic [15:0] value, input bit stop_level,
                               input real low_after = 0.0);
        line_level[link] = 1'b0;
        #(BIT_PS);
        for (int i = 0; i < 16; i++) begin
            line_level[link] = value[i];
            #(BIT_PS);
        end
        line_level[link] = stop_level;
        #(BIT_PS);
        if (!stop_level && low_after > 0.0) #(low_after * BIT_PS);
        line_level[link] = 1'b1;
    endtask

    // Both devices are silenced and the lines forced high through a reset,
    // so that every figure below counts from zero.
    task automatic quiet_reset();
        fork
            device0.stop();
            device1.stop();
        join
        line_level = '1;
        line_force = '1;
        release_resets();
        wait_us(100.0);
    endtask

    // ERRORS, the 0x001E and 0x001F summary and EVENTS of one link
    task automatic expect_counts(input int link, input logic [31:0] errors, input logic [31:0] totals,
                                 input logic [7:0] events, input string label);
        logic [31:0] value;
        read(link, ERRORS, value);
        check(value == errors, $sformatf("%s: link %0d ERRORS %08h, expected %08h", label, link, value, errors));
        check(summary[link] == totals, $sformatf("%s: link %0d summary %08h, expected %08h", label, link,
                                                 summary[link], totals));
        read(link, EVENTS, value);
        check(value[7:0] == events, $sformatf("%s: link %0d events %02h, expected %02h", label, link, value[7:0],
                                              events));
    endtask

    // A low stop bit on a line that stays low must not start a word, since
    // a word starts only at a falling edge. Link 0 stays low 0.6 bit times
    // past its stop bit, link 1 goes high at the end of it.
    task automatic low_after_stop();
        logic [15:0] sent;
        sent = 16'h0033;
        sent[7] = ~^sent;
        quiet_reset();
        fork
            forced_word(0, sent, 1'b0, 0.6);
            forced_word(1, sent, 1'b0);
        join
        wait_us(25.0);
        for (int l = 0; l < 2; l++)
            expect_counts(l, 32'h0000_0001, 32'h0001_0000, 8'h01, "stop bit low then line low");
    endtask

    // Several bit times of low line after a bad stop bit give one framing
    // error, and a good word after the line has been high is taken.
    task automatic long_low_after_stop();
        logic [15:0] sent, good;
        logic [31:0] value;
        sent = 16'h0033;
        sent[7] = ~^sent;
        good = ready_word(8'h5A);
        quiet_reset();
        fork
            forced_word(0, sent, 1'b0, 3.5);
            forced_word(1, sent, 1'b0, 7.25);
        join
        wait_us(30.0);
        for (int l = 0; l < 2; l++) begin
            expect_counts(l, 32'h0000_0001, 32'h0001_0000, 8'h01, "long low line");
            read(l, WORDS, value);
            check(value == 0, $sformatf("long low line: link %0d WORDS %0d, expected 0", l, value));
        end
        fork
            forced_word(0, good, 1'b1);
            forced_word(1, good, 1'b1);
        join
        wait_us(5.0);
        for (int l = 0; l < 2; l++) begin
            expect_counts(l, 32'h0000_0001, {8'd1, 8'd1, good}, 8'h01, "good word after the long low line");
            read(l, WORDS, value);
            check(value == 1, $sformatf("good word after the long low line: link %0d WORDS %0d, expected 1", l,
                                        value));
            expect_state(l, good, 1'b1, 1'b0, 1'b0, "good word after the long low line");
        end
    endtask

    initial begin
        release_resets();
        reset_and_silence();
        ready_words();
        missing_words();
        faults();
        bad_words();
        stuck_lines();
        link_reset();
        stopped_sclk();
        bit_rate();
        clear_race();
        low_after_stop();
        long_low_after_stop();
        $display("link_status: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(40_000_000_000.0);
        failed++;
        $display("FAIL: time-out");
        $display("link_status: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
