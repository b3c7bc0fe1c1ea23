// 4:1 DDR output register for simulation, D0 first in time
`timescale 1ps/1fs
module ODDRX2F #(
    parameter string GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);
    logic [3:0] captured = '0;
    logic [3:0] shift = '0;
    logic       later_pair = 1'b0;
    logic       rising_bit = 1'b0;
    logic       falling_bit = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) captured <= '0;
        else     captured <= {D3, D2, D1, D0};

    // SCLK comes from ECLK through CLKDIVF, so the ECLK edge that raises
    // SCLK still sees SCLK low here and starts the next word.
    always @(posedge ECLK or posedge RST) begin
        if (RST) begin
            shift <= '0;
            later_pair <= 1'b0;
            rising_bit <= 1'b0;
        end else if (SCLK === 1'b0) begin
            shift <= captured;
            later_pair <= 1'b0;
            rising_bit <= captured[0];
        end else begin
            later_pair <= 1'b1;
            rising_bit <= shift[2];
        end
    end

    always @(negedge ECLK or posedge RST)
        if (RST) falling_bit <= 1'b0;
        else     falling_bit <= later_pair ? shift[3] : shift[1];

    assign Q = ECLK ? rising_bit : falling_bit;
endmodule
