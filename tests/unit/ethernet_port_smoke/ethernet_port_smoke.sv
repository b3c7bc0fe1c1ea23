// Smoke test of ethernet_port: replays the receive stream of make_case.py on
// RGMII, models the lanes' candidate stores and decision records, and logs
// what the port does for check.py
`timescale 1ns / 1ps

module ethernet_port_smoke;
    import mimo_pkg::*;

    localparam int STREAM_MAX    = 1 << 18;
    localparam int DECISIONS_MAX = 2048;

    logic rx_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic dp_clk = 1'b0;

    // tx_clk runs 200 ppm slow against rx_clk, and stops low on request so
    // that register frames back up into the receive ring
    bit tx_stopped = 1'b0;

    always #4.0 rx_clk = ~rx_clk;
    always #4.0008 if (!tx_stopped || tx_clk) tx_clk = ~tx_clk;
    always #5.3333 dp_clk = ~dp_clk;

    logic rx_reset_request = 1'b1;
    logic tx_reset_request = 1'b1;
    logic rx_reset;
    logic tx_reset;

    reset_sync rx_reset_sync (.clk(rx_clk), .async_reset(rx_reset_request), .reset(rx_reset));
    reset_sync tx_reset_sync (.clk(tx_clk), .async_reset(tx_reset_request), .reset(tx_reset));

    logic [3:0]  rgmii_rxd = '0;
    logic        rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_txd;
    logic        rgmii_tx_ctl;
    logic        rgmii_txc;

    logic        cand_wr_valid;
    logic        cand_wr_buffer;
    logic        cand_wr_carrier;
    logic [5:0]  cand_wr_index;
    logic        cand_wr_info;
    logic [3:0]  cand_wr_subband;
    logic [2:0]  cand_wr_coef;
    logic [47:0] cand_wr_data;
    logic        cand_clear_valid;
    logic        cand_clear_buffer;
    logic        slot_close_valid;
    logic        slot_close_buffer;
    logic [15:0] slot_close_target;
    logic        buffer_free_valid = 1'b0;
    logic        buffer_free_id = 1'b0;

    logic [31:0] codebook_rd_data;
    logic [15:0] shadow_floor;
    logic [3:0]  shadow_cutoff;
    logic [31:0] shadow_noise0;
    logic [31:0] shadow_noise1;
    logic        codebook_commit;

    logic        decision_valid = 1'b0;
    logic        decision_ready;
    logic [32:0] decision_data = '0;

    logic [15:0] current_slot = 16'd100;
    int          soft_resets = 0;
    int          first_slot;
    int          expected_resets;
    logic [3:0]  soft_reset;
    logic        force_fallback;
    logic        table_settled;
    logic [1:0][31:0] table_word;

    ethernet_port dut (
        .rx_clk, .rx_reset, .tx_clk, .tx_reset, .tx_reset_level(tx_reset), .dp_clk,
        .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .slot_close_valid, .slot_close_ready(1'b1), .slot_close_buffer, .slot_close_target,
        .buffer_free_valid, .buffer_free_id, .slot_close_dropped(1'b0), .lanes_reset(1'b0),
        .codebook_rd_en(1'b0), .codebook_rd_addr(11'd0), .codebook_rd_data,
        .shadow_floor, .shadow_cutoff, .shadow_noise0, .shadow_noise1,
        .codebook_commit, .codebook_copy_done(1'b0),
        .decision_valid, .decision_ready, .decision_data, .lanes_in_reset(1'b0), .slots_lost(2'd0),
        .current_slot, .time_seconds(48'd1234), .time_slot(10'd5),
        .core_lock(1'b1), .link0_lock(1'b1), .link1_lock(1'b1), .tim_clk_present(1'b1),
        .reference_good(1'b1), .fallback_active(1'b0),
        .slot_frame_sent(1'b0), .reference_fault(1'b0), .pps_accepted(1'b0),
        .recovery(1'b0), .fallback_drop(1'b0),
        .link0_status_word(32'h0), .link1_status_word(32'h0), .device_fault(2'b00), .status_lost(2'b00),
        .soft_reset, .flash_reset_pulse(), .force_fallback,
        .copy_running(1'b0), .table_settled, .table_word,
        .per_valid(), .per_write(), .per_address(), .per_write_data(),
        .per_read_data(32'h0), .per_status(2'd2)
    );

    logic [15:0] stream [STREAM_MAX];
    logic [31:0] decisions [DECISIONS_MAX];
    int          stream_length;
    int          decision_count;
    int          log;
    string       cases;
    string       log_name;
    logic [1:0]  held = '0;
    int          errors = 0;
    bit          stream_done = 1'b0;

    // lane stores, which the port must not touch while the lanes hold them
    always @(posedge rx_clk) begin
        if ((cand_wr_valid && held[cand_wr_buffer]) || (cand_clear_valid && held[cand_clear_buffer])) begin
            $display("error: write or clear of buffer %0d, which the lanes hold",
                     cand_wr_valid ? cand_wr_buffer : cand_clear_buffer);
            errors++;
        end
        if (cand_wr_valid)
            $fdisplay(log, "W %0d %0d %0d %0d %0d %0d %012x", cand_wr_buffer, cand_wr_carrier,
                      cand_wr_index, cand_wr_info, cand_wr_subband, cand_wr_coef, cand_wr_data);
        if (cand_clear_valid)
            $fdisplay(log, "C %0d", cand_clear_buffer);
        if (slot_close_valid) begin
            $fdisplay(log, "S %0d %0d", slot_close_buffer, slot_close_target);
            held[slot_close_buffer] <= 1'b1;
        end
    end

    bit free_busy = 1'b0;

    task automatic announce_free(input logic [1:0] buffers);
        while (free_busy)
            @(posedge rx_clk);
        free_busy = 1'b1;
        for (int b = 0; b < 2; b++) begin
            if (buffers[b]) begin
                @(posedge rx_clk);
                buffer_free_valid <= 1'b1;
                buffer_free_id    <= 1'(b);
                held[b]           <= 1'b0;
                @(posedge rx_clk);
                buffer_free_valid <= 1'b0;
                repeat (4) @(posedge rx_clk);
            end
        end
        free_busy = 1'b0;
    endtask

    task automatic release_buffers();
        announce_free(held);
    endtask

    // after each receive reset the lanes announce every buffer they do not hold
    always @(negedge rx_reset) begin
        repeat (8) @(posedge rx_clk);
        announce_free(~held);
    end

    // CONTROL bit 0 resets the receive side for a microsecond
    always @(posedge tx_clk) begin
        if (soft_reset[0]) begin
            soft_resets++;
            rx_reset_request <= 1'b1;
            #1000;
            rx_reset_request <= 1'b0;
        end
    end

    // RGMII receive: low nibble and RX_DV 2 ns before the rising edge, high
    // nibble and RX_DV xor RX_ER 2 ns before the falling edge
    task automatic drive_stream();
        for (int n = 0; n < stream_length; n++) begin
            logic [15:0] entry;
            entry = stream[n];
            if (entry[15:12] == 4'd1)
                release_buffers();
            if (entry[15:12] == 4'd2)
                current_slot = 16'd111;
            if (entry[15:12] == 4'd3)
                tx_reset_request = 1'b1;
            if (entry[15:12] == 4'd4)
                tx_reset_request = 1'b0;
            if (entry[15:12] == 4'd5)
                tx_stopped = 1'b1;
            if (entry[15:12] == 4'd6)
                tx_stopped = 1'b0;
            @(negedge rx_clk);
            #2;
            rgmii_rxd    = entry[3:0];
            rgmii_rx_ctl = entry[8];
            @(posedge rx_clk);
            #2;
            rgmii_rxd    = entry[7:4];
            rgmii_rx_ctl = entry[8] ^ entry[9];
        end
        stream_done = 1'b1;
    endtask

    // decision records with stalls
    task automatic feed_decisions();
        for (int n = 0; n < decision_count; n++) begin
            @(posedge tx_clk);
            if ($urandom_range(3) == 0) begin
                decision_valid <= 1'b0;
                repeat ($urandom_range(4)) @(posedge tx_clk);
            end
            decision_valid <= 1'b1;
            decision_data  <= {n % 17 == 0, decisions[n]};
            @(posedge tx_clk);
            while (!decision_ready)
                @(posedge tx_clk);
            decision_valid <= 1'b0;
        end
    endtask

    // RGMII transmit capture
    logic [7:0] tx_low;
    logic       tx_enable;
    byte        tx_frame [$];
    int         idle_cycles = 100;
    int         frames_seen = 0;

    always @(posedge tx_clk) begin
        #2;
        tx_low    = {4'd0, rgmii_txd};
        tx_enable = rgmii_tx_ctl;
    end

    always @(negedge tx_clk) begin
        #2;
        if (tx_enable) begin
            if (tx_frame.size() == 0 && idle_cycles < 12) begin
                $display("error: inter-frame gap of %0d bytes", idle_cycles);
                errors++;
            end
            tx_frame.push_back(byte'({rgmii_txd, tx_low[3:0]}));
            idle_cycles = 0;
        end else begin
            if (tx_frame.size() != 0) begin
                string text;
                text = "";
                for (int i = 0; i < tx_frame.size(); i++)
                    text = {text, $sformatf("%02x", tx_frame[i])};
                $fdisplay(log, "T %s", text);
                frames_seen++;
                tx_frame.delete();
            end
            idle_cycles++;
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/ethernet_smoke";
        if (!$value$plusargs("log=%s", log_name))
            log_name = "ethernet_smoke.log";
        if ($value$plusargs("slot=%d", first_slot))
            current_slot = 16'(first_slot);
        if (!$value$plusargs("soft_resets=%d", expected_resets))
            expected_resets = 1;
        for (int i = 0; i < STREAM_MAX; i++)
            stream[i] = 16'hFFFF;
        for (int i = 0; i < DECISIONS_MAX; i++)
            decisions[i] = 32'hFFFF_FFFF;
        $readmemh({cases, "/rx_stream.hex"}, stream);
        $readmemh({cases, "/decisions.hex"}, decisions);
        stream_length = 0;
        while (stream_length < STREAM_MAX && stream[stream_length] != 16'hFFFF)
            stream_length++;
        decision_count = 0;
        while (decision_count < DECISIONS_MAX && decisions[decision_count] != 32'hFFFF_FFFF)
            decision_count++;
        log = $fopen(log_name, "w");
        if (stream_length == 0 || decision_count == 0 || log == 0) begin
            $display("error: case files or log missing");
            $fatal(1);
        end

        #100;
        rx_reset_request = 1'b0;
        #37;
        tx_reset_request = 1'b0;
        #1000;

        drive_stream();
        #20000;
        feed_decisions();
        #60000;

        if (soft_resets != expected_resets) begin
            $display("error: %0d receive soft resets, expected %0d", soft_resets, expected_resets);
            errors++;
        end
        $fdisplay(log, "E %0d", errors);
        $fclose(log);
        $display("ethernet_port_smoke: %0d frames sent by the port, %0d errors", frames_seen, errors);
        $finish;
    end
endmodule
