// Primary clock buffer for simulation, CE taken while the clock is low
`timescale 1ps/1fs
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    logic enabled;

    always_latch
        if (CLKI !== 1'b1)
            enabled = CE;

    assign CLKO = enabled === 1'b1 ? CLKI : enabled === 1'b0 ? 1'b0 : 1'bx;
endmodule
