// 18 kbit block RAM for netlist runs, with both ports 9 or 18 bits wide or the 36-bit pseudo dual-port mode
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
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter WID                 = 0,
    parameter INITVAL_00 = 320'h0, parameter INITVAL_01 = 320'h0, parameter INITVAL_02 = 320'h0, parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0, parameter INITVAL_05 = 320'h0, parameter INITVAL_06 = 320'h0, parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0, parameter INITVAL_09 = 320'h0, parameter INITVAL_0A = 320'h0, parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0, parameter INITVAL_0D = 320'h0, parameter INITVAL_0E = 320'h0, parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0, parameter INITVAL_11 = 320'h0, parameter INITVAL_12 = 320'h0, parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0, parameter INITVAL_15 = 320'h0, parameter INITVAL_16 = 320'h0, parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0, parameter INITVAL_19 = 320'h0, parameter INITVAL_1A = 320'h0, parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0, parameter INITVAL_1D = 320'h0, parameter INITVAL_1E = 320'h0, parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0, parameter INITVAL_21 = 320'h0, parameter INITVAL_22 = 320'h0, parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0, parameter INITVAL_25 = 320'h0, parameter INITVAL_26 = 320'h0, parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0, parameter INITVAL_29 = 320'h0, parameter INITVAL_2A = 320'h0, parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0, parameter INITVAL_2D = 320'h0, parameter INITVAL_2E = 320'h0, parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0, parameter INITVAL_31 = 320'h0, parameter INITVAL_32 = 320'h0, parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0, parameter INITVAL_35 = 320'h0, parameter INITVAL_36 = 320'h0, parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0, parameter INITVAL_39 = 320'h0, parameter INITVAL_3A = 320'h0, parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0, parameter INITVAL_3D = 320'h0, parameter INITVAL_3E = 320'h0, parameter INITVAL_3F = 320'h0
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
    localparam int WIDTH = DATA_WIDTH_A;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD model: only equal port widths of 9, 18 or 36 are modelled, not %0d and %0d",
                   DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
            $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: RESETMODE must be SYNC or ASYNC");
        if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE"
            || WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
            $fatal(1, "DP16KD model: unknown WRITEMODE");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks are not modelled");
    end

    // pins by port, index 0 for A and 1 for B
    wire [17:0] data_in [2];
    wire [13:0] address [2];
    wire        clock [2];
    wire        clock_enable [2];
    wire        output_enable [2];
    wire        write_enable [2];
    wire        reset_pin [2];
    wire [2:0]  chip_select [2];
    wire [17:0] data_out [2];

    assign data_in[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_in[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    assign clock[0]         = CLKA;
    assign clock[1]         = CLKB;
    assign clock_enable[0]  = CEA;
    assign clock_enable[1]  = CEB;
    assign output_enable[0] = OCEA;
    assign output_enable[1] = OCEB;
    assign write_enable[0]  = WEA;
    assign write_enable[1]  = WEB;
    assign reset_pin[0]     = RSTA;
    assign reset_pin[1]     = RSTB;
    assign chip_select[0]   = {CSA2, CSA1, CSA0};
    assign chip_select[1]   = {CSB2, CSB1, CSB0};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[1];

    // A select string such as "0b101" ends in the characters of CS2, CS1 and
    // CS0, and the low bit of the ASCII code of '0' or '1' is the bit itself.
    localparam bit [2:0] DECODE_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam bit [2:0] DECODE_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire selected [2];

    assign selected[0] = chip_select[0] == DECODE_A;
    assign selected[1] = chip_select[1] == DECODE_B;

    // Storage is 2,048 bytes of 9 bits. An 18-bit word a is bytes 2a and
    // 2a + 1, which is also how INITVAL packs 16 such words into 20-bit
    // slices, and a 36-bit word is four bytes.
    logic [8:0] memory [2048];

    localparam logic [319:0] INITVAL [64] = '{
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
        INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
        INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
        INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
        INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
        INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
        INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
    };

    initial
        for (int row = 0; row < 64; row++)
            for (int slice = 0; slice < 16; slice++) begin
                memory[32 * row + 2 * slice]     = INITVAL[row][20 * slice +: 9];
                memory[32 * row + 2 * slice + 1] = INITVAL[row][20 * slice + 9 +: 9];
            end

    localparam int BYTES = WIDTH / 9;

    function automatic int first_byte(input logic [13:0] pins);
        return WIDTH == 9 ? int'(pins[13:3]) : WIDTH == 18 ? 2 * int'(pins[13:4]) : 4 * int'(pins[13:5]);
    endfunction

    function automatic logic [3:0] byte_enables(input logic [13:0] pins);
        return WIDTH == 9 ? 4'b0001 : WIDTH == 18 ? {2'b00, pins[1:0]} : pins[3:0];
    endfunction

    function automatic logic [35:0] stored_word(input int first);
        logic [35:0] word;
        word = '0;
        for (int b = 0; b < BYTES; b++)
            word[9 * b +: 9] = memory[first + b];
        return word;
    endfunction

    // A read and a write of one word on the same time step, from the two
    // ports, give an unknown word whichever edge is processed first.
    time         write_time [2] = '{default: '1};
    int          write_at [2] = '{default: -1};
    time         read_time [2] = '{default: '1};
    int          read_at [2] = '{default: -1};
    int unsigned read_number [2] = '{default: 0};
    int unsigned spoiled_read [2] = '{default: '1};

    logic [35:0] latch [2] = '{default: '0};
    logic [17:0] output_register [2] = '{default: '0};
    logic [35:0] shown [2];

    for (genvar p = 0; p < 2; p++) begin : port
        localparam bit THROUGH = p == 0 ? WRITEMODE_A == "WRITETHROUGH" : WRITEMODE_B == "WRITETHROUGH";
        localparam bit BEFORE  = p == 0 ? WRITEMODE_A == "READBEFOREWRITE" : WRITEMODE_B == "READBEFOREWRITE";

        // In the 36-bit mode port A only writes and port B reads both halves.
        localparam bit WRITES = WIDTH != 36 || p == 0;
        localparam bit READS  = WIDTH != 36 || p == 1;

        wire [35:0] write_word = WIDTH == 36 ? {data_in[1], data_in[0]} : {18'd0, data_in[p]};
        wire        reset_now   = WIDTH == 36 ? RSTA || RSTB : reset_pin[p];
        wire        reset_async = RESETMODE == "ASYNC" && reset_now;

        always @(posedge clock[p] or posedge reset_async) begin
            if (reset_now) begin
                if (READS) begin
                    latch[p]       <= '0;
                    read_number[p]  = read_number[p] + 1;
                end
            end else if (clock_enable[p] && selected[p]) begin
                int          first;
                logic [3:0]  enables;
                logic [35:0] old_word;
                logic [35:0] new_word;

                first    = first_byte(address[p]);
                enables  = byte_enables(address[p]);
                old_word = stored_word(first);
                new_word = old_word;

                if (WRITES && write_enable[p]) begin
                    for (int b = 0; b < BYTES; b++)
                        if (enables[b] === 1'b1)
                            new_word[9 * b +: 9] = write_word[9 * b +: 9];
                        else if (enables[b] !== 1'b0)
                            new_word[9 * b +: 9] = 'x;
                    for (int b = 0; b < BYTES; b++)
                        memory[first + b] <= new_word[9 * b +: 9];
                    write_time[p] = $time;
                    write_at[p]   = first;
                    if (read_time[1 - p] == $time && read_at[1 - p] == first)
                        spoiled_read[1 - p] = read_number[1 - p];

                    if (THROUGH)
                        latch[p] <= new_word;
                    else if (BEFORE)
                        latch[p] <= old_word;
                end else if (READS) begin
                    if (write_time[1 - p] == $time && write_at[1 - p] == first)
                        latch[p] <= 'x;
                    else
                        latch[p] <= old_word;
                    read_number[p] = read_number[p] + 1;
                    read_time[p]   = $time;
                    read_at[p]     = first;
                end
            end
        end

        assign shown[p] = spoiled_read[p] == read_number[p] ? 'x : latch[p];
    end

    // Output registers. In the 36-bit mode both sit on the read clock, with
    // REGMODE_A and OCEA acting on the low half.
    wire output_clock [2];

    assign output_clock[0] = WIDTH == 36 ? CLKB : CLKA;
    assign output_clock[1] = CLKB;

    for (genvar p = 0; p < 2; p++) begin : output_stage
`ifdef DP16KD_EXTRA_REGISTER
        // Planted fault: the output register is on whatever REGMODE says.
        localparam bit REGISTERED = 1'b1;
`else
        localparam bit REGISTERED = p == 0 ? REGMODE_A == "OUTREG" : REGMODE_B == "OUTREG";
`endif
        localparam int SOURCE     = WIDTH == 36 ? 1 : p;
        localparam int OFFSET     = WIDTH == 36 ? 18 * p : 0;

        wire reset_now   = WIDTH == 36 ? RSTA || RSTB : reset_pin[p];
        wire reset_async = RESETMODE == "ASYNC" && reset_now;

        always @(posedge output_clock[p] or posedge reset_async)
            if (reset_now)
                output_register[p] <= '0;
            else if (output_enable[p])
                output_register[p] <= shown[SOURCE][OFFSET +: 18];

        assign data_out[p] = REGISTERED ? output_register[p] : shown[SOURCE][OFFSET +: 18];
    end
endmodule
