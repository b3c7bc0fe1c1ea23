// Smoke bench of the peripheral bus and PHY management
`timescale 1ns / 1ps

module tb_mdio_master_smoke;
    localparam int  RESET_CYCLES = 200;
    localparam int  HALF_PERIOD  = 26;
    localparam logic [4:0] PHY_ADDRESS = 5'h1F;
    localparam logic [15:0] PHY_ANSWER = 16'hC04D;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        per_valid = 1'b0;
    logic        per_write = 1'b0;
    logic [7:0]  per_address = '0;
    logic [31:0] per_write_data = '0;
    logic [31:0] per_read_data;
    logic [1:0]  per_status;
    logic        phy_mdc, mdio_drive_low, phy_reset_n;
    logic        phy_int_n = 1'b1;
    logic        phy_drive_low = 1'b0;
    logic        mdio_line;

    int passed = 0;
    int failed = 0;
    bit bad = 1'b0;

    always #4 clk = !clk;

    // open-drain line with its pull-up
    assign mdio_line = !mdio_drive_low && !phy_drive_low;

    peripherals #(.PHY_RESET_CYCLES(RESET_CYCLES)) dut (
        .clk, .reset,
        .per_valid, .per_write, .per_address, .per_write_data, .per_read_data, .per_status,
        .flash_reset_pulse(1'b0), .fallback_active(1'b1), .flash_clock(), .flash_clock_tristate(), .flash_cs_n(), .flash_mosi(),
        .flash_miso(1'b1), .flash_wp_n(), .flash_hold_n(), .reload_request(),
        .phy_mdc, .mdio_drive_low, .mdio_in(mdio_line), .phy_reset_n, .phy_int_n,
        .link_reg_valid(), .link_reg_write(), .link_reg_address(), .link_reg_write_data(),
        .link_reg_read_data('0), .link_reg_status(2'd2)
    );

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", message);
        end
    endtask

    // One bus operation. The answer is taken in the third cycle after the
    // strobe, where the register bridge's landing register takes it. The
    // bench drives and samples on the falling edge to stay clear of the
    // rising one.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [1:0] status);
        @(negedge clk);
        per_valid      = 1'b1;
        per_write      = write;
        per_address    = address;
        per_write_data = data;
        @(negedge clk);
        per_valid      = 1'b0;
        per_write      = 1'b0;
        per_address    = address ^ 8'hF0;
        per_write_data = '0;
        repeat (2) @(negedge clk);
        read_data = per_read_data;
        status    = per_status;
    endtask

    // PHY model: counts MDC rises from the frame start, answers reads at its
    // own address 100 ns after each rise, as a PHY may within 300 ns
    event        frame_start;
    int          rise_count;
    logic [63:0] seen_line;
    logic [63:0] seen_drive_low;
    logic [45:0] header;
    bit          answering;

    always @(frame_start) begin
        rise_count = 0;
        answering  = 1'b0;
    end

    always @(posedge phy_mdc) begin
        if (rise_count < 64) begin
            seen_line[63 - rise_count]      = mdio_line;
            seen_drive_low[63 - rise_count] = mdio_drive_low;
            if (rise_count < 46)
                header[45 - rise_count] = mdio_line;
            if (rise_count == 45)
                answering = header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS;
            if (answering && rise_count >= 46) begin
                automatic int bit_index = rise_count;
                fork
                    begin
                        #100;
                        if (bit_index == 46)
                            phy_drive_low = 1'b1;
                        else if (bit_index < 63)
                            phy_drive_low = !PHY_ANSWER[62 - bit_index];
                        else
                            phy_drive_low = 1'b0;
                    end
                join_none
            end
        end
        rise_count++;
    end

    // MDC runs in halves of 26 cycles, and the line changes only as MDC falls
    int  high_run = 0;
    int  low_run = 0;
    bit  in_frame = 1'b0;
    logic last_mdc = 1'b0;
    logic last_drive = 1'b0;
    int  timing_errors = 0;

    always @(negedge clk) begin
        if (!reset) begin
            if (phy_mdc && !last_mdc) begin
                if (in_frame && low_run != HALF_PERIOD) timing_errors++;
                in_frame = 1'b1;
                high_run = 1;
            end else if (!phy_mdc && last_mdc) begin
                if (high_run != HALF_PERIOD) timing_errors++;
                low_run = 1;
            end else if (phy_mdc) begin
                high_run++;
            end else begin
                low_run++;
                if (low_run > 2 * HALF_PERIOD) in_frame = 1'b0;
            end
            if (mdio_drive_low != last_drive && !(last_mdc && !phy_mdc)) timing_errors++;
        end
        last_mdc   = phy_mdc;
        last_drive = mdio_drive_low;
    end

    // expected frames
    string kinds [3];
    logic [31:0] commands [3];
    string lines [3];
    logic [31:0] data_after [3];

    task automatic read_frames(input string path);
        int fd, index;
        string text, kind, bits;
        logic [31:0] command, data;
        fd = $fopen(path, "r");
        if (fd == 0) $fatal(1, "cannot open %s", path);
        index = 0;
        while ($fgets(text, fd)) begin
            if (text.len() < 2 || text.substr(0, 1) == "//") continue;
            if ($sscanf(text, "%s %h %s %h", kind, command, bits, data) != 4)
                $fatal(1, "unreadable line: %s", text);
            if (index >= 3) $fatal(1, "more than three frames in %s", path);
            kinds[index]      = kind;
            commands[index]   = command;
            lines[index]      = "";
            for (int i = 0; i < bits.len(); i++)
                if (bits[i] != "_") lines[index] = {lines[index], bits.substr(i, i)};
            if (lines[index].len() != 64) $fatal(1, "frame %0d has %0d bits", index, lines[index].len());
            data_after[index] = data;
            index++;
        end
        $fclose(fd);
        if (index != 3) $fatal(1, "%0d frames in %s, expected 3", index, path);
    endtask

    task automatic run_frame(input int index);
        logic [31:0] value;
        logic [1:0]  status;
        string       got;
        bit          image_quiet;

        ->frame_start;
        access(1'b1, 8'h10, commands[index], value, status);
        check(status == 2'd0, $sformatf("frame %0d: command taken, status %0d", index, status));

        access(1'b1, 8'h10, 32'h0000_1234, value, status);
        check(status == 2'd1, $sformatf("frame %0d: second command refused, status %0d", index, status));

        access(1'b0, 8'h11, '0, value, status);
        check(status == 2'd0 && value[16], $sformatf("frame %0d: busy while the frame runs (%08h)", index, value));

        wait (rise_count == 64);
        repeat (2 * HALF_PERIOD) @(negedge clk);
        access(1'b0, 8'h11, '0, value, status);
        check(status == 2'd0 && value == data_after[index],
              $sformatf("frame %0d: MDIO_DATA %08h, expected %08h", index, value, data_after[index]));
        access(1'b0, 8'h10, '0, value, status);
        check(value == {5'd0, commands[index][26:0]},
              $sformatf("frame %0d: MDIO_COMMAND reads %08h", index, value));

        got = "";
        for (int i = 63; i >= 0; i--) got = {got, seen_line[i] ? "1" : "0"};
        check(got == lines[index], $sformatf("frame %0d (%s): line bits\n  seen     %s\n  expected %s",
                                             index, kinds[index], got, lines[index]));

        // a read leaves the line to the PHY from the turnaround on
        image_quiet = 1'b1;
        for (int i = 0; i < 64; i++) begin
            if (kinds[index] == "read" && i >= 46 && seen_drive_low[63 - i]) image_quiet = 1'b0;
            if (kinds[index] == "write" && seen_drive_low[63 - i] != (lines[index][i] == "0")) image_quiet = 1'b0;
        end
        check(image_quiet, $sformatf("frame %0d: the image drove the bits it owns only", index));
    endtask

    initial begin
        logic [31:0] value;
        logic [1:0]  status;
        string cases;
        logic [7:0] holes [6] = '{8'h08, 8'h0F, 8'h13, 8'h2F, 8'h30, 8'hFF};

        bad = $test$plusargs("bad");
        if (!$value$plusargs("cases=%s", cases)) $fatal(1, "+cases= missing");
        read_frames({cases, "/frames.txt"});
        if (bad) begin
            lines[0] = {lines[0].substr(0, 39), lines[0].substr(40, 40) == "1" ? "0" : "1",
                        lines[0].substr(41, 63)};
            $display("bad input: expected bit 40 of frame 0 flipped");
        end

        repeat (5) @(negedge clk);
        reset = 1'b0;

        // power-on hold of the PHY reset
        repeat (RESET_CYCLES - 2) @(negedge clk);
        check(phy_reset_n === 1'b0, "phy_reset_n low during the power-on hold");
        repeat (4) @(negedge clk);
        check(phy_reset_n === 1'b1, "phy_reset_n high after the power-on hold");
        check(phy_mdc === 1'b0 && mdio_drive_low === 1'b0, "MDC low and MDIO released when idle");

        for (int i = 0; i < 3; i++)
            run_frame(i);
        check(timing_errors == 0, $sformatf("%0d MDC or MDIO timing errors", timing_errors));

        // holes in the flash and MDIO windows, the link window as tied off here, a read-only write
        foreach (holes[i]) begin
            access(1'b0, holes[i], '0, value, status);
            check(status == 2'd2 && value == '0, $sformatf("0x01%02h unmapped, status %0d", holes[i], status));
        end
        access(1'b1, 8'h11, 32'hFFFF_FFFF, value, status);
        check(status == 2'd1, "MDIO_DATA write refused");

        // PHY_CONTROL: a reset of fixed length and the interrupt latch
        access(1'b1, 8'h12, 32'h1, value, status);
        @(negedge clk);
        check(status == 2'd0 && phy_reset_n === 1'b0, "PHY_CONTROL bit 0 starts a PHY reset");
        access(1'b1, 8'h12, 32'h0, value, status);
        @(negedge clk);
        check(phy_reset_n === 1'b0, "a write of 0 leaves the PHY reset running");
        repeat (RESET_CYCLES - 10) @(negedge clk);
        check(phy_reset_n === 1'b0, "PHY reset still held 10 cycles before its end");
        repeat (10) @(negedge clk);
        check(phy_reset_n === 1'b1, "the PHY reset ends by itself after its hold");
        access(1'b0, 8'h12, '0, value, status);
        check(value == 32'h0, $sformatf("bit 0 clear after the hold, PHY_CONTROL %08h", value));

        phy_int_n = 1'b0;
        repeat (4) @(negedge clk);
        access(1'b0, 8'h12, '0, value, status);
        check(value == 32'h6, $sformatf("interrupt low and seen, PHY_CONTROL %08h", value));
        phy_int_n = 1'b1;
        repeat (4) @(negedge clk);
        access(1'b0, 8'h12, '0, value, status);
        check(value == 32'h4, $sformatf("interrupt seen after release, PHY_CONTROL %08h", value));
        access(1'b1, 8'h12, 32'h4, value, status);
        access(1'b0, 8'h12, '0, value, status);
        check(value == 32'h0, $sformatf("interrupt flag cleared, PHY_CONTROL %08h", value));

        $display("mdio_master_smoke: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $display("mdio_master_smoke: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
