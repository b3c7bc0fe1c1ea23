// Free-running clock with a frequency offset in ppm, a slow triangular wander and a stop input
`timescale 1ps/1fs
module clock_source #(
    parameter real NOMINAL_PS      = 8000.0,
    parameter real OFFSET_PPM      = 0.0,
    parameter real WANDER_PPM      = 0.0,
    parameter real WANDER_PERIOD_US = 200.0
) (
    input  logic enable,
    output logic clock
);
    real offset_ppm = OFFSET_PPM;
    real wander_ppm = WANDER_PPM;

    function automatic real ppm_now();
        real phase;
        if (wander_ppm == 0.0 || WANDER_PERIOD_US <= 0.0) return offset_ppm;
        phase = ($realtime / (WANDER_PERIOD_US * 1.0e6));
        phase = phase - $floor(phase);
        return offset_ppm + wander_ppm * (phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase);
    endfunction

    // A stop holds the clock low and a return starts on a fresh high phase
    initial begin
        clock = 1'b0;
        forever begin
            real half;
            if (enable !== 1'b1) @(posedge enable);
            half = NOMINAL_PS / (1.0 + 1.0e-6 * ppm_now()) / 2.0;
            clock = 1'b1;
            #(half);
            clock = 1'b0;
            #(half);
        end
    end
endmodule
