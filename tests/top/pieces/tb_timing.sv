// Piece bench: timing endpoint with every fault against a small PPS decoder
`timescale 1ps/1fs
module tb_timing;
    import tb_pkg::*;

    localparam longint SECOND = 5_000;
    localparam longint FIRST  = 1_000;
    localparam logic [47:0] FIRST_WORD = 48'h0000_0012_3456;

    logic tim_clk, pps;

    timing_endpoint #(.CYCLES_PER_SECOND(SECOND), .FIRST_PPS_CYCLE(FIRST),
                      .OFFSET_PPM(-37.0), .WANDER_PPM(4.0)) endpoint (
        .tim_clk(tim_clk), .tim_pps_utc(pps));

    function automatic void add(input fault_kind_t kind, input int second, input longint cycle,
                                input longint amount);
        TimingFault fault;
        fault = new;
        fault.kind = kind;
        fault.second = second;
        fault.cycle = cycle;
        fault.amount = amount;
        timing_faults.push_back(fault);
    endfunction

    initial begin
        endpoint.first_seconds = FIRST_WORD;
        add(FAULT_MISSING_PPS, 2, 0, 0);
        add(FAULT_EARLY_PPS, 3, 0, 7);
        add(FAULT_LATE_PPS, 4, 0, 5);
        add(FAULT_GLITCH, -1, FIRST + 5 * SECOND + 1_234, 0);
        add(FAULT_WRONG_SECONDS, 6, 0, 3);
        add(FAULT_CLOCK_STOP, -1, FIRST + 7 * SECOND - 500, 2_000);
        add(FAULT_GLITCH, -1, FIRST + 8 * SECOND - 300, 0);
    end

    // decoder: pps_high, pps_low, 48 bits MSB first
    typedef struct {
        longint      cycle;
        logic [47:0] word;
        bit          framed;
    } pulse_t;

    pulse_t pulses[$];
    int     state = 0;
    int     bit_count;
    pulse_t current;
    realtime last_edge = 0;
    realtime longest_gap = 0;
    realtime gap_start;
    realtime period_sum = 0;
    int      period_count = 0;

    always @(posedge tim_clk) begin
        if (last_edge > 0) begin
            if ($realtime - last_edge > longest_gap) begin
                longest_gap = $realtime - last_edge;
                gap_start = last_edge;
            end
            if ($realtime - last_edge < 9_000.0) begin
                period_sum += $realtime - last_edge;
                period_count++;
            end
        end
        last_edge = $realtime;
        case (state)
            0: if (pps) begin
                current.cycle = endpoint.cycle - 1;
                current.word = '0;
                state = 1;
            end
            1: begin
                current.framed = !pps;
                bit_count = 0;
                state = 2;
            end
            default: begin
                current.word = {current.word[46:0], pps};
                bit_count++;
                if (bit_count == 48) begin
                    pulses.push_back(current);
                    state = 0;
                end
            end
        endcase
    end

    initial begin
        pulse_t expected[$];
        real    period;
        expected.push_back('{FIRST, FIRST_WORD, 1'b1});
        expected.push_back('{FIRST + SECOND, FIRST_WORD + 1, 1'b1});
        expected.push_back('{FIRST + 3 * SECOND - 7, FIRST_WORD + 3, 1'b1});
        expected.push_back('{FIRST + 4 * SECOND + 5, FIRST_WORD + 4, 1'b1});
        expected.push_back('{FIRST + 5 * SECOND, FIRST_WORD + 5, 1'b1});
        expected.push_back('{FIRST + 5 * SECOND + 1_234, 48'd0, 1'b1});
        expected.push_back('{FIRST + 6 * SECOND, FIRST_WORD + 9, 1'b1});
        expected.push_back('{FIRST + 8 * SECOND - 300, 48'd0, 1'b1});
        expected.push_back('{FIRST + 8 * SECOND, FIRST_WORD + 8, 1'b1});
        expected.push_back('{FIRST + 9 * SECOND, FIRST_WORD + 9, 1'b1});
        if ($test$plusargs("bad")) expected[4].word = expected[4].word + 1;

        #((FIRST + 9 * SECOND + 200) * 8_000.0);

        check(pulses.size() == expected.size(),
              $sformatf("%0d pulses decoded, %0d expected", pulses.size(), expected.size()));
        foreach (expected[i]) begin
            if (i >= pulses.size()) break;
            check(pulses[i].cycle == expected[i].cycle && pulses[i].word == expected[i].word
                  && pulses[i].framed,
                  $sformatf("pulse %0d at cycle %0d word %0h framed %0d, expected cycle %0d word %0h",
                            i, pulses[i].cycle, pulses[i].word, pulses[i].framed,
                            expected[i].cycle, expected[i].word));
        end

        check(longest_gap > 15_900_000.0 && longest_gap < 16_100_000.0,
              $sformatf("clock stop of %.3f us, expected 16 us", longest_gap / 1.0e6));
        period = period_sum / period_count;
        check(period > 8_000.0 / (1.0 - 33.0e-6) && period < 8_000.0 / (1.0 - 41.0e-6),
              $sformatf("mean tim_clk period %.4f ps", period));
        note($sformatf("mean tim_clk period %.4f ps, stop of %.3f us", period, longest_gap / 1.0e6));

        // the endpoint's own record of what it did
        // the endpoint's own record, with the pulse that the stop swallowed
        begin
            fault_kind_t kinds[8] = '{FAULT_MISSING_PPS, FAULT_EARLY_PPS, FAULT_LATE_PPS, FAULT_GLITCH,
                                      FAULT_WRONG_SECONDS, FAULT_CLOCK_STOP, FAULT_MISSING_PPS,
                                      FAULT_GLITCH};
            longint cycles[8] = '{FIRST + 2 * SECOND, FIRST + 3 * SECOND - 7, FIRST + 4 * SECOND,
                                  FIRST + 5 * SECOND + 1_234, FIRST + 6 * SECOND,
                                  FIRST + 7 * SECOND - 500, FIRST + 7 * SECOND, FIRST + 8 * SECOND - 300};
            check(timing_events.size() == 8, $sformatf("%0d fault events logged, expected 8",
                                                       timing_events.size()));
            foreach (timing_events[i]) begin
                if (i >= 8) break;
                check(timing_events[i].kind == kinds[i] && timing_events[i].cycle == cycles[i],
                      $sformatf("event %0d %s at cycle %0d, expected %s at %0d", i,
                                fault_name(timing_events[i].kind), timing_events[i].cycle,
                                fault_name(kinds[i]), cycles[i]));
            end
        end
        $display("timing_piece: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end
endmodule
