// Local slot number into rx_clk through the settings crossing, at every boundary of the 16-bit count
`timescale 1ps/1fs
module tb_slot_cross #(
    parameter int SRC_PERIOD = 8000,
    parameter int DST_PERIOD = 7999,
    parameter int DST_OFFSET = 1237,
    parameter int SKEW       = 3000,
    parameter int SEED       = 1,
    parameter bit BARE       = 1'b0
);
    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_reset = 1'b1;
    logic dst_reset = 1'b1;

    always #(SRC_PERIOD / 2) src_clk = ~src_clk;

    initial begin
        #(DST_OFFSET);
        forever #(DST_PERIOD / 2) dst_clk = ~dst_clk;
    end

    // The word of ethernet_port's settings crossing, resent continuously
    localparam logic [51:0] OTHER_FIELDS = {4'd2, 48'h0200_0000_0001};

    logic [15:0] slot = 16'hFFF0;
    logic        arrived;
    logic [67:0] arrived_word;

    handshake_cross #(.WIDTH(68)) dut (
        .src_clk, .src_reset, .src_reset_level(src_reset), .src_valid(1'b1), .src_ready(),
        .src_data({slot, OTHER_FIELDS}), .src_dropped(),
        .dst_clk, .dst_reset, .dst_reset_level(dst_reset), .dst_valid(arrived), .dst_ready(1'b1),
        .dst_data(arrived_word)
    );

    // Each bit reaches the destination flops its own routing delay late, up
    // to SKEW, so a flop samples the value that its source bit had that long
    // before the edge. Both the crossing's held word and the bare slot
    // number keep a short history for this.
    int unsigned delay [16];
    time         held_at [$];
    logic [15:0] held_value [$];
    time         slot_at [$];
    logic [15:0] slot_value [$];

    function automatic logic [15:0] seen(input time now, input time at [$], input logic [15:0] value [$]);
        logic [15:0] word;
        for (int b = 0; b < 16; b++) begin
            int k;
            k = at.size() - 1;
            while (k > 0 && at[k] > now - time'(delay[b]))
                k--;
            word[b] = value[k][b];
        end
        return word;
    endfunction

    always @(dut.held) begin
        held_at.push_back($time);
        held_value.push_back(dut.held[67:52]);
        if (held_at.size() > 8) begin
            void'(held_at.pop_front());
            void'(held_value.pop_front());
        end
    end

    // slot boundaries at a random spacing of 12 to 40 tx_clk cycles, so that
    // every boundary meets the handshake at its own phase
    int boundaries = 0;
    int countdown = 20;

    always @(posedge src_clk) begin
        if (!src_reset) begin
            countdown <= countdown - 1;
            if (countdown == 0) begin
                slot <= slot + 1'b1;
                countdown <= $urandom_range(40, 12);
                boundaries <= boundaries + 1;
            end
        end
    end

    always @(slot) begin
        slot_at.push_back($time);
        slot_value.push_back(slot);
        if (slot_at.size() > 64) begin
            void'(slot_at.pop_front());
            void'(slot_value.pop_front());
        end
    end

    // The word that the rx_clk side would hold. The crossing's destination
    // register loads the held word when the request toggle edge arrives, and
    // the bare form is two flops on the slot number itself.
    logic [15:0] observed = '0;
    logic [15:0] bare_meta = '0;
    bit          started = 1'b0;
    bit          bare_loaded = 1'b0;
    int          captures = 0;

    always @(posedge dst_clk) begin
        if (!dst_reset) begin
            if (BARE) begin
                bare_meta <= seen($time, slot_at, slot_value);
                observed  <= bare_meta;
                bare_loaded <= 1'b1;
                started   <= bare_loaded;
            end else if (dut.request_seen != dut.request_last && !dut.src_in_reset_at_dst) begin
                observed <= seen($time, held_at, held_value);
                started  <= 1'b1;
                captures <= captures + 1;
            end
        end
    end

    // Every word held on the rx_clk side must be a value that the slot
    // number had within the last LIMIT, never a mix of two values. The
    // limit is two round trips of the handshake (each three flops and a
    // register on both sides) and the slot register's own cycle.
    localparam time LIMIT = time'(10 * SRC_PERIOD + 10 * DST_PERIOD);

    int  errors = 0;
    int  checked = 0;
    time oldest = 0;

    always @(negedge dst_clk) begin
        if (started) begin
            int  k;
            bit  found;
            time age;
            found = 1'b0;
            age   = 0;
            for (k = slot_at.size() - 1; k >= 0; k--) begin
                if (slot_value[k] == observed) begin
                    found = 1'b1;
                    age   = k == slot_at.size() - 1 ? 0 : $time - slot_at[k + 1];
                    break;
                end
                if (slot_at[k] <= $time - LIMIT)
                    break;
            end
            checked++;
            if (!BARE && arrived_word != {observed, OTHER_FIELDS}) begin
                if (errors < 5)
                    $display("error: at %0.3f ns the crossing's word %017x is not the held word %04x", $realtime / 1000.0,
                             arrived_word, observed);
                errors++;
            end
            if (!found || age > LIMIT) begin
                if (errors < 5)
                    $display("error: at %0.3f ns the rx_clk side holds %04x, the slot number is %04x, %0s", $realtime / 1000.0,
                             observed, slot, found ? $sformatf("left %0d ps ago", age) : "never held it");
                errors++;
            end else if (age > oldest) begin
                oldest = age;
            end
        end
    end

    initial begin
        void'($urandom(SEED));
        for (int b = 0; b < 16; b++)
            delay[b] = $urandom_range(SKEW, 0);
        slot_at.push_back(0);
        slot_value.push_back(slot);
        held_at.push_back(0);
        held_value.push_back('0);
        #(3 * SRC_PERIOD + 500);
        src_reset = 1'b0;
        #(7 * DST_PERIOD);
        dst_reset = 1'b0;

        // every value of the count, the carries at 0x00FF and 0xFFFF included
        wait (boundaries == 65_536 + 32);
        $display("slot_cross %0d/%0d ps, skew %0d ps%0s: %0d boundaries, %0d words taken, %0d checked, oldest word left the source %0d ps before, %0d errors",
                 SRC_PERIOD, DST_PERIOD, SKEW, BARE ? ", bare two-flop sample" : "", boundaries, captures,
                 checked, oldest, errors);
        if (errors == 0 && checked > 0 && (BARE || captures > 0))
            $display("RESULT pass");
        else
            $display("RESULT fail");
        $finish;
    end
endmodule
