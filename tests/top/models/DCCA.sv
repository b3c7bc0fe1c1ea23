// Primary clock buffer for simulation
`timescale 1ps/1fs
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    // The silicon takes CE while CLKI is low, so that a gated clock never
    // gives a runt pulse. The image ties CE high, and a latched enable would
    // hold a reset that starts high at zero, so the model gates directly.
    assign CLKO = CLKI & CE;
endmodule
