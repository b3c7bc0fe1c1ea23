// Smoke test of one framer: reset, a slot frame, a fallback frame, and a
// slot frame aborted in its payload. The words are written to a file for
// check_frames.py.
`timescale 1ns / 1ps
module tb_link_framer;
    logic dp_clk = 1'b0, sclk = 1'b0;
    logic dp_reset = 1'b1, sclk_reset = 1'b1;

    always #5.333 dp_clk = ~dp_clk;
    always #4.0   sclk = ~sclk;

    logic        weight_wr_en = 1'b0, weight_wr_link = 1'b0, weight_wr_buffer = 1'b0;
    logic [11:0] weight_wr_addr = '0;
    logic [31:0] weight_wr_data = '0;
    logic        command_valid = 1'b0, command_ready, command_buffer = 1'b0;
    logic [1:0]  command_kind = '0;
    logic [15:0] command_target = '0, command_flags = '0;
    logic [15:0][31:0] fallback_weights;
    logic [1:0]  buffer_done;
    logic [15:0] link_word;

    link_framer #(.LINK(1'b0)) dut (.*);

    function automatic logic [31:0] weight(input int buffer, input int address);
        return {16'((buffer * 20480 + address * 7) & 16'h7fff), 16'((address * 13 + 3 * buffer) & 16'h7fff)};
    endfunction

    for (genvar q = 0; q < 16; q++) begin : gen_weights
        assign fallback_weights[q] = {16'(16'h1000 + q), 16'(16'h7000 - q)};
    end

    // capture
    int words;
    int file;
    initial begin
        file = $fopen("words.txt", "w");
        words = 0;
    end
    always @(posedge sclk) begin
        if (!sclk_reset) begin
            $fdisplay(file, "%04x", link_word);
            words <= words + 1;
        end
    end

    task automatic fill(input int buffer, input logic link);
        for (int a = 0; a < 3584; a++) begin
            @(negedge dp_clk);
            weight_wr_en     = 1'b1;
            weight_wr_link   = link;
            weight_wr_buffer = 1'(buffer);
            weight_wr_addr   = 12'(a);
            weight_wr_data   = link ? 32'h7fff7fff : weight(buffer, a);
        end
        @(negedge dp_clk);
        weight_wr_en = 1'b0;
    endtask

    task automatic command(input logic [1:0] kind, input logic [15:0] target,
                           input logic buffer, input logic [15:0] flags);
        @(negedge sclk);
        command_valid  = 1'b1;
        command_kind   = kind;
        command_target = target;
        command_buffer = buffer;
        command_flags  = flags;
        @(negedge sclk);
        command_valid = 1'b0;
    endtask

    task automatic wait_done(input int buffer);
        while (!buffer_done[buffer])
            @(negedge sclk);
    endtask

    initial begin
        repeat (4) @(negedge dp_clk);
        dp_reset = 1'b0;
        fill(0, 1'b0);
        fill(0, 1'b1);
        fill(1, 1'b0);
        @(negedge sclk);
        sclk_reset = 1'b0;
        repeat (20) @(posedge sclk);

        command(2'd0, 16'h1234, 1'b0, 16'h0000);
        wait_done(0);
        repeat (30) @(posedge sclk);
        command(2'd1, 16'h1235, 1'b0, 16'h0005);
        repeat (100) @(posedge sclk);
        command(2'd0, 16'h1236, 1'b1, 16'h0000);
        repeat (300) @(posedge sclk);
        $display("abort command at word %0d", words);
        command(2'd2, 16'h1237, 1'b0, 16'h0007);
        wait_done(1);
        repeat (200) @(posedge sclk);
        $fclose(file);
        $display("captured %0d words", words);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: time-out");
        $fatal(1);
    end
endmodule
