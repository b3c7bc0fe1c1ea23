// Clock buffer with enable for simulation
`timescale 1ps/1fs
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    assign CLKO = CLKI & CE;
endmodule
