// Edge clock divider for simulation, divide by 2 only
`timescale 1ps/1fs
module CLKDIVF #(
    parameter string GSR = "DISABLED",
    parameter string DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    logic align_last = 1'b0;

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0") $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);
    end

    // A rising ALIGNWD swallows one input edge, which slips the output by one ECLK cycle
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= (ALIGNWD === 1'b1);
            if (!(ALIGNWD === 1'b1 && !align_last))
                CDIVX <= ~CDIVX;
        end
    end
endmodule
