// Status receiver on lines that stay low past a stop bit
`timescale 1ps/1fs
module tb_status_break;
    localparam real TX_PS   = 8_000.0;
    localparam real SCLK_PS = 7_999.6;
    localparam real BIT_PS  = 1_000_000.0;

    int passed = 0, failed = 0;
    int review_passed = 0, review_failed = 0;

    function automatic void check(input bit condition, input string text);
        if (condition) begin
            passed++;
            $display("- pass: %s", text);
        end else begin
            failed++;
            $display("FAIL at %.3f us: %s", $realtime / 1.0e6, text);
        end
    endfunction

    // Checks of a fix that the design review proposes and the specification
    // has not taken, counted apart
    function automatic void review(input bit condition, input string text);
        if (condition) begin
            review_passed++;
            $display("- review pass: %s", text);
        end else begin
            review_failed++;
            $display("MISS at %.3f us: %s", $realtime / 1.0e6, text);
        end
    endfunction

    // clocks
    logic tx_clk = 1'b0, tx_reset = 1'b1;
    logic sclk = 1'b0, sclk_reset = 1'b1;

    always #(TX_PS / 2.0) tx_clk = ~tx_clk;
    initial begin
        #(1_234.0);
        forever #(SCLK_PS / 2.0) sclk = ~sclk;
    end

    logic        device_line = 1'b1, hold_low = 1'b0;
    logic        line;
    logic        word_valid, framing_error;

    assign line = device_line && !hold_low;
    logic [15:0] word;

    status_receiver receiver (
        .sclk, .sclk_reset, .status_in(line),
        .tx_clk, .tx_reset,
        .word_valid, .word, .framing_error
    );

    // what the receiver reports on tx_clk
    int          words = 0, errors = 0;
    logic [15:0] last_word = '0;

    always @(posedge tx_clk) begin
        if (word_valid === 1'b1) begin
            words++;
            last_word = word;
        end
        if (framing_error === 1'b1)
            errors++;
    end

    function automatic logic [15:0] odd_word(input logic [7:0] echo);
        logic [15:0] value;
        value = {echo, 8'h01};
        value[7] = ~^value;
        return value;
    endfunction

    // One word on the line. A low stop bit can be held low for extra_ps more.
    // A scale above 1 makes the device's bits longer.
    task automatic send(input logic [15:0] value, input bit stop_high, input real extra_ps = 0.0,
                        input real scale = 1.0);
        real bit_time;
        bit_time = BIT_PS * scale;
        device_line = 1'b0;
        #(bit_time);
        for (int i = 0; i < 16; i++) begin
            device_line = value[i];
            #(bit_time);
        end
        device_line = stop_high;
        #(bit_time + (stop_high ? 0.0 : extra_ps));
        device_line = 1'b1;
    endtask

    task automatic wait_us(input real us);
        #(us * 1.0e6);
    endtask

    // A good word after the line has rested high decodes, so the receiver is
    // back in step after each case.
    task automatic good_word(input logic [7:0] echo, input string label);
        int words_before;
        words_before = words;
        wait_us(80.0);
        send(odd_word(echo), 1'b1);
        wait_us(3.0);
        check(words == words_before + 1 && last_word == odd_word(echo),
              $sformatf("%s: the next good word decodes (%0d words, last %04h, sent %04h)", label, words - words_before,
                        last_word, odd_word(echo)));
    endtask

    task automatic expect_counts(input int words_before, input int errors_before, input int new_words,
                                 input int new_errors, input string label);
        check(words - words_before == new_words && errors - errors_before == new_errors,
              $sformatf("%s: %0d words (last %04h) and %0d framing errors, expected %0d and %0d", label,
                        words - words_before, last_word, errors - errors_before, new_words, new_errors));
    endtask

    // cases

    // A stop bit low for its own bit time only, from devices at the nominal
    // rate and 2 % slow and fast. The line is high again before the receiver
    // looks for the next start bit.
    task automatic low_stop_bit();
        real scales[3] = '{1.0, 1.02, 0.98};
        foreach (scales[k]) begin
            int words_before, errors_before;
            words_before = words;
            errors_before = errors;
            send(odd_word(8'h10 + 8'(k)), 1'b0, 0.0, scales[k]);
            wait_us(25.0);
            expect_counts(words_before, errors_before, 0, 1, $sformatf("low stop bit at bit time x %.2f",
                                                                     scales[k]));
            good_word(8'h20 + 8'(k), "after a low stop bit");
        end
    endtask

    // The line stays low 0.6 bit past the stop bit. No falling edge starts
    // a word there.
    task automatic low_past_stop_bit();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        send(odd_word(8'h30), 1'b0, 0.6 * BIT_PS);
        wait_us(25.0);
        expect_counts(words_before, errors_before, 0, 1, "line low 0.6 bit past the stop bit");
        good_word(8'h31, "after 0.6 bit more");
    endtask

    // A line that stays low for 500 us after a word gives one framing error,
    // and the first word after it rises decodes.
    task automatic held_low();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        send(odd_word(8'h40), 1'b0, 500.0 * BIT_PS);
        wait_us(25.0);
        expect_counts(words_before, errors_before, 0, 1, "line held low for 500 us");
        good_word(8'h41, "after a held line");
    endtask

    // A pulse high of one sclk period in a held line is a falling edge, so
    // it may start one more word, which ends in a framing error. It must
    // never give a word.
    task automatic glitch_in_break();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        fork
            send(odd_word(8'h50), 1'b0, 100.0 * BIT_PS);
            begin
                wait_us(18.0 + 40.0);
                device_line = 1'b1;
                #(SCLK_PS);
                device_line = 1'b0;
            end
        join
        wait_us(25.0);
        check(words == words_before, $sformatf("glitch in a held line: %0d words", words - words_before));
        check(errors - errors_before >= 1 && errors - errors_before <= 2,
              $sformatf("glitch in a held line: %0d framing errors, expected 1 or 2", errors - errors_before));
        good_word(8'h51, "after a glitch");
    endtask

    // A glitch high in a held line that rises for good 0.3 bit later is
    // taken as a start that the start bit's middle rejects.
    task automatic glitch_before_rise();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        fork
            send(odd_word(8'h58), 1'b0, 30.0 * BIT_PS);
            begin
                wait_us(18.0 + 30.0 - 0.3);
                device_line = 1'b1;
                #(SCLK_PS);
                device_line = 1'b0;
            end
        join
        wait_us(25.0);
        expect_counts(words_before, errors_before, 0, 1, "glitch 0.3 bit before the line rises");
        good_word(8'h59, "after a glitch before the rise");
    endtask

    // A line held low from outside, while the device goes on sending, is
    // released inside a word (0x0901, at its data bit 8). The first falling
    // edge after the rise is a data bit, and a start taken there reads
    // 0xFFC2, a valid word with state 2 (fault). The review would take no
    // word until the device's next one, which the specification's start at
    // every falling edge after a high line does not give.
    task automatic released_inside_word();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        hold_low = 1'b1;
        wait_us(30.0);
        fork
            send(16'h0901, 1'b1);
            begin
                wait_us(9.0);
                hold_low = 1'b0;
            end
        join
        wait_us(25.0);
        review(words == words_before && errors - errors_before == 1,
               $sformatf("held line released inside a word: %0d words, %0d framing errors",
                         words - words_before, errors - errors_before));
        good_word(8'h71, "after a release inside a word");
    endtask

    // A link reset while the line is held low. The reset shows no word or
    // error, and the receiver waits for 20 bit times of high line, so a word
    // 10 us after the rise is not taken and the one after it is.
    task automatic reset_in_break();
        int words_before, errors_before;
        words_before = words;
        errors_before = errors;
        fork
            send(odd_word(8'h60), 1'b0, 60.0 * BIT_PS);
            begin
                wait_us(18.0 + 20.0);
                sclk_reset = 1'b1;
                wait_us(2.0);
                sclk_reset = 1'b0;
            end
        join
        wait_us(10.0);
        send(odd_word(8'h61), 1'b1);
        wait_us(25.0);
        expect_counts(words_before, errors_before, 0, 1, "link reset in a held line, word 10 us after the rise");
        good_word(8'h62, "after a link reset in a held line");
    endtask

    initial begin
        #(100_000.0);
        @(posedge tx_clk);
        #(1_000.0);
        tx_reset = 1'b0;
        sclk_reset = 1'b0;
        wait_us(25.0);
        good_word(8'h01, "first word");

        low_stop_bit();
        low_past_stop_bit();
        held_low();
        glitch_in_break();
        glitch_before_rise();
        reset_in_break();
        released_inside_word();

        $display("status_break review: %0d passed, %0d missed", review_passed, review_failed);
        $display("status_break: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(5_000_000_000.0);
        failed++;
        $display("FAIL: time-out");
        $display("status_break: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
