// candidate_store against a model of its write port, flags and memories, with rx resets in mid-traffic
`timescale 1ps/1fs
module tb_candidate_store #(
    parameter int RX_PERIOD = 8000,
    parameter int DP_PERIOD = 10668,
    parameter int PHASES    = 16,
    parameter int CYCLES    = 1500
);
    logic rx_clk = 1'b0;
    logic dp_clk = 1'b0;
    logic rx_reset = 1'b1;

    always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

    initial begin
        #(DP_PERIOD / 3);
        forever #(DP_PERIOD / 2) dp_clk = ~dp_clk;
    end

    logic             cand_wr_valid = 1'b0;
    logic             cand_wr_buffer = 1'b0;
    logic [5:0]       cand_wr_index = '0;
    logic             cand_wr_info = 1'b0;
    logic [2:0]       cand_wr_subband = '0;
    logic [2:0]       cand_wr_coef = '0;
    logic [47:0]      cand_wr_data = '0;
    logic             cand_clear_valid = 1'b0;
    logic             cand_clear_buffer = 1'b0;
    logic             rd_en = 1'b0;
    logic             rd_buffer = 1'b0;
    logic [10:0]      rd_addr = '0;
    logic [63:0]      rd_data;
    logic [1:0][47:0] valid;

    candidate_store dut (.*);

    // model
    // A write that the port takes at an rx_clk edge reaches the memory and
    // its flag two edges later. The port takes writes while
    // rx_reset was low at the previous edge as well, and a write still on
    // its way when rx_reset is asserted is dropped.
    typedef struct packed {
        logic        write;
        logic        info;
        logic        buffer;
        logic [5:0]  index;
        logic [2:0]  subband;
        logic [2:0]  coef;
        logic [47:0] data;
        logic        clear;
        logic        clear_buffer;
    } request_t;

    request_t         taken;
    request_t         strobe;
    logic [1:0][47:0] flags = '0;
    logic [31:0]      memory [2][3072];
    bit               known [2][3072];
    logic             reset_last = 1'b1;
    bit               planted;
    bit               flag_planted = 0;

    int errors = 0;
    int flag_checks = 0;
    int word_checks = 0;
    int writes_taken = 0;
    int flags_set = 0;
    int clears = 0;
    int resets = 0;
    int first_cycle_dropped = 0;
    int second_cycle_taken = 0;

    initial begin
        taken  = '0;
        strobe = '0;
        planted = $test$plusargs("bad");
        for (int parity = 0; parity < 2; parity++)
            for (int address = 0; address < 3072; address++)
                known[parity][address] = 0;
    end

    function automatic logic [11:0] row_of(input request_t request);
        if (request.info)
            return {request.index, 3'd7, 2'd0, request.buffer};
        return {request.index, request.subband, request.coef[2:1], request.buffer};
    endfunction

    always @(posedge rx_reset) begin
        taken  = '0;
        strobe = '0;
    end

    always @(posedge rx_clk) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (strobe.clear && strobe.clear_buffer == 1'(buffer))
                flags[buffer] = '0;
            else if (strobe.write && strobe.info && strobe.buffer == 1'(buffer)) begin
                flags[buffer][strobe.index] = 1'b1;
                flags_set++;
            end
        end
        if (planted && !flag_planted && flags_set == 500) begin
            flags[0][0] = ~flags[0][0];
            flag_planted = 1;
        end

        if (strobe.write) begin
            for (int parity = 0; parity < 2; parity++) begin
                if (strobe.info) begin
                    memory[parity][row_of(strobe)] = parity == 0 ? strobe.data[31:0] : {16'd0, strobe.data[47:32]};
                    known[parity][row_of(strobe)]  = 1;
                end else if (strobe.coef[0] == 1'(parity)) begin
                    memory[parity][row_of(strobe)] = strobe.data[31:0];
                    known[parity][row_of(strobe)]  = 1;
                end
            end
        end

        strobe = taken;
        taken  = '0;
        if (!rx_reset && !reset_last) begin
            taken.write        = cand_wr_valid;
            taken.info         = cand_wr_info;
            taken.buffer       = cand_wr_buffer;
            taken.index        = cand_wr_index;
            taken.subband      = cand_wr_subband;
            taken.coef         = cand_wr_coef;
            taken.data         = cand_wr_data;
            taken.clear        = cand_clear_valid;
            taken.clear_buffer = cand_clear_buffer;
            if (cand_wr_valid)
                writes_taken++;
            if (cand_clear_valid)
                clears++;
        end
        reset_last = rx_reset;
    end

    // flags, every rx_clk cycle
    always @(negedge rx_clk) begin
        if (!$isunknown(valid) && valid == flags) begin
            flag_checks++;
        end else begin
            if (errors < 10)
                $display("error: flags %h_%h, model %h_%h at %0t", valid[1], valid[0], flags[1], flags[0], $time);
            errors++;
        end
    end

    // stimulus
    task automatic rx_cycle();
        @(negedge rx_clk);
        cand_wr_valid    = 1'b0;
        cand_clear_valid = 1'b0;
    endtask

    task automatic random_write(input bit info);
        cand_wr_valid   = 1'b1;
        cand_wr_info    = info;
        cand_wr_buffer  = 1'($urandom_range(1));
        cand_wr_index   = 6'($urandom_range(47));
        cand_wr_subband = 3'($urandom_range(6));
        cand_wr_coef    = 3'($urandom_range(7));
        cand_wr_data    = {$urandom, $urandom};
    endtask

    task automatic traffic(input int cycles);
        int choice;
        repeat (cycles) begin
            rx_cycle();
            choice = int'($urandom_range(99));
            if (choice < 20)
                random_write(1'b1);
            else if (choice < 75)
                random_write(1'b0);
            if ($urandom_range(99) < 3) begin
                cand_clear_valid  = 1'b1;
                cand_clear_buffer = 1'($urandom_range(1));
            end
        end
    endtask

    // rx reset, asserted anywhere in a cycle and released after an edge as
    // by reset_sync, with writes offered in the first and second cycle after
    task automatic rx_reset_pulse(input bit with_traffic);
        logic [1:0][47:0] held_flags;
        @(posedge rx_clk);
        #($urandom_range(RX_PERIOD - 200) + 100);
        rx_reset = 1'b1;
        resets++;
        held_flags = flags;
        repeat ($urandom_range(5, 1)) begin
            if (with_traffic)
                traffic(1);
            else
                rx_cycle();
        end
        @(posedge rx_clk);
        #100;
        rx_reset = 1'b0;
        if (flags != held_flags) begin
            $display("error: model flags changed during an rx reset at %0t", $time);
            errors++;
        end

        // first cycle after the release: not taken. The info word goes to a
        // candidate whose flag is clear, so a store that took it would differ
        // from the model at once.
        @(negedge rx_clk);
        cand_clear_valid = 1'b0;
        random_write(1'b1);
        for (int index = 0; index < 48; index++)
            if (!flags[cand_wr_buffer][index])
                cand_wr_index = 6'(index);
        @(posedge rx_clk);
        #1;
        if (taken.write)
            $fatal(1, "model took a write in the first cycle after an rx reset");
        first_cycle_dropped++;

        // second cycle: taken
        @(negedge rx_clk);
        random_write(1'b1);
        @(posedge rx_clk);
        #1;
        if (!taken.write)
            $fatal(1, "model dropped a write in the second cycle after an rx reset");
        second_cycle_taken++;
    endtask

    // read back every known word on dp_clk
    // The reads keep the store's ownership distance from the writes on
    // either side, as the lanes do.
    task automatic read_back();
        logic [11:0] address;
        repeat (10) rx_cycle();
        for (int row = 0; row < 3072 + 3; row++) begin
            @(negedge dp_clk);
            if (row >= 3) begin
                address = 12'(row - 3);
                for (int parity = 0; parity < 2; parity++) begin
                    if (known[parity][address]) begin
                        if (rd_data[32 * parity +: 32] !== memory[parity][address]) begin
                            if (errors < 10)
                                $display("error: word %0d of row %h read %h, model %h", parity, address,
                                         rd_data[32 * parity +: 32], memory[parity][address]);
                            errors++;
                        end else begin
                            word_checks++;
                        end
                    end
                end
            end
            rd_en     = row < 3072;
            rd_addr   = 11'(row >> 1);
            rd_buffer = row[0];
        end
        rd_en = 1'b0;
        repeat (6) @(negedge dp_clk);
    endtask

    initial begin
        repeat (3) @(posedge rx_clk);
        #100;
        rx_reset = 1'b0;

        // +collide reads a buffer while it is being written, which the
        // store's ownership check must stop
        if ($test$plusargs("collide"))
            fork
                traffic(CYCLES);
                read_back();
            join

        for (int phase = 0; phase < PHASES; phase++) begin
            traffic(CYCLES / 3);
            rx_reset_pulse(phase % 2 == 1);
            traffic(CYCLES / 3);
            if (phase % 4 == 3)
                rx_reset_pulse(1'b1);
            traffic(CYCLES / 3);
            read_back();
        end
        repeat (4) rx_cycle();

        $display("candidate_store: %0d writes taken, %0d flags set, %0d clears, %0d rx resets", writes_taken,
                 flags_set, clears, resets);
        $display("candidate_store: %0d flag checks, %0d memory words read back, %0d first-cycle writes dropped, %0d second-cycle writes taken",
                 flag_checks, word_checks, first_cycle_dropped, second_cycle_taken);
        if (first_cycle_dropped != resets || second_cycle_taken != resets || word_checks == 0 || flags_set == 0)
            errors++;
        $display("candidate_store: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end
endmodule
