// Simple dual-port RAM built from DP16KD blocks in their 512 x 36 pseudo
// dual-port mode, with the block's own output register on. One write port and
// one read port run on their own clocks. Each block of 512 words holds one
// slice of the depth, every block reads the same address, and a registered
// multiplexer picks the slice when there is more than one. Read data arrives
// two read clock edges after the address, or three with the multiplexer.
module ebr_sdp #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512
) (
    input  logic                     wr_clk,
    input  logic                     wr_en,
    input  logic [$clog2(DEPTH)-1:0] wr_addr,
    input  logic [WIDTH-1:0]         wr_data,

    input  logic                     rd_clk,
    input  logic                     rd_en,
    input  logic [$clog2(DEPTH)-1:0] rd_addr,
    output logic [WIDTH-1:0]         rd_data
);
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int BLOCK_BITS   = 9;
    localparam int BLOCKS       = (DEPTH + 511) / 512;
    localparam int SELECT_BITS  = BLOCKS > 1 ? $clog2(BLOCKS) : 1;

    if (WIDTH > 36) begin : gen_width_check
        $error("ebr_sdp: WIDTH %0d is wider than one 36-bit block", WIDTH);
    end

    // address fields
    logic [BLOCK_BITS-1:0]  wr_offset, rd_offset;
    logic [SELECT_BITS-1:0] wr_block;
    logic [35:0]            write_word;

    if (BLOCKS > 1) begin : gen_split
        assign wr_offset = wr_addr[BLOCK_BITS-1:0];
        assign rd_offset = rd_addr[BLOCK_BITS-1:0];
        assign wr_block  = SELECT_BITS'(wr_addr[ADDRESS_BITS-1:BLOCK_BITS]);
    end else begin : gen_single
        assign wr_offset = BLOCK_BITS'(wr_addr);
        assign rd_offset = BLOCK_BITS'(rd_addr);
        assign wr_block  = '0;
    end

    assign write_word = 36'(wr_data);

    // blocks
    /* verilator lint_off UNUSEDSIGNAL */
    // The top bits of a block's word are unused when WIDTH is below 36
    logic [BLOCKS-1:0][35:0] block_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:0]        block_data [BLOCKS];

    for (genvar b = 0; b < BLOCKS; b++) begin : gen_block
        logic write_block;

        assign write_block   = wr_en && wr_block == SELECT_BITS'(b);
        assign block_data[b] = block_word[b][WIDTH-1:0];

        // Both halves of the read word pass through their own port's output
        // register in this mode, so REGMODE and OCE are set on A and B alike.
        // The pins otherwise follow Yosys's own mapping of a 36-bit memory.
        DP16KD #(
            .DATA_WIDTH_A(36),
            .DATA_WIDTH_B(36),
            .REGMODE_A("OUTREG"),
            .REGMODE_B("OUTREG"),
            .RESETMODE("ASYNC"),
            .ASYNC_RESET_RELEASE("ASYNC"),
            .CSDECODE_A("0b000"),
            .CSDECODE_B("0b000"),
            .WRITEMODE_A("NORMAL"),
            .WRITEMODE_B("NORMAL"),
            .GSR("DISABLED")
        ) block (
            // write port, byte enables on ADA0 to ADA3
            .CLKA(wr_clk), .CEA(write_block), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
            .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
            .ADA0(write_block), .ADA1(write_block), .ADA2(write_block), .ADA3(write_block),
            .ADA4(1'b0),
            .ADA5(wr_offset[0]), .ADA6(wr_offset[1]), .ADA7(wr_offset[2]), .ADA8(wr_offset[3]),
            .ADA9(wr_offset[4]), .ADA10(wr_offset[5]), .ADA11(wr_offset[6]), .ADA12(wr_offset[7]),
            .ADA13(wr_offset[8]),
            .DIA0(write_word[0]), .DIA1(write_word[1]), .DIA2(write_word[2]),
            .DIA3(write_word[3]), .DIA4(write_word[4]), .DIA5(write_word[5]),
            .DIA6(write_word[6]), .DIA7(write_word[7]), .DIA8(write_word[8]),
            .DIA9(write_word[9]), .DIA10(write_word[10]), .DIA11(write_word[11]),
            .DIA12(write_word[12]), .DIA13(write_word[13]), .DIA14(write_word[14]),
            .DIA15(write_word[15]), .DIA16(write_word[16]), .DIA17(write_word[17]),
            .DIB0(write_word[18]), .DIB1(write_word[19]), .DIB2(write_word[20]),
            .DIB3(write_word[21]), .DIB4(write_word[22]), .DIB5(write_word[23]),
            .DIB6(write_word[24]), .DIB7(write_word[25]), .DIB8(write_word[26]),
            .DIB9(write_word[27]), .DIB10(write_word[28]), .DIB11(write_word[29]),
            .DIB12(write_word[30]), .DIB13(write_word[31]), .DIB14(write_word[32]),
            .DIB15(write_word[33]), .DIB16(write_word[34]), .DIB17(write_word[35]),

            // read port
            .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
            .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
            .ADB5(rd_offset[0]), .ADB6(rd_offset[1]), .ADB7(rd_offset[2]), .ADB8(rd_offset[3]),
            .ADB9(rd_offset[4]), .ADB10(rd_offset[5]), .ADB11(rd_offset[6]), .ADB12(rd_offset[7]),
            .ADB13(rd_offset[8]),
            .DOA0(block_word[b][0]), .DOA1(block_word[b][1]), .DOA2(block_word[b][2]),
            .DOA3(block_word[b][3]), .DOA4(block_word[b][4]), .DOA5(block_word[b][5]),
            .DOA6(block_word[b][6]), .DOA7(block_word[b][7]), .DOA8(block_word[b][8]),
            .DOA9(block_word[b][9]), .DOA10(block_word[b][10]), .DOA11(block_word[b][11]),
            .DOA12(block_word[b][12]), .DOA13(block_word[b][13]), .DOA14(block_word[b][14]),
            .DOA15(block_word[b][15]), .DOA16(block_word[b][16]), .DOA17(block_word[b][17]),
            .DOB0(block_word[b][18]), .DOB1(block_word[b][19]), .DOB2(block_word[b][20]),
            .DOB3(block_word[b][21]), .DOB4(block_word[b][22]), .DOB5(block_word[b][23]),
            .DOB6(block_word[b][24]), .DOB7(block_word[b][25]), .DOB8(block_word[b][26]),
            .DOB9(block_word[b][27]), .DOB10(block_word[b][28]), .DOB11(block_word[b][29]),
            .DOB12(block_word[b][30]), .DOB13(block_word[b][31]), .DOB14(block_word[b][32]),
            .DOB15(block_word[b][33]), .DOB16(block_word[b][34]), .DOB17(block_word[b][35])
        );
    end

    // output select
    if (BLOCKS > 1) begin : gen_select
        logic [SELECT_BITS-1:0] select_read, select_output;

        // The select follows the block's read latch, which holds while rd_en
        // is low, and then its output register, which never holds.
        always_ff @(posedge rd_clk) begin
            if (rd_en)
                select_read <= SELECT_BITS'(rd_addr[ADDRESS_BITS-1:BLOCK_BITS]);
            select_output <= select_read;
            rd_data       <= block_data[select_output];
        end
    end else begin : gen_direct
        assign rd_data = block_data[0];
    end
endmodule
