// Configuration clock pin access for simulation, the pin is exposed as mclk
`timescale 1ps/1fs
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
