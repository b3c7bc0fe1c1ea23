// Edge clock gate for simulation, STOP taken while the clock is low
`timescale 1ps/1fs
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    logic stopped = 1'b0;

    always @(negedge ECLKI or negedge STOP)
        stopped <= (STOP === 1'b1);

    assign ECLKO = ECLKI & ~stopped;
endmodule
