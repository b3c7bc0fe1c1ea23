// MULT18X18D for netlist simulation. This is the project's own reading of
// the block's register behaviour, and it covers only the mode that mult18
// uses: parallel A and B, the input, pipeline and output registers each off
// or on CLK0 with their selected CE and synchronous RST. Anything else stops
// the run. The shift and cascade outputs are not modelled and read as X.
`timescale 1ns/1ps
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9,
    input  wire A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9,
    input  wire B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9,
    input  wire C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27,
    output wire P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output wire P17, P16, P15, P14, P13, P12, P11, P10, P9,
    output wire P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);
    // The last character of CE0 to CE3 or RST0 to RST3 selects the line.
    function automatic int line(input logic [31:0] name);
        return int'(name[7:0]) - int'("0");
    endfunction

    localparam logic INPUTA_ON = REG_INPUTA_CLK != "NONE";
    localparam logic INPUTB_ON = REG_INPUTB_CLK != "NONE";
`ifdef MULT18X18D_SHORT_PIPELINE
    // Planted fault: one register fewer, the pipeline register if it is on
    // and the output register otherwise.
    localparam logic PIPELINE_ON = 1'b0;
    localparam logic OUTPUT_ON   = REG_OUTPUT_CLK != "NONE" && REG_PIPELINE_CLK != "NONE";
`else
    localparam logic PIPELINE_ON = REG_PIPELINE_CLK != "NONE";
    localparam logic OUTPUT_ON   = REG_OUTPUT_CLK != "NONE";
`endif

    // supported mode only
    initial begin
        if ((INPUTA_ON && REG_INPUTA_CLK != "CLK0") || (INPUTB_ON && REG_INPUTB_CLK != "CLK0")
                || (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0")
                || (OUTPUT_ON && REG_OUTPUT_CLK != "CLK0") || REG_INPUTC_CLK != "NONE"
                || RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE")
            $fatal(1, "MULT18X18D model: only the registered multiply on CLK0 is modelled");
    end

    always @(SOURCEA, SOURCEB) begin
        if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
            $fatal(1, "MULT18X18D model: shift inputs are not modelled");
    end

    wire [3:0]  enables = {CE3, CE2, CE1, CE0};
    wire [3:0]  resets  = {RST3, RST2, RST1, RST0};
    wire [17:0] a_in    = {A17, A16, A15, A14, A13, A12, A11, A10, A9,
                          A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in    = {B17, B16, B15, B14, B13, B12, B11, B10, B9,
                          B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // input registers, the sign controls travel with their operand
    logic [18:0] a_held;
    logic [18:0] b_held;

    always @(posedge CLK0) begin
        if (INPUTA_ON && enables[line(REG_INPUTA_CE)])
            a_held <= resets[line(REG_INPUTA_RST)] ? '0 : {SIGNEDA, a_in};
        if (INPUTB_ON && enables[line(REG_INPUTB_CE)])
            b_held <= resets[line(REG_INPUTB_RST)] ? '0 : {SIGNEDB, b_in};
    end

    wire [18:0] a_operand = INPUTA_ON ? a_held : {SIGNEDA, a_in};
    wire [18:0] b_operand = INPUTB_ON ? b_held : {SIGNEDB, b_in};

    // multiplier
    wire signed [36:0] a_extended = {{19{a_operand[18] & a_operand[17]}}, a_operand[17:0]};
    wire signed [36:0] b_extended = {{19{b_operand[18] & b_operand[17]}}, b_operand[17:0]};
    wire signed [36:0] full_product = a_extended * b_extended;
    wire        [35:0] multiplier_out = full_product[35:0];

    // pipeline and output registers
    logic [35:0] pipeline_held;
    logic [35:0] output_held;

    wire [35:0] pipeline_out = PIPELINE_ON ? pipeline_held : multiplier_out;

    always @(posedge CLK0) begin
        if (PIPELINE_ON && enables[line(REG_PIPELINE_CE)])
            pipeline_held <= resets[line(REG_PIPELINE_RST)] ? '0 : multiplier_out;
        if (OUTPUT_ON && enables[line(REG_OUTPUT_CE)])
            output_held <= resets[line(REG_OUTPUT_RST)] ? '0 : pipeline_out;
    end

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27,
            P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9,
            P8, P7, P6, P5, P4, P3, P2, P1, P0} = OUTPUT_ON ? output_held : pipeline_out;
    assign SIGNEDP = a_operand[18] | b_operand[18];

    // not modelled
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = 'x;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = 'x;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 'x;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 'x;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 'x;
endmodule
