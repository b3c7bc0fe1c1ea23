// 2:1 DDR output register for simulation, D0 in the high phase of SCLK
`timescale 1ps/1fs
module ODDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    logic first = 1'b0;
    logic second = 1'b0;
    logic rising_bit = 1'b0;
    logic falling_bit = 1'b0;
    logic second_held = 1'b0;

    // one SCLK cycle from D0 and D1 to the pin
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
            second_held <= 1'b0;
            rising_bit <= 1'b0;
        end else begin
            rising_bit <= first;
            second_held <= second;
            first <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST)
        if (RST) falling_bit <= 1'b0;
        else     falling_bit <= second_held;

    assign Q = SCLK ? rising_bit : falling_bit;
endmodule
