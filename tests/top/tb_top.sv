// Self-checking testbench of mimo_top. The PHY model plays the DU's frames
// from a model case, the timing endpoint drives tim_clk and the PPS line, and
// one receiver per link takes the weight frames. Decisions, register
// responses and every weight word are compared with the case, and the
// scenario (short, long, load, latency or reference) sets the traffic and the faults.
`timescale 1ps/1fs
module tb_top
    import tb_pkg::*;
#(
    parameter int SLOT_CYCLES       = 12_500,
    parameter int SLOTS_PER_SECOND  = 16,
    parameter int PHY_RESET_CYCLES  = 500,
    parameter int LANE_GUARD_CYCLES = 20_000,
    parameter int PACE_SLOTS        = 4
);
    localparam longint SECOND_CYCLES = longint'(SLOT_CYCLES) * SLOTS_PER_SECOND;
    localparam real    SLOT_PS       = SLOT_CYCLES * 8_000.0;
    localparam real    LATENCY_BOUND_PS = 1_500_000_000.0;
    localparam real    FLAG_BOUND_PS    = 10_000_000.0;
    localparam real    SLOT_FRAME_PS    = 7_176 * 8_000.0 * 0.999;
    localparam logic [15:0] OWN_SEQUENCE = 16'h8000;

    string scenario;
    string case_folder;
    bit    bad_input;

    // board and PHY
    logic       clk25;
    logic       board_reset_n = 1'b0;
    logic       rgmii_rxc, rgmii_rx_ctl;
    logic [3:0] rgmii_rxd;
    logic       rgmii_txc, rgmii_tx_ctl;
    logic [3:0] rgmii_txd;
    logic       phy_mdc, phy_reset_n, phy_int_n;
    wire        phy_mdio;
    logic       phy_gate;

    // links, timing and the rest of the board
    logic       link0_clk, link1_clk;
    logic       link0_status, link1_status;
    logic [3:0] link0_data, link1_data;
    logic       tim_clk, tim_pps_utc;
    logic       flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
    logic       reconfig_n;
    logic [3:0] led;

    wire        flash_miso_line;

    clock_source #(.NOMINAL_PS(40_000.0), .OFFSET_PPM(35.0), .WANDER_PPM(8.0),
                   .WANDER_PERIOD_US(700.0)) oscillator (
        .enable(1'b1), .clock(clk25));

    phy_model #(.RXC_PPM(-62.0), .RXC_WANDER_PPM(6.0), .LINK_UP_PS(2_000_000.0)) phy (
        .phy_reset_n,
        .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
        .start_gate(phy_gate));

    timing_endpoint #(.CYCLES_PER_SECOND(SECOND_CYCLES), .FIRST_PPS_CYCLE(SLOT_CYCLES + SLOT_CYCLES / 2 + 777),
                      .OFFSET_PPM(21.0), .WANDER_PPM(4.0)) endpoint (
        .tim_clk, .tim_pps_utc);

    mimo_top #(
        .TIM_CYCLES_PER_SLOT(SLOT_CYCLES),
        .TIM_CYCLES_PER_SECOND(SLOT_CYCLES * SLOTS_PER_SECOND),
        .FLYWHEEL_CYCLES_PER_SLOT(SLOT_CYCLES),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .LANE_RESET_GUARD_CYCLES(LANE_GUARD_CYCLES)
    ) dut (
        .clk25,
        .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
        .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
        .link0_clk, .link0_data, .link0_status,
        .link1_clk, .link1_data, .link1_status,
        .tim_clk, .tim_pps_utc,
        .flash_cs_n, .flash_mosi, .flash_miso(flash_miso_line), .flash_wp_n, .flash_hold_n,
        .board_reset_n, .reconfig_n, .led
    );

    link_receiver #(.LINK(0)) receiver0 (.link_clk(link0_clk), .link_data(link0_data));
    link_receiver #(.LINK(1)) receiver1 (.link_clk(link1_clk), .link_data(link1_data));
    device_status status_sender0 (.status(link0_status));
    device_status status_sender1 (.status(link1_status));

    // rx domain reset as the image sees it, for the first-cycle access
    logic rx_reset_seen;
    logic gate_armed = 1'b0;
    realtime rx_reset_rise[$];
    realtime rx_reset_fall[$];

    assign rx_reset_seen = dut.rx_reset;
    assign phy_gate = gate_armed && rx_reset_seen === 1'b0;

    bit arm_on_reset = 1'b0;

    always @(posedge rx_reset_seen) begin
        rx_reset_rise.push_back($realtime);
        if (arm_on_reset) gate_armed = 1'b1;
    end
    always @(negedge rx_reset_seen) rx_reset_fall.push_back($realtime);

    // case files

    typedef byte unsigned bytes_t[$];

    bytes_t      du_frames[$];
    int          du_types[$];
    int          du_targets[$];
    bytes_t      expected_response[int];
    bytes_t      expected_decision[int];
    logic [15:0] expected_link[2][int][$];
    int          setting[string];
    int          slot_targets[$];
    int          candidate_count[2][int];

    // latency run: the model's figure for each slot, alone and behind the slot before
    bit          latency_behind[int];
    real         latency_model_us[int];
    real         latency_alone_us[int];

    function automatic int candidates_of(input int target, input int carrier);
        return candidate_count[carrier].exists(target) ? candidate_count[carrier][target] : -1;
    endfunction

    function automatic void parse_hex(input string line, output logic [31:0] values[$]);
        logic [31:0] value;
        int digits;
        values.delete();
        value = '0;
        digits = 0;
        for (int i = 0; i <= line.len(); i++) begin
            byte c;
            int  digit;
            c = (i < line.len()) ? line[i] : " ";
            digit = -1;
            if (c >= "0" && c <= "9") digit = c - "0";
            else if (c >= "a" && c <= "f") digit = c - "a" + 10;
            else if (c >= "A" && c <= "F") digit = c - "A" + 10;
            if (digit >= 0) begin
                value = {value[27:0], 4'(digit)};
                digits++;
            end else begin
                if (digits > 0) values.push_back(value);
                value = '0;
                digits = 0;
            end
        end
    endfunction

    function automatic int open_case(input string name);
        int fd;
        fd = $fopen({case_folder, "/", name}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/%s", case_folder, name);
        return fd;
    endfunction

    // A frame line: type, target slot, length with FCS, then the bytes
    task automatic read_frames(input string name, output bytes_t frames[$], output int types[$],
                               output int targets[$]);
        int fd;
        string line;
        fd = open_case(name);
        while ($fgets(line, fd) > 0) begin
            logic [31:0] values[$];
            bytes_t      frame;
            logic [31:0] fcs;
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            parse_hex(line, values);
            if (values.size() == 0) continue;
            if (values.size() < 3 + 64 || values.size() != 3 + values[2]) begin
                check(1'b0, $sformatf("%s: frame line with %0d fields for length %0d", name,
                                      values.size(), values[2]));
                continue;
            end
            frame.delete();
            for (int i = 3; i < values.size() - 4; i++) frame.push_back(values[i][7:0]);
            fcs = {values[values.size() - 1][7:0], values[values.size() - 2][7:0],
                   values[values.size() - 3][7:0], values[values.size() - 4][7:0]};
            check(crc32(frame) == fcs, $sformatf("%s: FCS of the case frame %0d", name, frames.size()));
            frames.push_back(frame);
            types.push_back(int'(values[0]));
            targets.push_back(int'(values[1]));
        end
        $fclose(fd);
    endtask

    // A latency line: target, candidates of both carriers, sent right behind
    // the slot before, the model's latency, the slot's alone and the model's
    // gap between last request bytes, times in ns. The targets replace the
    // evenly spaced ones.
    task automatic read_latency_bounds();
        int fd;
        string line;
        slot_targets.delete();
        fd = open_case("latency.txt");
        while ($fgets(line, fd) > 0) begin
            logic [31:0] values[$];
            int target;
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            parse_hex(line, values);
            if (values.size() == 0) continue;
            if (values.size() != 7) begin
                check(1'b0, $sformatf("latency.txt: line with %0d fields", values.size()));
                continue;
            end
            target = int'(values[0]);
            slot_targets.push_back(target);
            latency_behind[target] = values[3][0];
            latency_model_us[target] = values[4] / 1000.0;
            latency_alone_us[target] = values[5] / 1000.0;
        end
        $fclose(fd);
        check(slot_targets.size() == setting["slots"],
              $sformatf("latency.txt lists %0d slots, case.txt %0d", slot_targets.size(), setting["slots"]));
    endtask

    task automatic load_case();
        int fd;
        string line;
        bytes_t frames[$];
        int types[$], targets[$];

        fd = open_case("case.txt");
        while ($fgets(line, fd) > 0) begin
            string name;
            int value;
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            if ($sscanf(line, "%s %d", name, value) == 2) setting[name] = value;
        end
        $fclose(fd);
        foreach (setting[name]) note($sformatf("case %s = %0d", name, setting[name]));
        if (!setting.exists("slots") || !setting.exists("first_slot") || !setting.exists("cutoff_lead"))
            $fatal(1, "case.txt lacks slots, first_slot or cutoff_lead");
        if (!setting.exists("slot_spacing")) setting["slot_spacing"] = 1;
        for (int n = 0; n < setting["slots"]; n++)
            slot_targets.push_back(setting["first_slot"] + n * setting["slot_spacing"]);
        if (scenario == "latency") read_latency_bounds();

        read_frames("du_frames.txt", du_frames, du_types, du_targets);
        foreach (du_frames[i])
            if (du_types[i] == 1 && du_frames[i][20] < 2) begin
                int target, carrier;
                target = du_targets[i];
                carrier = du_frames[i][20];
                candidate_count[carrier][target] = (candidates_of(target, carrier) < 0 ? 0
                                                    : candidates_of(target, carrier)) + int'(du_frames[i][22]);
            end

        // responses are keyed by their sequence number, decisions by target slot
        read_frames("responses.txt", frames, types, targets);
        foreach (frames[i]) expected_response[{frames[i][16], frames[i][17]}] = frames[i];
        frames.delete();
        types.delete();
        targets.delete();
        read_frames("decisions.txt", frames, types, targets);
        foreach (frames[i]) expected_decision[targets[i]] = frames[i];

        for (int link = 0; link < 2; link++) begin
            fd = open_case($sformatf("link%0d.txt", link));
            while ($fgets(line, fd) > 0) begin
                logic [31:0] values[$];
                int target;
                if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
                parse_hex(line, values);
                if (values.size() == 0) continue;
                target = int'(values[0]);
                if (values.size() != 2 + values[1]) begin
                    check(1'b0, $sformatf("link%0d.txt: slot %0d has %0d words for length %0d", link,
                                          target, values.size() - 2, values[1]));
                    continue;
                end
                for (int i = 2; i < values.size(); i++) expected_link[link][target].push_back(values[i][15:0]);
            end
            $fclose(fd);
        end

        check(du_frames.size() > 0 && expected_response.size() > 0
              && expected_decision.size() == slot_targets.size()
              && expected_link[0].size() == slot_targets.size()
              && expected_link[1].size() == slot_targets.size(),
              $sformatf("case holds %0d DU frames, %0d responses, %0d decisions, %0d and %0d link slots",
                        du_frames.size(), expected_response.size(), expected_decision.size(),
                        expected_link[0].size(), expected_link[1].size()));

        // The bad settings input expects the third slot to repeat the second, as if
        // the commit had not reached the lanes, and one refused write to pass.
        if (bad_input && scenario == "settings") begin
            int old_slot, new_slot;
            old_slot = slot_targets[1];
            new_slot = slot_targets[2];
            for (int link = 0; link < 2; link++) expected_link[link][new_slot] = expected_link[link][old_slot];
            expected_decision[new_slot] = expected_decision[old_slot];
            expected_decision[new_slot][18] = 8'(new_slot >> 8);
            expected_decision[new_slot][19] = 8'(new_slot);
            foreach (expected_response[sequence_number])
                for (int i = 24; i + 8 <= expected_response[sequence_number].size(); i += 8)
                    if (expected_response[sequence_number][i + 1] == 8'h01)
                        expected_response[sequence_number][i + 1] = 8'h00;
            note($sformatf("bad input: slot %0d expected with the results of slot %0d, refused writes expected taken",
                           new_slot, old_slot));
            settings_bad_input();
        end else if (bad_input && scenario == "load") begin
            // a link 1 weight of the first slot without carrier 1, and K of
            // problem 0 of the first slot without candidates
            bit flipped_link, flipped_decision;
            flipped_link = 1'b0;
            flipped_decision = 1'b0;
            foreach (slot_targets[n]) begin
                int target;
                target = slot_targets[n];
                if (!flipped_link && candidates_of(target, 0) > 0 && candidates_of(target, 1) == 0) begin
                    expected_link[1][target][100] = expected_link[1][target][100] ^ 16'h0001;
                    flipped_link = 1'b1;
                    note($sformatf("bad input: expected link 1 word 100 of slot %0d flipped", target));
                end
                if (!flipped_decision && candidates_of(target, 0) == 0 && candidates_of(target, 1) == 0) begin
                    expected_decision[target][24] = expected_decision[target][24] ^ 8'h01;
                    flipped_decision = 1'b1;
                    note($sformatf("bad input: expected K of problem 0 of slot %0d flipped", target));
                end
            end
            check(flipped_link && flipped_decision, "bad input: the case has a slot without carrier 1 and an empty slot");
        end else if (bad_input && scenario == "latency") begin
            note("bad input: each slot's latency is held to the model's figure for the slot alone, also in place of 1,500 us");
        end else if (bad_input && scenario != "resets" && scenario != "reset_windows" && scenario != "settings_resets") begin
            // one flipped word, to show that the comparison catches it
            expected_link[0][slot_targets[0]][100] = expected_link[0][slot_targets[0]][100] ^ 16'h0001;
            note("bad input: expected link 0 word 100 of the first slot flipped");
        end
    endtask

    // own register frames, sequence numbers from 0x8000

    typedef struct {
        logic [7:0]  opcode;
        logic [15:0] address;
        logic [31:0] data;
    } operation_t;

    logic [15:0] own_sequence = OWN_SEQUENCE;
    int          bad_fcs_sent = 0;
    bytes_t      own_expected[int];
    bit          own_data_free[int];
    bit          own_may_drop[int];
    bytes_t      responses_seen[int];
    event        response_seen;

    function automatic bytes_t ethernet_frame(input logic [7:0] kind, input logic [15:0] sequence_number,
                                              input int count, input bytes_t body, input bit to_du);
        bytes_t frame;
        byte unsigned image_mac[6] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
        byte unsigned du_mac[6]    = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
        for (int i = 0; i < 6; i++) frame.push_back(to_du ? du_mac[i] : image_mac[i]);
        for (int i = 0; i < 6; i++) frame.push_back(to_du ? image_mac[i] : du_mac[i]);
        frame.push_back(8'h88);
        frame.push_back(8'hB5);
        frame.push_back(kind);
        frame.push_back(8'h00);
        frame.push_back(sequence_number[15:8]);
        frame.push_back(sequence_number[7:0]);
        repeat (3) frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'(count));
        frame.push_back(8'h00);
        foreach (body[i]) frame.push_back(body[i]);
        while (frame.size() < 60) frame.push_back(8'h00);
        return frame;
    endfunction

    // Builds a register frame and the response we expect. Read data that
    // we cannot know (status, time) is left out of the comparison.
    function automatic PhySend register_frame(input operation_t operations[$], input string label,
                                              input bit data_free = 1'b0);
        bytes_t request, answer;
        PhySend item;
        foreach (operations[i]) begin
            logic [31:0] read_value;
            request.push_back(operations[i].opcode);
            request.push_back(8'h00);
            request.push_back(operations[i].address[15:8]);
            request.push_back(operations[i].address[7:0]);
            for (int b = 3; b >= 0; b--) request.push_back(operations[i].data[8*b +: 8]);
            read_value = (operations[i].opcode == 8'h02 && operations[i].address == 16'h0000)
                         ? 32'h4D49_4D4F : operations[i].data;
            answer.push_back(operations[i].opcode);
            answer.push_back(8'h00);
            answer.push_back(operations[i].address[15:8]);
            answer.push_back(operations[i].address[7:0]);
            for (int b = 3; b >= 0; b--) answer.push_back(read_value[8*b +: 8]);
        end
        item = new;
        item.data = ethernet_frame(8'h02, own_sequence, operations.size(), request, 1'b0);
        item.label = label;
        own_expected[own_sequence] = ethernet_frame(8'h82, own_sequence, operations.size(), answer, 1'b1);
        own_data_free[own_sequence] = data_free;
        own_sequence++;
        return item;
    endfunction

    function automatic logic [15:0] frame_sequence(input PhySend item);
        return {item.data[16], item.data[17]};
    endfunction

    function automatic PhySend du_item(input int index, input string label);
        PhySend item;
        item = new;
        item.data = du_frames[index];
        item.label = label;
        return item;
    endfunction

    task automatic send(input PhySend item);
        if (trace) note($sformatf("queue %s, %0d bytes", item.label, item.data.size()));
        if (item.corrupt_fcs) bad_fcs_sent++;
        phy_queue.push_back(item);
        ->phy_queued;
    endtask

    task automatic wait_sent(input PhySend item);
        while (!item.done) @(phy_sent);
    endtask

    task automatic wait_response(input logic [15:0] sequence_number, input realtime limit_ps,
                                 output bit arrived);
        realtime start;
        start = $realtime;
        while (!responses_seen.exists(sequence_number) && $realtime - start < limit_ps) #(100_000.0);
        arrived = responses_seen.exists(sequence_number);
    endtask

    // A register read that returns the value, or fails after a time-out
    task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit ok);
        operation_t operations[$];
        PhySend item;
        logic [15:0] sequence_number;
        operations.push_back('{8'h02, address, 32'h0});
        item = register_frame(operations, $sformatf("read %04x", address), 1'b1);
        sequence_number = frame_sequence(item);
        send(item);
        wait_response(sequence_number, 200_000_000.0, ok);
        value = '0;
        if (ok) value = {responses_seen[sequence_number][28], responses_seen[sequence_number][29],
                         responses_seen[sequence_number][30], responses_seen[sequence_number][31]};
    endtask

    // responses and decisions

    int     responses_compared = 0;
    int     decisions_compared = 0;
    realtime decision_time[int];

    function automatic int first_difference(input bytes_t a, input bytes_t b, input bit skip_sequence,
                                            input bit skip_data);
        int limit;
        limit = (a.size() < b.size()) ? a.size() : b.size();
        for (int i = 0; i < limit; i++) begin
            if (skip_sequence && (i == 16 || i == 17)) continue;
            if (skip_data && i >= 24 && (i - 24) % 8 >= 4) continue;
            if (a[i] != b[i]) return i;
        end
        return (a.size() == b.size()) ? -1 : limit;
    endfunction

    bit trace;

    function automatic string byte_pair(input bytes_t received, input bytes_t expected, input int index);
        if (index < 0 || index >= received.size() || index >= expected.size()) return "";
        return $sformatf(" (%02h, expected %02h)", received[index], expected[index]);
    endfunction

    // Decisions flags 3 to 6 follow the link status words: a fault bit per
    // link from the state of its last valid word, and a loss bit once no
    // valid word has come for 43,750 tx_clk cycles. Close to a change the
    // bench accepts either value of the bit.
    localparam real STATUS_LOST_PS  = 43_750 * 8_000.0;
    localparam real STATUS_SLACK_PS = 100_000_000.0;

    realtime status_anchor[2] = '{0.0, 0.0};
    realtime status_change[2] = '{0.0, 0.0};
    bit      status_fault[2]  = '{1'b0, 1'b0};

    // The link status unit forgets every word at a tx_clk reset and counts
    // the loss from the reset's end.
    always @(posedge board_reset_n or negedge dut.tx_reset) begin
        status_anchor = '{$realtime, $realtime};
        status_change = '{$realtime, $realtime};
        status_fault  = '{1'b0, 1'b0};
    end

    function automatic void status_word_sent(input int link, input logic [15:0] word, input bit good_stop);
        if (!good_stop || !(^word)) return;
        status_anchor[link] = $realtime;
        if (status_fault[link] != word[1]) status_change[link] = $realtime;
        status_fault[link] = word[1];
    endfunction

    function automatic logic [7:0] expected_flags(input logic [7:0] model_flags, input logic [7:0] seen,
                                                  input realtime sent);
        logic [7:0] flags;
        flags = model_flags;
        for (int l = 0; l < 2; l++) begin
            if (sent - status_change[l] < STATUS_SLACK_PS)
                flags[3 + l] = seen[3 + l];
            else
                flags[3 + l] = status_fault[l];
            if (sent - status_anchor[l] > STATUS_LOST_PS + STATUS_SLACK_PS)
                flags[5 + l] = 1'b1;
            else if (sent - status_anchor[l] < STATUS_LOST_PS - STATUS_SLACK_PS)
                flags[5 + l] = 1'b0;
            else
                flags[5 + l] = seen[5 + l];
        end
        return flags;
    endfunction

    // A tx_clk reset cuts the frame on the wire, which the PHY then sees end
    // with a bad FCS. Such a frame is kept apart and not compared.
    realtime      tx_reset_rise[$], tx_reset_fall[$];
    EthernetFrame tx_cut_frames[$];
    logic [15:0]  decision_sequence[int];

    always @(posedge dut.tx_reset) tx_reset_rise.push_back($realtime);
    always @(negedge dut.tx_reset) tx_reset_fall.push_back($realtime);

    function automatic bit cut_by_tx_reset(input EthernetFrame frame);
        foreach (tx_reset_rise[i])
            if (frame.start_time < tx_reset_rise[i] && frame.end_time > tx_reset_rise[i] - 20_000.0
                && frame.end_time < tx_reset_rise[i] + 100_000.0)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic take_tx_frame(input EthernetFrame frame);
        int kind, index, target;
        logic [15:0] sequence_number;
        bytes_t expected;

        if (cut_by_tx_reset(frame)) begin
            note($sformatf("image frame of %0d bytes cut by the tx reset, FCS good %0d", frame.data.size(),
                           frame.fcs_good));
            tx_cut_frames.push_back(frame);
            return;
        end

        if (trace)
            note($sformatf("image frame %0d bytes, type %02x sequence %02x%02x, FCS good %0d",
                           frame.data.size(), frame.data.size() > 17 ? frame.data[14] : 0,
                           frame.data.size() > 17 ? frame.data[16] : 0,
                           frame.data.size() > 17 ? frame.data[17] : 0, frame.fcs_good));
        check(frame.fcs_good && frame.preamble_good && !frame.coding_error,
              $sformatf("image frame of %0d bytes: FCS good %0d, preamble good %0d, TX_ER %0d",
                        frame.data.size(), frame.fcs_good, frame.preamble_good, frame.coding_error));
        if (frame.data.size() < 24 || frame.data[12] != 8'h88 || frame.data[13] != 8'hB5) begin
            check(1'b0, $sformatf("image frame of %0d bytes is not a 0x88B5 message", frame.data.size()));
            return;
        end
        kind = frame.data[14];
        sequence_number = {frame.data[16], frame.data[17]};
        target = {frame.data[18], frame.data[19]};

        if (kind == 8'h82) begin
            responses_seen[sequence_number] = frame.data;
            ->response_seen;
            if (sequence_number >= OWN_SEQUENCE) begin
                if (!own_expected.exists(sequence_number)) begin
                    check(1'b0, $sformatf("response to unknown sequence %04x", sequence_number));
                end else begin
                    index = first_difference(frame.data, own_expected[sequence_number], 1'b0,
                                             own_data_free[sequence_number]);
                    check(index < 0, $sformatf("response %04x differs at byte %0d", sequence_number, index));
                end
            end else if (!expected_response.exists(sequence_number)) begin
                check(1'b0, $sformatf("response to unknown DU sequence %0d", sequence_number));
            end else begin
                index = first_difference(frame.data, expected_response[sequence_number], 1'b0, 1'b0);
                check(index < 0, $sformatf("response %0d differs at byte %0d of %0d%s", sequence_number,
                                           index, frame.data.size(),
                                           byte_pair(frame.data, expected_response[sequence_number], index)));
                responses_compared++;
            end
        end else if (kind == 8'h81) begin
            if (!expected_decision.exists(target)) begin
                check(1'b0, $sformatf("decisions frame for unexpected slot %0d", target));
            end else begin
                expected = expected_decision[target];
                expected[15] = expected_flags(expected[15], frame.data[15], frame.start_time);
                index = first_difference(frame.data, expected, 1'b1, 1'b0);
                check(index < 0, $sformatf("decisions of slot %0d differ at byte %0d of %0d%s", target,
                                           index, frame.data.size(), byte_pair(frame.data, expected, index)));
                check(!decision_time.exists(target), $sformatf("second decisions frame for slot %0d", target));
                decision_time[target] = frame.end_time;
                decision_sequence[target] = sequence_number;
                board_decision_flags[target] = frame.data[15];
                board_decision_start[target] = frame.start_time;
                decisions_compared++;
            end
        end else begin
            check(1'b0, $sformatf("image frame of message type %02x", kind));
        end
    endtask

    initial begin
        forever begin
            EthernetFrame frame;
            while (tx_frames.size() == 0) @(tx_frame_seen);
            frame = tx_frames.pop_front();
            take_tx_frame(frame);
        end
    end

    // What each slot must show. A slot that the lanes lose or that is never
    // sent has no decisions and no slot frame, and one whose weights are
    // dropped, or cut on the links by a link reset, has decisions only.
    typedef enum int {
        SLOT_WHOLE,
        SLOT_LOST,
        SLOT_NO_WEIGHTS
    } slot_rule_t;

    slot_rule_t slot_rule[int];

    function automatic slot_rule_t rule_of(input int target);
        return slot_rule.exists(target) ? slot_rule[target] : SLOT_WHOLE;
    endfunction

    // link frames

    LinkFrame seen[2][$];
    PhySend   first_request[int];
    PhySend   last_request[int];

    for (genvar link = 0; link < 2; link++) begin : gen_collect
        initial begin
            forever begin
                LinkFrame frame;
                while (link_frames[link].size() == 0) @(link_frame_seen[link]);
                frame = link_frames[link].pop_front();
                seen[link].push_back(frame);
            end
        end
    end

    function automatic bit is_fallback(input LinkFrame frame);
        return frame.flags[0];
    endfunction

    // A link reset restarts that link's frame sequence numbers. After a
    // reset of one link alone each link sends its fallback frames on its own
    // time until weights return, the other link one more when a boundary
    // passes before the reset link is served. Frames that start in such a
    // window are left out here and checked by the scenario. After every link
    // reset the sequence numbers keep the difference of the first frame.
    realtime one_link_reset_from[$], one_link_reset_to[$];
    realtime link_reset_rise[2][$], link_reset_fall[2][$];

    function automatic bit in_one_link_reset(input LinkFrame frame);
        foreach (one_link_reset_from[i])
            if (frame.sync_time > one_link_reset_from[i] && frame.sync_time < one_link_reset_to[i]) return 1'b1;
        return 1'b0;
    endfunction

    // Both links must carry the same frames in the same order
    task automatic check_links_together(output real worst_skew_ps);
        LinkFrame kept[2][$];
        int count;
        int next_restart;
        realtime restarts[$];
        logic [15:0] sequence_offset;
        worst_skew_ps = 0;
        next_restart = 0;
        foreach (link_reset_rise[l, r]) restarts.push_back(link_reset_rise[l][r]);
        restarts.sort();
        sequence_offset = '0;
        for (int link = 0; link < 2; link++)
            foreach (seen[link][i]) if (!in_one_link_reset(seen[link][i])) kept[link].push_back(seen[link][i]);
        check(kept[0].size() == kept[1].size(),
              $sformatf("link 0 carried %0d frames and link 1 %0d", kept[0].size(), kept[1].size()));
        count = (kept[0].size() < kept[1].size()) ? kept[0].size() : kept[1].size();
        for (int i = 0; i < count; i++) begin
            LinkFrame a, b;
            real skew;
            a = kept[0][i];
            b = kept[1][i];
            if (next_restart < restarts.size() && a.sync_time > restarts[next_restart]) begin
                while (next_restart < restarts.size() && a.sync_time > restarts[next_restart]) next_restart++;
                if (i > 0) sequence_offset = a.sequence_number - b.sequence_number;
            end
            check(a.target == b.target && a.flags == b.flags && a.length == b.length
                  && a.sequence_number - b.sequence_number == sequence_offset && a.aborted == b.aborted,
                  $sformatf("frame %0d: link 0 slot %0d flags %0h length %0d, link 1 slot %0d flags %0h length %0d",
                            i, a.target, a.flags, a.length, b.target, b.flags, b.length));
            skew = (a.sync_time > b.sync_time) ? a.sync_time - b.sync_time : b.sync_time - a.sync_time;
            if (skew > worst_skew_ps) worst_skew_ps = skew;
        end
        check(worst_skew_ps < 1_000_000.0, $sformatf("links start a frame up to %.1f ns apart",
                                                     worst_skew_ps / 1000.0));
    endtask

    // Every received frame is either a fallback frame or an expected slot frame
    task automatic check_link_frames(input bit every_slot_whole);
        int slot_frames[2][int];
        for (int link = 0; link < 2; link++) begin
            foreach (seen[link][i]) begin
                LinkFrame frame;
                frame = seen[link][i];
                if (frame.aborted) continue;
                check(frame.crc_good, $sformatf("link %0d frame %0d for slot %0d: CRC %08h, computed %08h",
                                                link, i, frame.target, frame.crc_received, frame.crc_computed));
                if (is_fallback(frame)) begin
                    int wrong;
                    wrong = 0;
                    foreach (frame.payload[w]) if (frame.payload[w] != fallback_word(link, frame, w)) wrong++;
                    check(frame.length == 16'd32 && frame.payload.size() == 32 && frame.flags[2]
                          && wrong == 0,
                          $sformatf("link %0d fallback frame %0d: length %0d flags %0h, %0d words off the fallback beam",
                                    link, i, frame.length, frame.flags, wrong));
                end else if (!expected_link[link].exists(int'(frame.target))) begin
                    check(1'b0, $sformatf("link %0d slot frame for unexpected slot %0d", link, frame.target));
                end else begin
                    logic [15:0] expected[$];
                    int wrong, first_wrong;
                    expected = expected_link[link][int'(frame.target)];
                    wrong = 0;
                    first_wrong = -1;
                    for (int w = 0; w < expected.size(); w++) begin
                        if (w >= frame.payload.size() || frame.payload[w] != expected[w]) begin
                            if (first_wrong < 0) first_wrong = w;
                            wrong++;
                        end
                    end
                    check(frame.flags == 16'h0000 && frame.length == 16'(expected.size())
                          && frame.payload.size() == expected.size() && wrong == 0,
                          $sformatf("link %0d slot %0d: flags %0h length %0d, %0d of %0d words differ, first at %0d%s",
                                    link, frame.target, frame.flags, frame.length, wrong, expected.size(),
                                    first_wrong,
                                    (first_wrong >= 0 && first_wrong < frame.payload.size())
                                    ? $sformatf(" (%04h, expected %04h)", frame.payload[first_wrong],
                                                expected[first_wrong]) : ""));
                    if (slot_frames[link].exists(int'(frame.target))) slot_frames[link][int'(frame.target)]++;
                    else slot_frames[link][int'(frame.target)] = 1;
                end
            end
            if (every_slot_whole)
                foreach (slot_targets[n]) begin
                    int whole;
                    whole = slot_frames[link].exists(slot_targets[n]) ? slot_frames[link][slot_targets[n]] : 0;
                    case (rule_of(slot_targets[n]))
                        SLOT_WHOLE:
                            check(whole == 1, $sformatf("link %0d carried slot %0d whole %0d times", link,
                                                        slot_targets[n], whole));
                        default:
                            check(whole == 0, $sformatf("link %0d carried slot %0d whole %0d times, expected none",
                                                        link, slot_targets[n], whole));
                    endcase
                end
            check(receivers_unexpected(link) == 0,
                  $sformatf("link %0d: %0d unexpected words between frames", link, receivers_unexpected(link)));
        end
    endtask

    function automatic int receivers_unexpected(input int link);
        return (link == 0) ? receiver0.unexpected_words : receiver1.unexpected_words;
    endfunction

    function automatic LinkFrame slot_frame(input int link, input int target);
        foreach (seen[link][i])
            if (!seen[link][i].aborted && !is_fallback(seen[link][i]) && int'(seen[link][i].target) == target)
                return seen[link][i];
        return null;
    endfunction

    // Latency from the last request byte to the last weight word on both links
    task automatic report_latency();
        realtime previous_end;
        real     worst;
        int      count;
        previous_end = 0;
        worst = 0;
        count = 0;
        $display("slot   last request (us)   last weight (us)   latency (us)   interval (us)");
        foreach (slot_targets[n]) begin
            LinkFrame a, b;
            realtime last_word, latency;
            int target;
            target = slot_targets[n];
            if (rule_of(target) != SLOT_WHOLE) continue;
            a = slot_frame(0, target);
            b = slot_frame(1, target);
            if (a == null || b == null || !last_request.exists(target) || !last_request[target].done) begin
                check(1'b0, $sformatf("slot %0d: no latency, a link frame or the requests are missing", target));
                continue;
            end
            last_word = (a.last_payload_time > b.last_payload_time) ? a.last_payload_time : b.last_payload_time;
            latency = last_word - last_request[target].end_time;
            $display("%5d   %17.3f   %16.3f   %12.3f   %13s", target, last_request[target].end_time / 1.0e6,
                     last_word / 1.0e6, latency / 1.0e6,
                     previous_end > 0 ? $sformatf("%.3f", (last_word - previous_end) / 1.0e6) : "-");
            check(latency > 0 && latency <= LATENCY_BOUND_PS,
                  $sformatf("slot %0d latency %.3f us against the 1,500 us bound", target, latency / 1.0e6));
            if (latency > worst) worst = latency;
            previous_end = last_word;
            count++;
        end
        if (count > 0) note($sformatf("worst latency %.3f us over %0d slots, slot period %.3f us",
                                      worst / 1.0e6, count, SLOT_PS / 1.0e6));
    endtask

    // local time once locked

    TimingEvent lock_pulse;

    function automatic TimingEvent pulse_before(input realtime when);
        TimingEvent found;
        found = null;
        foreach (pps_sent[i]) if (pps_sent[i].time_ps <= when) found = pps_sent[i];
        return found;
    endfunction

    // slot number = seconds x slots per second + slot in second, low 16 bits
    function automatic int local_slot(input TimingEvent pulse, input longint cycle);
        longint slots;
        slots = longint'(pulse.seconds_word) * SLOTS_PER_SECOND + (cycle - pulse.cycle) / SLOT_CYCLES;
        return int'(slots & 64'hFFFF);
    endfunction

    function automatic int slots_until(input int from, input int to);
        return int'(16'(to - from)) >= 32768 ? int'(16'(to - from)) - 65536 : int'(16'(to - from));
    endfunction

    // seconds word of the first PPS, so that lock comes just ahead of the case
    function automatic logic [47:0] first_seconds_word(input int first_slot);
        for (int margin = PACE_SLOTS + 1; margin < PACE_SLOTS + 1 + SLOTS_PER_SECOND + 2; margin++)
            for (longint word = 1; word < 3 * 65536; word++)
                if (((word * SLOTS_PER_SECOND) & 64'hFFFF) == longint'(16'(first_slot - margin)))
                    return 48'(word - 1);
        return 48'd1000;
    endfunction

    task automatic wait_for_lock(input realtime limit_ps, output bit locked);
        logic [31:0] status;
        bit ok;
        realtime start;
        start = $realtime;
        locked = 1'b0;
        while ($realtime - start < limit_ps) begin
            read_register(16'h0003, status, ok);
            check(ok, "STATUS read answered");
            if (!ok) return;
            if (status[4] && !status[5]) begin
                locked = 1'b1;
                lock_pulse = pulse_before($realtime);
                note($sformatf("reference good, STATUS %08h, lock on the PPS of seconds %0d", status,
                               lock_pulse == null ? -1 : longint'(lock_pulse.seconds_word)));
                return;
            end
            #(SLOT_PS / 4.0);
        end
    endtask

    task automatic wait_until_slot(input int slot, input realtime step_ps = SLOT_PS / 20.0);
        while (slots_until(local_slot(lock_pulse, endpoint.cycle), slot) > 0) #(step_ps);
    endtask

    // scenario steps

    task automatic power_up();
        phy_queue.delete();
        #(2_000_000.0);
        board_reset_n = 1'b1;
        wait (phy_reset_n === 1'b1);
        note("PHY out of reset");
        // link up, then the run of good rx_clk toggles that releases rx
        #(20_000_000.0);
    endtask

    // The configuration frames of the case, with a bad-FCS copy of the
    // settings frame ahead of the good one and a stall before the commit.
    // A register frame of 180 operations takes longer to execute than to
    // receive, so we wait for each response as a DU would.
    task automatic send_configuration();
        PhySend item;
        bit arrived;
        for (int i = 0; i < du_frames.size(); i++) begin
            if (du_types[i] != 2) continue;
            if (i == du_frames.size() - 1 || du_types[i + 1] != 2) begin
                item = du_item(i, "commit");
                item.gap_bytes = 2_500;
            end else if (i + 2 < du_frames.size() && du_types[i + 2] != 2) begin
                item = du_item(i, "settings, bad FCS");
                item.corrupt_fcs = 1'b1;
                send(item);
                item = du_item(i, "settings");
            end else begin
                item = du_item(i, $sformatf("register frame %0d", i));
            end
            send(item);
            wait_response(frame_sequence(item), 200_000_000.0, arrived);
            check(arrived, $sformatf("%s answered", item.label));
        end
    endtask

    // rx reset while a long frame is on the wire, then a second rx reset
    // with a read that starts in the first rx_clk cycle after it ends
    task automatic rx_resets();
        operation_t reset_write[$], filler[$], first_read[$];
        PhySend control, bulk, second_control, access;
        realtime hit;
        int rises_before;
        bit arrived;

        reset_write.push_back('{8'h01, 16'h0002, 32'h0000_0001});
        for (int i = 0; i < 180; i++) filler.push_back('{8'h02, 16'h0000, 32'h0});
        first_read.push_back('{8'h02, 16'h0000, 32'h0});
        first_read.push_back('{8'h02, 16'h0003, 32'h0});

        rises_before = rx_reset_rise.size();
        control = register_frame(reset_write, "rx reset");
        bulk = register_frame(filler, "frame cut by the rx reset");
        own_may_drop[frame_sequence(bulk)] = 1'b1;
        send(control);
        send(bulk);
        wait_sent(bulk);
        #(2_000_000.0);
        check(rx_reset_rise.size() == rises_before + 1,
              $sformatf("%0d rx resets after the first CONTROL write", rx_reset_rise.size() - rises_before));
        if (rx_reset_rise.size() > rises_before) begin
            hit = rx_reset_rise[rises_before];
            check(hit > bulk.start_time && hit < bulk.end_time,
                  $sformatf("rx reset at %.3f us, frame on the wire from %.3f to %.3f us", hit / 1.0e6,
                            bulk.start_time / 1.0e6, bulk.end_time / 1.0e6));
        end
        wait_response(frame_sequence(bulk), 20_000_000.0, arrived);
        check(!arrived, "frame cut by the rx reset is not answered");

        rises_before = rx_reset_rise.size();
        second_control = register_frame(reset_write, "second rx reset");
        access = register_frame(first_read, "first cycle after rx reset", 1'b1);
        access.gated = 1'b1;
        gate_armed = 1'b0;
        arm_on_reset = 1'b1;
        send(second_control);
        send(access);
        wait_sent(access);
        check(rx_reset_fall.size() > rises_before && access.preamble_time > rx_reset_fall[rx_reset_fall.size() - 1],
              "access starts after the second rx reset");
        if (rx_reset_fall.size() > 0) begin
            realtime lead;
            lead = access.preamble_time - rx_reset_fall[rx_reset_fall.size() - 1];
            check(lead > 0 && lead < 8_100.0,
                  $sformatf("first preamble nibble %.3f ns after the rx reset ended", lead / 1000.0));
        end
        gate_armed = 1'b0;
        arm_on_reset = 1'b0;
        wait_response(frame_sequence(access), 20_000_000.0, arrived);
        check(arrived, "read in the first cycle after the rx reset is answered");
    endtask

    // The requests of one slot, with a bad-FCS copy of the first frame
    // ahead of it and a stall between the carriers
    task automatic send_requests(input int target, input bit with_errors);
        PhySend item, last;
        int carrier_seen;
        carrier_seen = -1;
        last = null;
        for (int i = 0; i < du_frames.size(); i++) begin
            if (du_types[i] != 1 || du_targets[i] != target) continue;
            if (with_errors && carrier_seen < 0) begin
                item = du_item(i, $sformatf("slot %0d request, bad FCS", target));
                item.corrupt_fcs = 1'b1;
                send(item);
            end
            item = du_item(i, $sformatf("slot %0d request %0d", target, i));
            if (with_errors && carrier_seen == 0 && du_frames[i][20] == 8'h01) item.gap_bytes = 1_250;
            carrier_seen = du_frames[i][20];
            send(item);
            if (last == null) first_request[target] = item;
            last = item;
        end
        check(last != null, $sformatf("case has requests for slot %0d", target));
        if (last != null) last_request[target] = last;
    endtask

    task automatic wait_for_slot_frames(input realtime limit_ps, input int first_slots = -1);
        realtime start;
        start = $realtime;
        while ($realtime - start < limit_ps) begin
            bit all;
            all = 1'b1;
            foreach (slot_targets[n]) begin
                slot_rule_t rule;
                if (first_slots >= 0 && n >= first_slots) break;
                rule = rule_of(slot_targets[n]);
                if (rule == SLOT_WHOLE
                    && (slot_frame(0, slot_targets[n]) == null || slot_frame(1, slot_targets[n]) == null))
                    all = 1'b0;
                if (rule != SLOT_LOST && !decision_time.exists(slot_targets[n]))
                    all = 1'b0;
            end
            if (all) return;
            #(SLOT_PS / 10.0);
        end
        note("time-out waiting for the slot frames and decisions");
    endtask

    task automatic check_responses();
        foreach (slot_targets[n])
            if (rule_of(slot_targets[n]) == SLOT_LOST)
                check(!decision_time.exists(slot_targets[n]),
                      $sformatf("no decisions frame of slot %0d", slot_targets[n]));
            else
                check(decision_time.exists(slot_targets[n]),
                      $sformatf("decisions frame of slot %0d", slot_targets[n]));
        foreach (expected_response[sequence_number])
            check(responses_seen.exists(sequence_number), $sformatf("DU frame %0d answered", sequence_number));
        foreach (own_expected[sequence_number])
            if (!own_may_drop.exists(sequence_number))
                check(responses_seen.exists(sequence_number), $sformatf("own frame %04x answered", sequence_number));
    endtask

    // scenarios

    task automatic run_traffic(input bit with_errors, input realtime pace_step_ps = SLOT_PS / 20.0);
        bit locked;
        realtime limit;

        power_up();
        if (with_errors) short_resets_before_lock();
        fork
            send_status_words();
        join_none
        send_configuration();
        if (with_errors) rx_resets();

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;
        if (with_errors) check_short_lock();
        check_time_registers();
        check_status_words();

        foreach (slot_targets[n]) begin
            int now;
            wait_until_slot(slot_targets[n] - PACE_SLOTS, pace_step_ps);
            now = local_slot(lock_pulse, endpoint.cycle);
            check(slots_until(now, slot_targets[n]) > setting["cutoff_lead"],
                  $sformatf("slot %0d requests sent in local slot %0d", slot_targets[n], now));
            send_requests(slot_targets[n], with_errors && n == 0);
        end

        limit = (PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS;
        wait_for_slot_frames(limit);
        if (with_errors) begin
            one_link_alone(0, -1);
            one_link_alone(1, -1);
        end
        #(SLOT_PS);
        dump_counters();
        check_counters();
    endtask

    // slot acceptances as lane control reports them on tx_clk
    realtime accepted_times[$];

    always @(posedge dut.tx_clk) if (dut.slot_accepted === 1'b1) accepted_times.push_back($realtime);

    function automatic int accepted_before(input realtime when);
        int count;
        count = 0;
        foreach (accepted_times[i]) if (accepted_times[i] < when) count++;
        return count;
    endfunction

    // Slot rate at the real period. Each slot's first request must leave one
    // slot after the one before, the lanes must take each slot within a slot
    // of its last request byte, and the last weight words must come in slot
    // order, at least one slot frame apart.
    task automatic check_rate();
        realtime previous_pace, previous_word;
        real     worst_accept;
        int      count;
        check(accepted_times.size() == slot_targets.size(),
              $sformatf("%0d acceptances for %0d slots", accepted_times.size(), slot_targets.size()));
        previous_pace = 0;
        previous_word = 0;
        worst_accept = 0;
        count = 0;
        $display("slot   candidates   first request (us)   pace (us)   accepted after last request (us)");
        foreach (slot_targets[n]) begin
            LinkFrame a, b;
            realtime pace, accept, last_word;
            int target;
            target = slot_targets[n];
            if (!first_request.exists(target) || !last_request.exists(target) || n >= accepted_times.size()) begin
                check(1'b0, $sformatf("slot %0d: no rate figures, its requests or acceptance are missing", target));
                continue;
            end
            pace = previous_pace > 0 ? first_request[target].start_time - previous_pace : 0;
            accept = accepted_times[n] - last_request[target].end_time;
            $display("%5d   %2d + %-2d      %18.3f   %9s   %32.3f", target,
                     candidates_of(target, 0), candidates_of(target, 1),
                     first_request[target].start_time / 1.0e6,
                     previous_pace > 0 ? $sformatf("%.3f", pace / 1.0e6) : "-", accept / 1.0e6);
            if (previous_pace > 0)
                check(pace > SLOT_PS - 2_000_000.0 && pace < SLOT_PS + 2_000_000.0,
                      $sformatf("slot %0d requests %.3f us after the slot before, against one slot of %.3f us",
                                target, pace / 1.0e6, SLOT_PS / 1.0e6));
            check(accept > 0 && accept <= SLOT_PS,
                  $sformatf("slot %0d accepted %.3f us after its last request byte, against one slot", target,
                            accept / 1.0e6));
            if (accept > worst_accept) worst_accept = accept;
            a = slot_frame(0, target);
            b = slot_frame(1, target);
            if (a != null && b != null) begin
                last_word = (a.last_payload_time > b.last_payload_time) ? a.last_payload_time : b.last_payload_time;
                if (previous_word > 0)
                    check(last_word - previous_word >= SLOT_FRAME_PS,
                          $sformatf("slot %0d last weight word %.3f us after the slot before", target,
                                    (last_word - previous_word) / 1.0e6));
                previous_word = last_word;
            end
            previous_pace = first_request[target].start_time;
            count++;
        end
        note($sformatf("%0d slots at one per %.3f us, accepted at most %.3f us after their last request byte",
                       count, SLOT_PS / 1.0e6, worst_accept / 1.0e6));
    endtask

    // the noise load that the case writes
    task automatic check_noise_registers(input bit zero_allowed = 1'b0);
        logic [31:0] value[2];
        bit ok[2];
        int expected[2];
        expected[0] = setting.exists("noise") ? setting["noise"] : 0;
        expected[1] = setting.exists("noise1") ? setting["noise1"] : expected[0];
        for (int carrier = 0; carrier < 2; carrier++) begin
            read_register(16'h0006 + 16'(carrier), value[carrier], ok[carrier]);
            check(ok[carrier] && value[carrier] == 32'(expected[carrier]) && (zero_allowed || value[carrier] != 0),
                  $sformatf("NOISE%0d reads %0d, case %0d%s", carrier, value[carrier], expected[carrier],
                            zero_allowed ? "" : ", must be nonzero"));
        end
    endtask

    function automatic bit closes_slot(input int index);
        return index >= 0 && du_types[index] == 1 && du_frames[index][15][0] && du_frames[index][20] == 8'h01;
    endfunction

    // The case's frames from first to last in their order. The first
    // request of a slot waits for that slot's pace, and every register frame
    // is answered before the next frame goes. The lanes take the settings
    // when they accept a slot, which can be tens of microseconds after its
    // last byte while they finish the slot before, and nothing at the ports
    // shows it. A register frame right after a slot's last request therefore
    // waits until the bench sees that acceptance inside the image, since the
    // case expects the slot to keep the old settings.
    task automatic play_frames(input int first, input int last, input bit paced);
        int target, slots_closed;
        target = -1;
        slots_closed = 0;
        for (int i = first; i < last; i++) begin
            PhySend item;
            if (du_types[i] == 1) begin
                if (paced && du_targets[i] != target) begin
                    int now;
                    wait_until_slot(du_targets[i] - PACE_SLOTS);
                    now = local_slot(lock_pulse, endpoint.cycle);
                    check(slots_until(now, du_targets[i]) > setting["cutoff_lead"],
                          $sformatf("slot %0d requests sent in local slot %0d", du_targets[i], now));
                end
                target = du_targets[i];
                item = du_item(i, $sformatf("slot %0d request %0d", target, i));
                send(item);
                if (closes_slot(i)) begin
                    last_request[target] = item;
                    slots_closed++;
                end
            end else begin
                bit arrived;
                item = du_item(i, $sformatf("register frame %0d", i));
                if (closes_slot(i - 1)) begin
                    realtime start;
                    start = $realtime;
                    while (accepted_times.size() < slots_closed && $realtime - start < 2.0 * SLOT_PS)
                        #(100_000.0);
                    check(accepted_times.size() == slots_closed,
                          $sformatf("lanes accepted slot %0d before %s (%0d acceptances for %0d slots)", target,
                                    item.label, accepted_times.size(), slots_closed));
                    if (accepted_times.size() > 0 && last_request.exists(target))
                        note($sformatf("slot %0d accepted %.3f us after its last request", target,
                                       (accepted_times[accepted_times.size() - 1] - last_request[target].end_time)
                                       / 1.0e6));
                end
                send(item);
                wait_sent(item);
                wait_response(frame_sequence(item), 200_000_000.0, arrived);
                check(arrived, $sformatf("%s answered", item.label));
            end
        end
    endtask

    // Worst pairs of slots. The first slot of a pair waits for its pace
    // point, and the second one's requests are queued with it, so that they
    // follow on the wire after one inter-frame gap.
    task automatic run_latency();
        bit locked;
        realtime limit;

        power_up();
        fork
            send_status_words();
        join_none
        send_configuration();

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;
        check_time_registers();
        check_status_words();

        foreach (slot_targets[n]) begin
            int target, now;
            target = slot_targets[n];
            if (!latency_behind[target]) wait_until_slot(target - PACE_SLOTS, 1_000_000.0);
            now = local_slot(lock_pulse, endpoint.cycle);
            check(slots_until(now, target) > setting["cutoff_lead"],
                  $sformatf("slot %0d requests sent in local slot %0d", target, now));
            send_requests(target, 1'b0);
        end

        limit = (PACE_SLOTS + 4) * SLOT_PS + LATENCY_BOUND_PS;
        wait_for_slot_frames(limit);
        #(SLOT_PS);
        dump_counters();
        check_counters();
    endtask

    // Latency of every slot against the model. A slot's latency runs from
    // its last request byte to the later of its last weight word on both
    // links and the end of its decisions frame. A bad input holds each slot
    // to the model's figure for the slot alone, in place of both the
    // model's figure and the 1,500 us bound, which every slot sent right
    // behind another must exceed.
    task automatic check_latency_model();
        real worst_margin, worst_latency, limit_us;
        worst_margin = 1.0e9;
        worst_latency = 0;
        check(accepted_times.size() == slot_targets.size(),
              $sformatf("%0d acceptances for %0d slots", accepted_times.size(), slot_targets.size()));
        $display("slot   candidates   behind   gap (us)   accepted after (us)   decisions (us)   latency (us)   model (us)   to model (us)   to 1,500 us");
        foreach (slot_targets[n]) begin
            LinkFrame a, b;
            realtime last_word, done, latency, gap, accept, decisions;
            real bound;
            int target;
            target = slot_targets[n];
            a = slot_frame(0, target);
            b = slot_frame(1, target);
            if (a == null || b == null || !last_request.exists(target) || !decision_time.exists(target)
                || n >= accepted_times.size()) begin
                check(1'b0, $sformatf("slot %0d: no latency, a frame, its requests or its acceptance are missing",
                                      target));
                continue;
            end
            last_word = (a.last_payload_time > b.last_payload_time) ? a.last_payload_time : b.last_payload_time;
            done = (decision_time[target] > last_word) ? decision_time[target] : last_word;
            latency = done - last_request[target].end_time;
            decisions = decision_time[target] - last_request[target].end_time;
            accept = accepted_times[n] - last_request[target].end_time;
            gap = 0;
            if (latency_behind[target]) begin
                int previous;
                previous = slot_targets[n - 1];
                gap = first_request[target].start_time - last_request[previous].end_time;
                check(gap > 0 && gap < 1_000_000.0,
                      $sformatf("slot %0d requests start %.3f us after slot %0d's last byte", target, gap / 1.0e6,
                                previous));
            end
            bound = bad_input ? latency_alone_us[target] : latency_model_us[target];
            $display("%5d   %2d + %-2d      %-6s   %8s   %19.3f   %14.3f   %12.3f   %10.1f   %13.1f   %11.1f",
                     target, candidates_of(target, 0), candidates_of(target, 1),
                     latency_behind[target] ? "yes" : "", latency_behind[target] ? $sformatf("%.3f", gap / 1.0e6) : "-",
                     accept / 1.0e6, decisions / 1.0e6, latency / 1.0e6, bound, bound - latency / 1.0e6,
                     LATENCY_BOUND_PS / 1.0e6 - latency / 1.0e6);
            check(latency / 1.0e6 <= bound,
                  $sformatf("slot %0d latency %.3f us against the model's %.1f us%s", target, latency / 1.0e6, bound,
                            bad_input ? " for the slot alone" : ""));
            limit_us = bad_input ? latency_alone_us[target] : LATENCY_BOUND_PS / 1.0e6;
            check(latency > 0 && latency / 1.0e6 <= limit_us,
                  $sformatf("slot %0d latency %.3f us against the %.1f us bound", target, latency / 1.0e6,
                            limit_us));
            if (bound - latency / 1.0e6 < worst_margin) worst_margin = bound - latency / 1.0e6;
            if (latency / 1.0e6 > worst_latency) worst_latency = latency / 1.0e6;
        end
        note($sformatf("worst latency %.3f us, smallest margin to the model %.3f us", worst_latency, worst_margin));
    endtask

    // Settings written during traffic, with the steps of settings.svh
    task automatic run_settings();
        bit locked;
        int first_request;

        power_up();
        first_request = 0;
        while (first_request < du_frames.size() && du_types[first_request] != 1) first_request++;
        play_frames(0, first_request, 1'b0);

        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;
        settings_steps(first_request);
    endtask

    // domain resets as the image sees them
    realtime dp_reset_rise[$], dp_reset_fall[$];
    realtime tim_reset_rise[$], tim_reset_fall[$];
    realtime first_weight_write = 0;

    always @(posedge dut.dp_reset) begin
        dp_reset_rise.push_back($realtime);
        first_weight_write = 0;
    end
    always @(negedge dut.dp_reset) dp_reset_fall.push_back($realtime);
    always @(posedge dut.sclk_left_reset) link_reset_rise[0].push_back($realtime);
    always @(negedge dut.sclk_left_reset) link_reset_fall[0].push_back($realtime);
    always @(posedge dut.sclk_right_reset) link_reset_rise[1].push_back($realtime);
    always @(negedge dut.sclk_right_reset) link_reset_fall[1].push_back($realtime);
    always @(posedge dut.tim_reset) tim_reset_rise.push_back($realtime);
    always @(negedge dut.tim_reset) tim_reset_fall.push_back($realtime);
    always @(posedge dut.dp_clk) if (dut.weight_wr_en === 1'b1 && first_weight_write == 0) first_weight_write = $realtime;

    task automatic write_control(input logic [31:0] value, input string label);
        operation_t operations[$];
        PhySend item;
        bit arrived;
        operations.push_back('{8'h01, 16'h0002, value});
        item = register_frame(operations, label);
        send(item);
        wait_response(frame_sequence(item), 200_000_000.0, arrived);
        check(arrived, $sformatf("%s answered", label));
    endtask

    task automatic send_paced(input int target);
        int now;
        wait_until_slot(target - PACE_SLOTS);
        now = local_slot(lock_pulse, endpoint.cycle);
        check(slots_until(now, target) > setting["cutoff_lead"],
              $sformatf("slot %0d requests sent in local slot %0d", target, now));
        send_requests(target, 1'b0);
    endtask

    task automatic wait_accepted(input int count, input realtime limit_ps, output bit accepted);
        realtime start;
        start = $realtime;
        while (accepted_times.size() < count && $realtime - start < limit_ps) #(100_000.0);
        accepted = accepted_times.size() >= count;
    endtask

    task automatic wait_both_sent(input int target, input realtime limit_ps);
        realtime start;
        start = $realtime;
        while ((slot_frame(0, target) == null || slot_frame(1, target) == null) && $realtime - start < limit_ps)
            #(1_000_000.0);
        check(slot_frame(0, target) != null && slot_frame(1, target) != null,
              $sformatf("slot %0d sent on both links", target));
    endtask

    // Each domain reset alone in mid-traffic: the lanes while a slot
    // computes, both links while a slot frame is in its payload, and slot
    // timing between frames. The slots before and after each one must be
    // computed and sent as the model says.
    task automatic run_resets();
        bit locked, accepted;
        int first_request, t[$], events, aborted[2], between[2], single[2], resets_before;
        int link_resets_before[2];
        logic [31:0] dropped_before, dropped_after;
        realtime reset_at, start;

        t = slot_targets;
        check(t.size() >= RESETS_SLOTS, $sformatf("resets case has %0d slots, needs %0d", t.size(), RESETS_SLOTS));
        if (t.size() < RESETS_SLOTS) return;
        power_up();
        first_request = 0;
        while (first_request < du_frames.size() && du_types[first_request] != 1) first_request++;
        play_frames(0, first_request, 1'b0);
        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;

        send_paced(t[0]);

        // lane reset while the next slot computes
        send_paced(t[1]);
        wait_accepted(2, SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slot %0d", t[1]));
        #(40_000_000.0);
        check(!decision_time.exists(t[1]), $sformatf("slot %0d still in the lanes at the lane reset", t[1]));
        read_dropped("before the lane reset", dropped_before);
        resets_before = dp_reset_fall.size();
        write_control(32'h0000_0002, "lane reset");
        check(dp_reset_rise.size() == resets_before + 1 && dp_reset_fall.size() == resets_before + 1,
              $sformatf("%0d lane resets by CONTROL bit 1", dp_reset_fall.size() - resets_before));
        // The bad input expects the lost slot whole.
        if (!bad_input) slot_rule[t[1]] = SLOT_LOST;
        // The bad input expects no count, as if the slot were dropped only
        // when its decisions area is needed.
        read_dropped("after the lane reset", dropped_after);
        check(dropped_after - dropped_before == 32'(!bad_input),
              $sformatf("0x001D grew by %0d at the lane reset, for slot %0d in the lanes", dropped_after - dropped_before,
                        t[1]));

        // A slot that closes in the guard time waits for its end, then
        // computes whole. The guard is 20,000 dp_clk cycles.
        send_requests(t[2], 1'b0);
        wait_accepted(3, 4.0 * SLOT_PS, accepted);
        check(accepted, $sformatf("lanes accepted slot %0d after the guard time", t[2]));
        if (dp_reset_fall.size() > resets_before) begin
            realtime fall;
            fall = dp_reset_fall[dp_reset_fall.size() - 1];
            start = $realtime;
            while (first_weight_write == 0 && $realtime - start < 4.0 * SLOT_PS) #(1_000_000.0);
            check(first_weight_write - fall > 20_000 * 10_666.0 * 0.999,
                  $sformatf("first link buffer write %.3f us after the lane reset", (first_weight_write - fall) / 1.0e6));
            note($sformatf("lane reset: slot %0d accepted %.3f us and first link buffer write %.3f us after it ended",
                           t[2], (accepted_times[accepted_times.size() - 1] - fall) / 1.0e6,
                           (first_weight_write - fall) / 1.0e6));
        end
        send_paced(t[3]);

        // link reset while a slot frame is in its payload on both links
        send_paced(t[4]);
        start = $realtime;
        while (!(receiver0.in_payload && receiver1.in_payload && int'(receiver0.current_target) == t[4]
                 && int'(receiver1.current_target) == t[4]) && $realtime - start < 6.0 * SLOT_PS)
            #(200_000.0);
        check(receiver0.in_payload && receiver1.in_payload, $sformatf("slot %0d frame in its payload", t[4]));
        #(10_000_000.0);
        aborted = '{receiver0.frames_aborted, receiver1.frames_aborted};
        between = '{receiver0.abort_words_between, receiver1.abort_words_between};
        single  = '{receiver0.single_aborts, receiver1.single_aborts};
        reset_at = $realtime;
        link_resets_before = '{link_reset_rise[0].size(), link_reset_rise[1].size()};
        write_control(32'h0000_0004, "link reset");
        #(20_000_000.0);
        slot_rule[t[4]] = SLOT_NO_WEIGHTS;
        for (int link = 0; link < 2; link++) begin
            LinkFrame cut;
            check(link_reset_rise[link].size() == link_resets_before[link] + 1,
                  $sformatf("link %0d reset %0d times by CONTROL bit 2", link,
                            link_reset_rise[link].size() - link_resets_before[link]));
            cut = first_frame_after(link, reset_at - 60_000_000.0);
            check(cut != null && cut.aborted && int'(cut.target) == t[4],
                  $sformatf("link %0d frame of slot %0d cut by the link reset", link, t[4]));
        end
        // The payload ends on the first abort word and the second is seen
        // between frames. The bad input expects both between frames.
        check(receiver0.frames_aborted == aborted[0] + 1 && receiver1.frames_aborted == aborted[1] + 1
              && receiver0.abort_words_between == between[0] + 1 + int'(bad_input)
              && receiver1.abort_words_between == between[1] + 1 + int'(bad_input)
              && receiver0.single_aborts == single[0] && receiver1.single_aborts == single[1],
              $sformatf("two abort words on each link after the link reset (aborted %0d %0d, between %0d %0d, single %0d %0d)",
                        receiver0.frames_aborted - aborted[0], receiver1.frames_aborted - aborted[1],
                        receiver0.abort_words_between - between[0], receiver1.abort_words_between - between[1],
                        receiver0.single_aborts - single[0], receiver1.single_aborts - single[1]));
        send_paced(t[5]);
        wait_both_sent(t[5], 6.0 * SLOT_PS);
        for (int link = 0; link < 2; link++) begin
            LinkFrame cut, after;
            cut = first_frame_after(link, reset_at - 60_000_000.0);
            after = (cut == null) ? null : first_frame_after(link, cut.sync_time);
            check(after != null && !after.aborted && after.crc_good && is_fallback(after)
                  && after.flags == 16'h0005,
                  $sformatf("link %0d sends the marked fallback frame whole after the link reset", link));
            if (cut != null && after != null)
                note($sformatf("link reset: link %0d cut slot %0d %.3f us into its frame, next frame slot %0d flags %0h length %0d",
                               link, cut.target, (link_reset_rise[link][link_reset_rise[link].size() - 1] - cut.sync_time)
                               / 1.0e6, after.target, after.flags, after.length));
        end

        // tim reset between frames, then a slot after the recovery
        events = timing_events.size();
        resets_before = tim_reset_rise.size();
        write_control(32'h0000_0008, "tim reset");
        check(tim_reset_rise.size() == resets_before + 1,
              $sformatf("%0d tim resets by CONTROL bit 3", tim_reset_rise.size() - resets_before));
        if (tim_reset_rise.size() > resets_before) begin
            TimingEvent event_seen;
            event_seen = new;
            event_seen.kind = FAULT_NONE;
            event_seen.time_ps = tim_reset_rise[tim_reset_rise.size() - 1];
            timing_events.push_back(event_seen);
            observe_fault("tim reset", events, 1'b0, 0, 1'b0);
            if (fault_results.size() > 0)
                note($sformatf("tim reset: marked %.3f and %.3f us after it, good PPS %.3f us after it",
                               fault_results[0].mark_ps[0] / 1.0e6, fault_results[0].mark_ps[1] / 1.0e6,
                               fault_results[0].recovery_ps / 1.0e6));
        end
        for (int n = 6; n < 9; n++) begin
            if (slots_until(local_slot(lock_pulse, endpoint.cycle), t[n]) <= PACE_SLOTS) begin
                note($sformatf("slot %0d not sent, its time passed during the recovery", t[n]));
                slot_rule[t[n]] = SLOT_LOST;
                continue;
            end
            send_paced(t[n]);
        end

        // Link 0 alone reset while a slot frame is in its payload on both
        // links. Link 1 must be aborted at once, both links must hold the
        // marked fallback for that slot, and weights return at the next
        // boundary.
        check(slots_until(local_slot(lock_pulse, endpoint.cycle), t[9]) > PACE_SLOTS,
              $sformatf("slot %0d can still be sent for the reset of link 0 alone", t[9]));
        send_paced(t[9]);
        one_link_alone(0, t[9]);

        // Every slot sent so far is out within a few slots. A longer wait
        // would only hold up a bad input's run, which then runs short of slots.
        wait_for_slot_frames(8.0 * SLOT_PS, 10);
        #(SLOT_PS);
        dump_counters();
        begin
            int decided;
            decided = 0;
            for (int n = 0; n < 10; n++) if (rule_of(t[n]) != SLOT_LOST) decided++;
            check(counters[1] == 0 && counters[3] == 0 && counters[4] == 0 && counters[5] == 0 && counters[6] == 0,
                  "no request had a bad FCS, broke a header rule or came late, without a buffer or out of order");
            check(counters[7] == 32'(decided) && counters[13] == 1,
                  $sformatf("%0d slots decided for %0d expected, %0d slots dropped for the one lost in the lane reset",
                            counters[7], decided, counters[13]));
        end

        more_resets(t);
    endtask

    // two good words and one with a bad stop bit on each status pair
    task automatic send_status_words();
        fork
            begin
                status_sender0.send_word(16'hC35A, 1'b1);
                status_word_sent(0, 16'hC35A, 1'b1);
                status_sender0.send_word(16'h0F0F, 1'b0);
                status_word_sent(0, 16'h0F0F, 1'b0);
                status_sender0.send_word(16'h5A01, 1'b1);
                status_word_sent(0, 16'h5A01, 1'b1);
            end
            begin
                status_sender1.send_word(16'h3CA5, 1'b1);
                status_word_sent(1, 16'h3CA5, 1'b1);
                status_sender1.send_word(16'hF0F0, 1'b0);
                status_word_sent(1, 16'hF0F0, 1'b0);
                status_sender1.send_word(16'hA502, 1'b1);
                status_word_sent(1, 16'hA502, 1'b1);
            end
        join
    endtask

    task automatic check_status_words();
        logic [31:0] value[2];
        bit ok[2];
        read_register(16'h001E, value[0], ok[0]);
        read_register(16'h001F, value[1], ok[1]);
        check(ok[0] && value[0] == 32'h0201_5A01, $sformatf("link 0 status register %08h, expected 02015a01", value[0]));
        check(ok[1] && value[1] == 32'h0201_A502, $sformatf("link 1 status register %08h, expected 0201a502", value[1]));
    endtask

    // event counters of the interface page, printed and checked
    logic [31:0] counters[14];

    task automatic dump_counters();
        string names[14] = '{"frames accepted", "bad FCS", "dropped", "header rule", "late requests",
                             "no buffer", "out of order", "slots decided", "slot frames", "reference faults",
                             "recovery PPS", "returns from fallback", "weights not sent", "decisions dropped"};
        for (int i = 0; i < 14; i++) begin
            bit ok;
            read_register(16'h0010 + 16'(i), counters[i], ok);
            check(ok, $sformatf("counter %04h answered", 16'h0010 + i));
            note($sformatf("counter %04h %-22s %0d", 16'h0010 + i, names[i], counters[i]));
        end
    endtask

    task automatic check_counters();
        check(counters[1] == 32'(bad_fcs_sent), $sformatf("bad FCS counter %0d, %0d sent", counters[1],
                                                          bad_fcs_sent));
        check(counters[3] == 0 && counters[4] == 0 && counters[5] == 0 && counters[6] == 0,
              "no request broke a header rule or came late, without a buffer or out of order");
        check(counters[7] == 32'(slot_targets.size()) && counters[8] == 32'(slot_targets.size())
              && counters[12] == 0 && counters[13] == 0,
              $sformatf("%0d slots decided and %0d slot frames, %0d not sent, %0d decisions dropped",
                        counters[7], counters[8], counters[12], counters[13]));
    endtask

    task automatic check_time_registers();
        logic [31:0] high, low, slot;
        bit ok_high, ok_low, ok_slot;
        TimingEvent pulse;
        longint cycle;
        read_register(16'h0020, high, ok_high);
        read_register(16'h0021, low, ok_low);
        read_register(16'h0022, slot, ok_slot);
        pulse = pulse_before($realtime);
        cycle = endpoint.cycle;
        check(ok_high && ok_low && ok_slot && pulse != null, "TIME registers answered");
        if (pulse != null)
            check({high[15:0], low} == pulse.seconds_word
                  && slot[9:0] <= 10'((cycle - pulse.cycle) / SLOT_CYCLES)
                  && slot[9:0] + 10'd1 >= 10'((cycle - pulse.cycle) / SLOT_CYCLES),
                  $sformatf("TIME %0d s slot %0d, endpoint at %0d s slot %0d", {high[15:0], low}, slot[9:0],
                            pulse.seconds_word, (cycle - pulse.cycle) / SLOT_CYCLES));
    endtask

    // reference faults

    function automatic void add_fault(input fault_kind_t kind, input int second, input longint cycle,
                                      input longint amount);
        TimingFault fault;
        fault = new;
        fault.kind = kind;
        fault.second = second;
        fault.cycle = cycle;
        fault.amount = amount;
        timing_faults.push_back(fault);
    endfunction

    // the next PPS that is far enough ahead to be planned
    function automatic int next_pulse_index();
        longint boundary;
        boundary = endpoint.FIRST_PPS_CYCLE + longint'(endpoint.next_second) * SECOND_CYCLES;
        return (boundary - endpoint.cycle > 2_000) ? endpoint.next_second : endpoint.next_second + 1;
    endfunction

    function automatic int fallback_frames_between(input int link, input realtime from_time,
                                                   input realtime to_time);
        int count;
        count = 0;
        foreach (seen[link][i])
            if (is_fallback(seen[link][i]) && seen[link][i].sync_time > from_time
                && seen[link][i].sync_time < to_time)
                count++;
        return count;
    endfunction

    function automatic LinkFrame first_frame_after(input int link, input realtime from_time);
        foreach (seen[link][i]) if (seen[link][i].sync_time > from_time) return seen[link][i];
        return null;
    endfunction

    typedef struct {
        string   name;
        realtime fault;
        real     mark_ps[2];
        real     recovery_ps;
        int      repeats;
        int      later_faults;
    } fault_result_t;

    fault_result_t fault_results[$];

    // Waits for the fault to be logged by the endpoint, for the marked
    // fallback on both links and for recovery on the next good PPS
    task automatic observe_fault(input string name, input int events_before, input bit expect_abort,
                                 input int later_faults_allowed = 0, input bit settle_after = 1'b1);
        fault_result_t result;
        TimingEvent fault_event;
        realtime start, recovered_at;
        TimingEvent good;

        result.name = name;
        start = $realtime;
        while (timing_events.size() == events_before && $realtime - start < 2.0 * SECOND_CYCLES * 8_000.0)
            #(1_000_000.0);
        if (timing_events.size() == events_before) begin
            check(1'b0, $sformatf("%s: the endpoint never injected the fault", name));
            return;
        end
        fault_event = timing_events[events_before];
        result.fault = fault_event.time_ps;

        // marked fallback on both links
        #(FLAG_BOUND_PS + 20_000_000.0);
        for (int link = 0; link < 2; link++) begin
            LinkFrame first, second;
            first = null;
            second = null;
            foreach (seen[link][i])
                if (seen[link][i].sync_time > result.fault && is_fallback(seen[link][i])) begin
                    if (first == null) first = seen[link][i];
                    else if (second == null) second = seen[link][i];
                end
            result.mark_ps[link] = (first == null) ? -1.0 : first.header_time - result.fault;
            check(first != null && first.header_time - result.fault <= FLAG_BOUND_PS,
                  $sformatf("%s: link %0d marked %.3f us after the fault", name, link,
                            result.mark_ps[link] / 1.0e6));
            if (first != null) begin
                check(first.flags[0] && first.flags[1] && first.flags[2],
                      $sformatf("%s: link %0d fallback flags %0h", name, link, first.flags));
                check(second != null && second.sync_time - first.end_time < 200_000.0,
                      $sformatf("%s: link %0d fallback frame sent twice back to back", name, link));
            end
            if (expect_abort) begin
                LinkFrame cut;
                cut = first_frame_after(link, result.fault - 60_000_000.0);
                check(cut != null && cut.aborted && !is_fallback(cut),
                      $sformatf("%s: link %0d slot frame in flight was aborted", name, link));
            end
            foreach (seen[link][i])
                check(!(seen[link][i].sync_time > result.fault && !seen[link][i].aborted
                        && !is_fallback(seen[link][i])),
                      $sformatf("%s: link %0d slot frame for slot %0d after the fault", name, link,
                                seen[link][i].target));
        end

        // recovery on a good PPS
        wait_recovery(3.0 * SECOND_CYCLES * 8_000.0, recovered_at);
        check(recovered_at > 0, $sformatf("%s: recovered without a reload", name));
        good = pulse_before(recovered_at);
        result.recovery_ps = (good == null) ? -1.0 : good.time_ps - result.fault;
        result.repeats = fallback_frames_between(0, result.fault, recovered_at);
        result.later_faults = 0;
        if (good != null && recovered_at > 0) begin
            check(good.time_ps > result.fault && recovered_at - good.time_ps < 3.0 * SLOT_PS,
                  $sformatf("%s: recovered %.3f us after the good PPS", name,
                            (recovered_at - good.time_ps) / 1.0e6));
            lock_pulse = good;
            check_time_registers();
            #(2.0 * SLOT_PS);
            check(fallback_frames_between(0, $realtime - SLOT_PS, $realtime) == 0,
                  $sformatf("%s: link 0 stopped sending fallback frames after recovery", name));
            if (settle_after) settle(result.later_faults);
            check(result.later_faults == later_faults_allowed,
                  $sformatf("%s: %0d later faults, expected %0d", name, result.later_faults,
                            later_faults_allowed));
        end
        fault_results.push_back(result);
    endtask

    task automatic wait_recovery(input realtime limit_ps, output realtime recovered_at);
        logic [31:0] status;
        bit ok;
        realtime start;
        recovered_at = 0;
        start = $realtime;
        while ($realtime - start < limit_ps) begin
            read_register(16'h0003, status, ok);
            if (ok && status[4] && !status[5]) begin
                recovered_at = $realtime;
                return;
            end
            #(SLOT_PS / 4.0);
        end
    endtask

    // The reference must then stay good for a second and two slots
    task automatic settle(output int faults);
        logic [31:0] status;
        bit ok;
        realtime start, recovered_at;
        faults = 0;
        start = $realtime;
        while ($realtime - start < SECOND_CYCLES * 8_000.0 + 2.0 * SLOT_PS && faults < 4) begin
            read_register(16'h0003, status, ok);
            if (ok && !(status[4] && !status[5])) begin
                faults++;
                wait_recovery(3.0 * SECOND_CYCLES * 8_000.0, recovered_at);
                if (recovered_at == 0) return;
                lock_pulse = pulse_before(recovered_at);
                start = $realtime;
            end
            #(SLOT_PS / 2.0);
        end
    endtask

    task automatic run_reference();
        bit locked;
        int events;
        TimingEvent last;

        power_up();
        send_configuration();
        wait_for_lock(3.0 * SECOND_CYCLES * 8_000.0, locked);
        check(locked, "reference good after power-up");
        if (!locked) return;

        // loss of tim_clk while a slot frame is on the links
        begin
            realtime start;
            int target;
            target = slot_targets[0];
            wait_until_slot(target - PACE_SLOTS);
            send_requests(target, 1'b0);
            start = $realtime;
            while (!(receiver0.in_payload && receiver1.in_payload && int'(receiver0.current_target) == target
                     && int'(receiver1.current_target) == target) && $realtime - start < PACE_SLOTS * SLOT_PS)
                #(200_000.0);
            if (!receiver0.in_payload || !receiver1.in_payload) begin
                check(1'b0, "clock stop in mid-frame: no slot frame was on the links to cut");
            end else begin
                #(10_000_000.0);
                events = timing_events.size();
                add_fault(FAULT_CLOCK_STOP, -1, endpoint.cycle + 10, 2 * SLOT_CYCLES);
                observe_fault("clock stop in mid-frame", events, 1'b1);
            end
        end

        events = timing_events.size();
        add_fault(FAULT_CLOCK_STOP, -1, endpoint.cycle + 10, 3 * SLOT_CYCLES);
        observe_fault("clock stop between frames", events, 1'b0);

        events = timing_events.size();
        add_fault(FAULT_MISSING_PPS, next_pulse_index(), 0, 0);
        observe_fault("missing PPS", events, 1'b0);

        events = timing_events.size();
        add_fault(FAULT_EARLY_PPS, next_pulse_index(), 0, 1_000);
        observe_fault("early PPS", events, 1'b0);

        events = timing_events.size();
        // The late pulse comes less than a slot after the missing-pulse fault,
        // so it is no candidate and the next on-time PPS recovers.
        add_fault(FAULT_LATE_PPS, next_pulse_index(), 0, 1_000);
        observe_fault("late PPS", events, 1'b0);

        events = timing_events.size();
        add_fault(FAULT_GLITCH, -1, endpoint.cycle + SECOND_CYCLES / 3, 0);
        observe_fault("one-cycle glitch", events, 1'b0);

        events = timing_events.size();
        add_fault(FAULT_WRONG_SECONDS, next_pulse_index(), 0, 5);
        observe_fault("wrong seconds word", events, 1'b0);

        // a glitch after the clock returns and before the good PPS; the
        // stop starts just after a PPS, so the glitch comes two slots after
        // the return and the next PPS four slots after that
        begin
            int pulses;
            longint pulse_cycle;
            realtime glitch_time;
            pulses = pps_sent.size();
            while (pps_sent.size() == pulses) #(1_000_000.0);
            pulse_cycle = pps_sent[pps_sent.size() - 1].cycle;
            events = timing_events.size();
            add_fault(FAULT_CLOCK_STOP, -1, endpoint.cycle + 10, SLOT_CYCLES);
            add_fault(FAULT_GLITCH, -1, pulse_cycle + 3 * SLOT_CYCLES + SLOT_CYCLES / 2, 0);
            observe_fault("glitch during recovery", events, 1'b0);
            glitch_time = 0;
            foreach (timing_events[i]) if (timing_events[i].kind == FAULT_GLITCH) glitch_time = timing_events[i].time_ps;
            check(glitch_time > 0 && lock_pulse != null && lock_pulse.time_ps > glitch_time,
                  "glitch during recovery: recovery waited for the good PPS after the glitch");
        end

        // one link alone reset during a fault, between fallback frames and in one
        link_alone_in_fault(1, 1'b0);
        link_alone_in_fault(0, 1'b1);

        // every fault and every recovery counted once, with the first lock
        begin
            int faults;
            faults = 0;
            foreach (fault_results[i]) faults += 1 + fault_results[i].later_faults;
            dump_counters();
            check(counters[9] == 32'(faults) && counters[10] == 32'(faults + 1) && counters[11] == 32'(faults + 1),
                  $sformatf("%0d reference faults, %0d recovery PPS and %0d returns counted for %0d faults",
                            counters[9], counters[10], counters[11], faults));
        end

        $display("fault                        mark link 0 (us)  mark link 1 (us)  good PPS after (us)  fallback frames  later faults");
        foreach (fault_results[i])
            $display("%-28s %16.3f  %16.3f  %19.3f  %15d  %12d", fault_results[i].name,
                     fault_results[i].mark_ps[0] / 1.0e6, fault_results[i].mark_ps[1] / 1.0e6,
                     fault_results[i].recovery_ps / 1.0e6, fault_results[i].repeats,
                     fault_results[i].later_faults);
    endtask


    `include "board.svh"
    `include "settings.svh"
    `include "resets.svh"
    `include "reset_windows.svh"
    `include "pair.svh"

    initial begin
        real skew;
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "short";
        if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "no +case=<folder>");
        bad_input = $test$plusargs("bad");
        trace = $test$plusargs("trace");
        load_case();
        dut.clocks.link_pll_right.start_offset = 1_234.0;
        // The load and latency runs lock two slots earlier, so that their
        // first requests also wait for a slot boundary and every slot is
        // paced alike.
        endpoint.first_seconds = first_seconds_word(setting["first_slot"]
                                                    - (scenario == "load" || scenario == "latency" ? 2 : 0));
        note($sformatf("scenario %s, slot %0d cycles, %0d slots per second, first PPS seconds %0d",
                       scenario, SLOT_CYCLES, SLOTS_PER_SECOND, endpoint.first_seconds));

        if (scenario == "short") begin
            run_traffic(1'b1);
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            report_latency();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario == "long") begin
            run_traffic(1'b0);
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            report_latency();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario == "load") begin
            run_traffic(1'b0, 1_000_000.0);
            check_noise_registers();
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            report_latency();
            check_rate();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario == "latency") begin
            run_latency();
            check_noise_registers(1'b1);
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            check_latency_model();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario inside {"settings", "resets", "reset_windows", "settings_resets"}) begin
            case (scenario)
                "settings":      run_settings();
                "resets":        run_resets();
                "reset_windows": run_reset_windows();
                default:         run_settings_resets();
            endcase
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            report_latency();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario == "board") begin
            run_board();
            check_responses();
            check_link_frames(1'b1);
            check_links_together(skew);
            report_latency();
            note($sformatf("%0d responses and %0d decisions frames compared, worst link skew %.1f ns",
                           responses_compared, decisions_compared, skew / 1000.0));
        end else if (scenario == "reference") begin
            run_reference();
            check_link_frames(1'b0);
            check_links_together(skew);
            note($sformatf("worst link skew %.1f ns", skew / 1000.0));
        end else if (scenario == "pair") begin
            run_pair();
            check_link_frames(1'b0);
            check_links_together(skew);
            note($sformatf("worst link skew %.1f ns", skew / 1000.0));
        end else begin
            check(1'b0, $sformatf("unknown scenario %s", scenario));
        end

        $display("tb_top %s: %0d passed, %0d failed", scenario, checks_passed, checks_failed);
        $finish;
    end

    initial begin
        real limit_us;
        if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 20_000.0;
        #(limit_us * 1.0e6);
        check(1'b0, $sformatf("time-out after %.0f us of simulated time", limit_us));
        $display("tb_top %s: %0d passed, %0d failed", scenario, checks_passed, checks_failed);
        $finish;
    end
endmodule
