// Piece bench: PLL chain and ODDRX2F models against the link receiver
`timescale 1ps/1fs
module tb_link;
    import tb_pkg::*;

    localparam real CLK25_PPM = 61.0;

    string folder;

    // core PLL as the clock plan sets it
    logic clk25, tx_clk, dp_clk, sel_clk, core_lock, core_feedback;

    clock_source #(.NOMINAL_PS(40000.0), .OFFSET_PPM(CLK25_PPM), .WANDER_PPM(0.0)) oscillator (
        .enable(1'b1), .clock(clk25));

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(9), .CLKOS2_FPHASE(0)
    ) core_pll (
        .CLKI(clk25), .CLKFB(core_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(dp_clk), .CLKOS2(sel_clk), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB(core_feedback)
    );

    // left link clocking
    logic pll_out, link_lock, link_feedback, eclk, sclk, link_reset;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) link_pll (
        .CLKI(tx_clk), .CLKFB(link_feedback), .RST(~core_lock), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(link_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB(link_feedback)
    );

    ECLKSYNCB edge_sync (.ECLKI(pll_out), .STOP(1'b0), .ECLKO(eclk));

    logic divider_reset;
    assign divider_reset = ~link_lock | link_reset;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

    // serializer
    logic [15:0] word = '0;
    logic [3:0]  link_data;
    logic        link_clk;

    ODDRX2F clock_out (.SCLK(sclk), .ECLK(eclk), .RST(divider_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link_clk));
    for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
        ODDRX2F data_out (.SCLK(sclk), .ECLK(eclk), .RST(divider_reset),
            .D0(word[4*pair]), .D1(word[4*pair+1]), .D2(word[4*pair+2]), .D3(word[4*pair+3]),
            .Q(link_data[pair]));
    end

    link_receiver #(.LINK(0)) receiver (.link_clk(link_clk), .link_data(link_data));

    // frequency measurement
    function automatic real measure_hz(input realtime first, input realtime last, input int edges);
        return (edges - 1) * 1.0e12 / (last - first);
    endfunction

    task automatic check_frequency(input string name, input real measured, input real nominal);
        real ppm;
        ppm = (measured / nominal - 1.0) * 1.0e6;
        check(ppm > CLK25_PPM - 0.5 && ppm < CLK25_PPM + 0.5,
              $sformatf("%s at %.6f MHz, %.2f ppm against %.2f ppm of clk25", name,
                        measured / 1.0e6, ppm, CLK25_PPM));
        note($sformatf("%s %.6f MHz (%.2f ppm)", name, measured / 1.0e6, ppm));
    endtask

    realtime first_edge[5], last_edge[5];
    int      edge_count[5];
    bit      measuring = 1'b0;

    always @(posedge tx_clk)  if (measuring) begin if (edge_count[0] == 0) first_edge[0] = $realtime; last_edge[0] = $realtime; edge_count[0]++; end
    always @(posedge dp_clk)  if (measuring) begin if (edge_count[1] == 0) first_edge[1] = $realtime; last_edge[1] = $realtime; edge_count[1]++; end
    always @(posedge sel_clk) if (measuring) begin if (edge_count[2] == 0) first_edge[2] = $realtime; last_edge[2] = $realtime; edge_count[2]++; end
    always @(posedge eclk)    if (measuring) begin if (edge_count[3] == 0) first_edge[3] = $realtime; last_edge[3] = $realtime; edge_count[3]++; end
    always @(posedge sclk)    if (measuring) begin if (edge_count[4] == 0) first_edge[4] = $realtime; last_edge[4] = $realtime; edge_count[4]++; end

    // stream of words from the generator
    string stream[$];

    initial begin
        int fd;
        string line;
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        fd = $fopen({folder, "/link_stream.hex"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/link_stream.hex", folder);
        while ($fgets(line, fd) > 0) begin
            if (line.len() > 0 && line[line.len()-1] == "\n") line = line.substr(0, line.len() - 2);
            if (line.len() > 0) stream.push_back(line);
        end
        $fclose(fd);
    end

    bit stream_done = 1'b0;
    int sent_words = 0;
    bit bad;
    initial bad = $test$plusargs("bad");
    initial link_reset = 1'b0;

    always @(posedge sclk) begin
        if (stream.size() > 0 && !link_reset) begin
            string entry;
            entry = stream.pop_front();
            if (entry == "R") begin
                link_reset <= 1'b1;
                fork
                    begin
                        repeat (200) @(posedge tx_clk);
                        link_reset <= 1'b0;
                    end
                join_none
            end else begin
                logic [15:0] value;
                void'($sscanf(entry, "%h", value));
                // +bad flips one payload word of the first long frame
                sent_words++;
                if (bad && sent_words == 200) value = value ^ 16'h0010;
                word <= value;
            end
        end else if (stream.size() == 0) begin
            word <= '0;
            stream_done = 1'b1;
        end
    end

    // compare with the expected frames
    initial begin
        int fd;
        string line;
        int index;
        realtime start;
        check(core_lock === 1'b0, "core PLL unlocked at time zero");
        wait (core_lock === 1'b1);
        note("core PLL locked");
        wait (link_lock === 1'b1);
        note("link PLL locked");
        start = $realtime;
        measuring = 1'b1;
        #(20_000_000);
        measuring = 1'b0;
        check_frequency("tx_clk", measure_hz(first_edge[0], last_edge[0], edge_count[0]), 125.0e6);
        check_frequency("dp_clk", measure_hz(first_edge[1], last_edge[1], edge_count[1]), 93.75e6);
        check_frequency("sel_clk", measure_hz(first_edge[2], last_edge[2], edge_count[2]), 75.0e6);
        check_frequency("eclk", measure_hz(first_edge[3], last_edge[3], edge_count[3]), 250.0e6);
        check_frequency("sclk", measure_hz(first_edge[4], last_edge[4], edge_count[4]), 125.0e6);

        wait (stream_done);
        #(2_000_000);

        fd = $fopen({folder, "/link_expected.txt"}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/link_expected.txt", folder);
        index = 0;
        while ($fgets(line, fd) > 0) begin
            int target, sequence_number, flags, length, crc_good, aborted;
            string payload_crc;
            LinkFrame frame;
            if ($sscanf(line, "%h %h %h %h %d %d %s", target, sequence_number, flags, length,
                        crc_good, aborted, payload_crc) != 7) begin
                check(1'b0, $sformatf("unparsed expected line '%s'", line));
                continue;
            end
            if (link_frames[0].size() == 0) begin
                check(1'b0, $sformatf("frame %0d for target %04x not received", index, target));
                index++;
                continue;
            end
            frame = link_frames[0].pop_front();
            check(frame.target == 16'(target) && frame.sequence_number == 16'(sequence_number)
                  && frame.flags == 16'(flags) && frame.length == 16'(length),
                  $sformatf("frame %0d header %04x %04x %04x %04x, expected %04x %04x %04x %04x", index,
                            frame.target, frame.sequence_number, frame.flags, frame.length,
                            target, sequence_number, flags, length));
            check(frame.aborted == aborted[0], $sformatf("frame %0d aborted %0d, expected %0d", index,
                                                         frame.aborted, aborted));
            if (!aborted[0])
                check(frame.crc_good == crc_good[0], $sformatf("frame %0d CRC good %0d, expected %0d",
                                                               index, frame.crc_good, crc_good));
            if (payload_crc != "*") begin
                automatic byte unsigned data[$];
                logic [31:0] expected_crc;
                void'($sscanf(payload_crc, "%h", expected_crc));
                foreach (frame.payload[i]) begin
                    data.push_back(frame.payload[i][15:8]);
                    data.push_back(frame.payload[i][7:0]);
                end
                check(crc32(data) == expected_crc,
                      $sformatf("frame %0d payload of %0d words differs", index, frame.payload.size()));
            end
            index++;
        end
        $fclose(fd);
        check(link_frames[0].size() == 0, $sformatf("%0d unexpected frames", link_frames[0].size()));
        check(receiver.unexpected_words == 0, $sformatf("%0d unexpected words between frames",
                                                        receiver.unexpected_words));
        check(receiver.clock_stops == 1, $sformatf("%0d clock stops seen, expected 1", receiver.clock_stops));
        $display("link_piece: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

    initial begin
        #(400_000_000);
        $display("link_piece: time-out");
        $display("link_piece: %0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end
endmodule
