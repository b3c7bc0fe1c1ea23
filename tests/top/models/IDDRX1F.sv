// 1:2 DDR input register for simulation, Q0 the rising-edge bit, first in time
`timescale 1ps/1fs
module IDDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    logic rise = 1'b0;
    logic fall = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(negedge SCLK or posedge RST)
        if (RST) fall <= 1'b0;
        else     fall <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise <= D;
            Q0 <= rise;
            Q1 <= fall;
        end
    end
endmodule
