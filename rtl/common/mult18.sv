// Signed multiplier whose registers are the MULT18X18D's own, so they take no
// fabric flip-flops. STAGES counts them from the product back: 1 is the
// output register alone, 2 adds the pipeline register behind the multiplier
// and 3 adds the input registers, and the product leaves that many clock
// edges after its operands. Simulation gets the same stages in plain logic.
module mult18 #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter int STAGES  = 2
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    if (A_WIDTH > 18 || B_WIDTH > 18) begin : gen_width_check
        $error("mult18: operands of %0d and %0d bits do not fit 18 x 18", A_WIDTH, B_WIDTH);
    end
    if (STAGES < 1 || STAGES > 3) begin : gen_stage_check
        $error("mult18: STAGES is %0d, the block has 1 to 3", STAGES);
    end

`ifdef SYNTHESIS
    localparam string INPUT_CLOCK    = STAGES == 3 ? "CLK0" : "NONE";
    localparam string PIPELINE_CLOCK = STAGES >= 2 ? "CLK0" : "NONE";

    logic [17:0] a_wide;
    logic [17:0] b_wide;
    logic [35:0] p_wide;

    assign a_wide  = 18'(a);
    assign b_wide  = 18'(b);
    assign product = p_wide[PRODUCT_WIDTH-1:0];

    // registers on CLK0, CE0 high, no reset
    MULT18X18D #(
        .REG_INPUTA_CLK(INPUT_CLOCK),
        .REG_INPUTA_CE("CE0"),
        .REG_INPUTA_RST("RST0"),
        .REG_INPUTB_CLK(INPUT_CLOCK),
        .REG_INPUTB_CE("CE0"),
        .REG_INPUTB_RST("RST0"),
        .REG_PIPELINE_CLK(PIPELINE_CLOCK),
        .REG_PIPELINE_CE("CE0"),
        .REG_PIPELINE_RST("RST0"),
        .REG_OUTPUT_CLK("CLK0"),
        .REG_OUTPUT_CE("CE0"),
        .REG_OUTPUT_RST("RST0"),
        .RESETMODE("SYNC"),
        .GSR("DISABLED")
    ) multiplier (
            // operands
            .A0(a_wide[0]), .A1(a_wide[1]), .A2(a_wide[2]), .A3(a_wide[3]), .A4(a_wide[4]), .A5(a_wide[5]),
            .A6(a_wide[6]), .A7(a_wide[7]), .A8(a_wide[8]), .A9(a_wide[9]), .A10(a_wide[10]), .A11(a_wide[11]),
            .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]), .A16(a_wide[16]), .A17(a_wide[17]),
            .B0(b_wide[0]), .B1(b_wide[1]), .B2(b_wide[2]), .B3(b_wide[3]), .B4(b_wide[4]), .B5(b_wide[5]),
            .B6(b_wide[6]), .B7(b_wide[7]), .B8(b_wide[8]), .B9(b_wide[9]), .B10(b_wide[10]), .B11(b_wide[11]),
            .B12(b_wide[12]), .B13(b_wide[13]), .B14(b_wide[14]), .B15(b_wide[15]), .B16(b_wide[16]), .B17(b_wide[17]),
            .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0),
            .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
            .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
            .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),

            // Unused inputs stay open, as Yosys leaves them on the blocks it
            // infers, because nextpnr failed to route constants tied to them.
            .SRIA0(), .SRIA1(), .SRIA2(), .SRIA3(), .SRIA4(), .SRIA5(),
            .SRIA6(), .SRIA7(), .SRIA8(), .SRIA9(), .SRIA10(), .SRIA11(),
            .SRIA12(), .SRIA13(), .SRIA14(), .SRIA15(), .SRIA16(), .SRIA17(),
            .SRIB0(), .SRIB1(), .SRIB2(), .SRIB3(), .SRIB4(), .SRIB5(),
            .SRIB6(), .SRIB7(), .SRIB8(), .SRIB9(), .SRIB10(), .SRIB11(),
            .SRIB12(), .SRIB13(), .SRIB14(), .SRIB15(), .SRIB16(), .SRIB17(),

            // clocks, enables and resets
            .CLK0(clk), .CLK1(), .CLK2(), .CLK3(),
            .CE0(1'b1), .CE1(), .CE2(), .CE3(),
            .RST0(1'b0), .RST1(), .RST2(), .RST3(),

            // unused outputs
            .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(),
            .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
            .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(),
            .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
            .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(),
            .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
            .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(),
            .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
            .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(),
            .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
            .SIGNEDP(),

            // product
            .P0(p_wide[0]), .P1(p_wide[1]), .P2(p_wide[2]), .P3(p_wide[3]), .P4(p_wide[4]), .P5(p_wide[5]),
            .P6(p_wide[6]), .P7(p_wide[7]), .P8(p_wide[8]), .P9(p_wide[9]), .P10(p_wide[10]), .P11(p_wide[11]),
            .P12(p_wide[12]), .P13(p_wide[13]), .P14(p_wide[14]), .P15(p_wide[15]), .P16(p_wide[16]), .P17(p_wide[17]),
            .P18(p_wide[18]), .P19(p_wide[19]), .P20(p_wide[20]), .P21(p_wide[21]), .P22(p_wide[22]), .P23(p_wide[23]),
            .P24(p_wide[24]), .P25(p_wide[25]), .P26(p_wide[26]), .P27(p_wide[27]), .P28(p_wide[28]), .P29(p_wide[29]),
            .P30(p_wide[30]), .P31(p_wide[31]), .P32(p_wide[32]), .P33(p_wide[33]), .P34(p_wide[34]), .P35(p_wide[35])
    );
`else
    logic signed [A_WIDTH-1:0]       a_held;
    logic signed [B_WIDTH-1:0]       b_held;
    logic signed [PRODUCT_WIDTH-1:0] pipeline;

    if (STAGES == 3) begin : gen_input_registers
        always_ff @(posedge clk) begin
            a_held <= a;
            b_held <= b;
        end
    end else begin : gen_input_wires
        assign a_held = a;
        assign b_held = b;
    end

    if (STAGES >= 2) begin : gen_pipeline_register
        always_ff @(posedge clk)
            pipeline <= PRODUCT_WIDTH'(a_held) * PRODUCT_WIDTH'(b_held);
    end else begin : gen_pipeline_wire
        assign pipeline = PRODUCT_WIDTH'(a_held) * PRODUCT_WIDTH'(b_held);
    end

    always_ff @(posedge clk)
        product <= pipeline;
`endif
endmodule
