// Piece bench: PHY model against the IDDRX1F and ODDRX1F models
`timescale 1ps/1fs
module tb_phy;
    import tb_pkg::*;

    string folder;

    logic       rgmii_rxc, rgmii_rx_ctl;
    logic [3:0] rgmii_rxd;
    logic       rgmii_txc, rgmii_tx_ctl;
    logic [3:0] rgmii_txd;
    logic       gate = 1'b0;
    logic       tx_clk;

    phy_model #(.RXC_PPM(-83.0), .RXC_WANDER_PPM(10.0), .LINK_UP_PS(1_000_000.0)) phy (
        .phy_reset_n(1'b1),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .start_gate(gate));

    clock_source #(.NOMINAL_PS(8000.0), .OFFSET_PPM(47.0), .WANDER_PPM(5.0)) transmit_clock (
        .enable(1'b1), .clock(tx_clk));

    // receive capture as the image does it
    logic [4:0] rise, fall;
    logic [4:0] pins;
    assign pins = {rgmii_rx_ctl, rgmii_rxd};
    for (genvar i = 0; i < 5; i++) begin : gen_capture
        IDDRX1F capture (.D(pins[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end

    byte unsigned received[$];
    byte unsigned received_frames[$][$];
    bit           receiving = 1'b0;
    realtime      first_valid_edge[$];

    always @(posedge rgmii_rxc) begin
        if (rise[4]) begin
            if (!receiving) first_valid_edge.push_back($realtime);
            received.push_back({fall[3:0], rise[3:0]});
            receiving = 1'b1;
            if (rise[4] ^ fall[4]) check(1'b0, "receive error flag set");
        end else if (receiving) begin
            received_frames.push_back(received);
            received.delete();
            receiving = 1'b0;
        end
    end

    // transmit drive as the image does it
    logic [7:0] tx_data = '0;
    logic       tx_valid = 1'b0;
    for (genvar i = 0; i < 4; i++) begin : gen_drive
        ODDRX1F drive (.SCLK(tx_clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
    end
    ODDRX1F control (.SCLK(tx_clk), .RST(1'b0), .D0(tx_valid), .D1(tx_valid), .Q(rgmii_tx_ctl));
    ODDRX1F clock (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    byte unsigned frames[$][$];
    bit           corrupt[$];
    int           gaps[$];

    task automatic transmit(input byte unsigned data[$], input bit bad_fcs);
        logic [31:0] fcs;
        fcs = crc32(data) ^ (bad_fcs ? 32'h1 : 32'h0);
        repeat (7) begin @(posedge tx_clk); tx_data <= 8'h55; tx_valid <= 1'b1; end
        @(posedge tx_clk); tx_data <= 8'hD5;
        foreach (data[i]) begin @(posedge tx_clk); tx_data <= data[i]; end
        for (int i = 0; i < 4; i++) begin @(posedge tx_clk); tx_data <= fcs[8*i +: 8]; end
        @(posedge tx_clk); tx_valid <= 1'b0; tx_data <= 8'h00;
        repeat (12) @(posedge tx_clk);
    endtask

    initial begin
        int fd;
        string line;
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        fd = $fopen({folder, "/phy_frames.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/phy_frames.txt", folder);
        while ($fgets(line, fd) > 0) begin
            automatic byte unsigned data[$];
            string kind, text;
            int bad, gap;
            if ($sscanf(line, "%s %d %d %s", kind, bad, gap, text) != 4 || kind != "frame") begin
                check(1'b0, $sformatf("unparsed line '%s'", line));
                continue;
            end
            for (int i = 0; i + 1 < text.len(); i += 2) begin
                logic [7:0] value;
                void'($sscanf(text.substr(i, i + 1), "%h", value));
                data.push_back(value);
            end
            frames.push_back(data);
            corrupt.push_back(bad[0]);
            gaps.push_back(gap);
        end
        $fclose(fd);
    end

    // receive direction: PHY to the capture flops
    PhySend items[$];
    initial begin
        #1;
        foreach (frames[i]) begin
            PhySend item;
            item = new;
            item.data = frames[i];
            item.corrupt_fcs = corrupt[i];
            item.gap_bytes = gaps[i];
            item.gated = (i == frames.size() - 1);
            item.label = $sformatf("frame %0d", i);
            items.push_back(item);
            phy_queue.push_back(item);
        end
    end

    // The gate opens at a falling edge of RXC, so the gated frame must be
    // seen on the first rising edge after it
    realtime gate_time;
    initial begin
        #(60_000_000);
        @(negedge rgmii_rxc);
        gate = 1'b1;
        gate_time = $realtime;
    end

    // transmit direction: capture flops to the PHY
    initial begin
        #(3_000_000);
        foreach (frames[i]) transmit(frames[i], corrupt[i]);
    end

    initial begin
        #(100_000_000);
        check(received_frames.size() == frames.size(),
              $sformatf("%0d frames captured on receive, %0d sent", received_frames.size(), frames.size()));
        foreach (received_frames[i]) begin
            automatic byte unsigned expected[$];
            automatic logic [31:0] fcs;
            if (i >= frames.size()) break;
            expected = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
            foreach (frames[i][j]) expected.push_back(frames[i][j]);
            fcs = crc32(frames[i]) ^ (corrupt[i] ? 32'h0000_0100 : 32'h0);
            if ($test$plusargs("bad") && i == 1) expected[20] = expected[20] ^ 8'h01;
            for (int b = 0; b < 4; b++) expected.push_back(fcs[8*b +: 8]);
            check(received_frames[i] == expected,
                  $sformatf("receive frame %0d: %0d bytes captured, %0d expected", i,
                            received_frames[i].size(), expected.size()));
        end
        if (first_valid_edge.size() == frames.size()) begin
            realtime delay;
            // Sampled half a cycle after the gate, out of IDDRX1F one edge
            // later and seen by the capture flop on the edge after that
            delay = first_valid_edge[frames.size() - 1] - gate_time;
            check(delay > 19_000.0 && delay < 21_000.0,
                  $sformatf("gated frame seen %.1f ns after the gate, expected 20 ns", delay / 1000.0));
        end

        check(tx_frames.size() == frames.size(),
              $sformatf("%0d frames received by the PHY, %0d sent", tx_frames.size(), frames.size()));
        foreach (tx_frames[i]) begin
            if (i >= frames.size()) break;
            check(tx_frames[i].preamble_good, $sformatf("transmit frame %0d preamble", i));
            check(tx_frames[i].fcs_good == !corrupt[i], $sformatf("transmit frame %0d FCS good %0d", i,
                                                                  tx_frames[i].fcs_good));
            check(tx_frames[i].data == frames[i], $sformatf("transmit frame %0d bytes", i));
        end
        $display("phy_piece: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end
endmodule
