// 18 kbit block RAM for simulation, in its 512 x 36 pseudo dual-port mode only
`timescale 1ps/1fs
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    // The low half of a word goes in on DIA and out on DOA, the high half on
    // DIB and DOB, and ADA0 to ADA3 enable its four 9-bit bytes. That is how
    // Yosys maps a 36-bit memory onto this block. In this mode both halves
    // are read on CLKB, and each half has the output register of its own
    // port, so REGMODE_A and OCEA act on the low half.
    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)
            $fatal(1, "DP16KD model: only DATA_WIDTH_A = DATA_WIDTH_B = 36 is modelled, not %0d and %0d",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
            $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: RESETMODE must be SYNC or ASYNC");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only CSDECODE 0b000 is modelled");
    end

    wire [35:0] write_word = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                              DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [8:0]  write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
    wire [3:0]  byte_enable   = {ADA3, ADA2, ADA1, ADA0};
    wire [8:0]  read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
    wire        write_select  = {CSA2, CSA1, CSA0} == 3'b000;
    wire        read_select   = {CSB2, CSB1, CSB0} == 3'b000;

    logic [35:0] memory [512];
    logic [35:0] latch = '0;
    logic [35:0] output_register = '0;

    initial
        for (int i = 0; i < 512; i++)
            memory[i] = '0;

    // A read and a write of one address on the same time step give an
    // unknown word, in whichever order the two edges are processed. A write
    // that comes second marks the read by its number.
    time         write_time = '1;
    logic [8:0]  write_at = '0;
    time         read_time = '1;
    logic [8:0]  read_at = '0;
    int unsigned read_number = 0;
    int unsigned spoiled_read = '1;

    // write port
    always @(posedge CLKA) begin
        if (CEA && WEA && write_select) begin
            for (int b = 0; b < 4; b++)
                if (byte_enable[b] === 1'b1)
                    memory[write_address][9 * b +: 9] <= write_word[9 * b +: 9];
                else if (byte_enable[b] !== 1'b0)
                    memory[write_address][9 * b +: 9] <= 'x;
            write_time = $time;
            write_at   = write_address;
            if (read_time == $time && read_at == write_address && byte_enable != '0)
                spoiled_read = read_number;
        end
    end

    // read port
    wire        reset_now   = RSTA || RSTB;
    wire        reset_async = RESETMODE == "ASYNC" && reset_now;
    wire [35:0] latch_word  = spoiled_read == read_number ? 'x : latch;

    always @(posedge CLKB or posedge reset_async) begin
        if (reset_now) begin
            latch           <= '0;
            output_register <= '0;
            read_number      = read_number + 1;
        end else begin
            if (OCEA)
                output_register[17:0] <= latch_word[17:0];
            if (OCEB)
                output_register[35:18] <= latch_word[35:18];
            if (CEB && read_select) begin
                if (write_time == $time && write_at == read_address)
                    latch <= 'x;
                else
                    latch <= memory[read_address];
                read_number = read_number + 1;
                read_time   = $time;
                read_at     = read_address;
            end
        end
    end

    localparam bit REGISTER_A = REGMODE_A == "OUTREG";
    localparam bit REGISTER_B = REGMODE_B == "OUTREG";

    wire [35:0] read_word = {REGISTER_B ? output_register[35:18] : latch[35:18],
                             REGISTER_A ? output_register[17:0] : latch[17:0]};

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_word;
endmodule
