// Random writes and reads of ebr_sdp on two unrelated clocks against a behavioural memory
`timescale 1ps/1fs
module tb_ebr_sdp #(
    parameter int WIDTH        = 32,
    parameter int DEPTH        = 1536,
    parameter int WRITE_PERIOD = 7000,
    parameter int READ_PERIOD  = 5988,
    parameter int READ_OFFSET  = 1237,
    parameter int READS        = 20000
);
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int BLOCKS       = (DEPTH + 511) / 512;
    localparam int LATENCY      = BLOCKS > 1 ? 3 : 2;

    // Both periods are multiples of 4 ps and the offset is odd, so a write
    // edge and a read edge never fall on the same time step.
    initial begin
        if (WRITE_PERIOD % 4 != 0 || READ_PERIOD % 4 != 0 || READ_OFFSET % 2 != 1)
            $fatal(1, "clock periods must be multiples of 4 ps and the read offset odd");
    end

    logic wr_clk = 1'b0;
    logic rd_clk = 1'b0;

    always #(WRITE_PERIOD / 2) wr_clk = ~wr_clk;

    initial begin
        #(READ_OFFSET);
        forever #(READ_PERIOD / 2) rd_clk = ~rd_clk;
    end

    logic                    wr_en = 1'b0;
    logic [ADDRESS_BITS-1:0] wr_addr = '0;
    logic [WIDTH-1:0]        wr_data = '0;
    logic                    rd_en = 1'b0;
    logic [ADDRESS_BITS-1:0] rd_addr = '0;
    logic [WIDTH-1:0]        rd_data;

    ebr_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

    bit bad;

    initial
        bad = $test$plusargs("bad");

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        for (int i = 0; i < WIDTH; i += 32)
            word = (word << 32) | WIDTH'($urandom);
        return word;
    endfunction

    // Half of the writes stay in a window of 16 words and half of the reads
    // go to the address written last, so many reads follow their write by
    // less than a cycle.
    function automatic logic [ADDRESS_BITS-1:0] random_address(input logic [ADDRESS_BITS-1:0] near);
        if ($urandom_range(1, 0) == 1)
            return ADDRESS_BITS'(((32'(near) & ~32'hF) + $urandom_range(15, 0)) % DEPTH);
        return ADDRESS_BITS'($urandom_range(DEPTH - 1, 0));
    endfunction

    // stimulus
    always @(posedge wr_clk) begin
        wr_en   <= $urandom_range(9, 0) < 6;
        wr_addr <= random_address(wr_addr);
        wr_data <= random_word();
    end

    always @(posedge rd_clk) begin
        rd_en   <= $urandom_range(9, 0) < 7;
        rd_addr <= $urandom_range(1, 0) == 1 ? wr_addr : ADDRESS_BITS'($urandom_range(DEPTH - 1, 0));
    end

    // behavioural memory and read pipeline
    logic [WIDTH-1:0] reference [DEPTH];
    logic [WIDTH-1:0] stage [LATENCY];

    initial begin
        for (int i = 0; i < DEPTH; i++)
            reference[i] = '0;
        for (int i = 0; i < LATENCY; i++)
            stage[i] = '0;
    end

    always @(posedge wr_clk)
        if (wr_en)
            reference[wr_addr] <= wr_data;

    int reads = 0;
    int compared = 0;
    int mismatches = 0;
    int settled = 0;

    always @(posedge rd_clk) begin
        if (settled >= LATENCY) begin
            compared <= compared + 1;
            if (rd_data !== stage[LATENCY-1]) begin
                mismatches <= mismatches + 1;
                if (mismatches < 5)
                    $display("mismatch at %0t ps: read %h, expected %h", $time, rd_data, stage[LATENCY-1]);
            end
        end

        if (rd_en) begin
            stage[0] <= reference[rd_addr] ^ WIDTH'(bad && reads == READS / 2);
            reads    <= reads + 1;
        end
        for (int i = 1; i < LATENCY; i++)
            stage[i] <= stage[i-1];

        if (rd_en || settled > 0)
            settled <= settled + 1;

        if (reads == READS) begin
            $display("ebr_sdp %0d x %0d: %0d reads, %0d words compared, %0d mismatches",
                     DEPTH, WIDTH, reads, compared, mismatches);
            if (mismatches == 0 && compared >= READS)
                $display("RESULT pass");
            else
                $display("RESULT fail");
            $finish;
        end
    end
endmodule
