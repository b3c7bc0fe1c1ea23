// Top level of the scheduler-precoder image
module mimo_top #(
    parameter int          TIM_CYCLES_PER_SLOT      = 125_000,
    parameter int          TIM_CYCLES_PER_SECOND    = 125_000_000,
    parameter int          FLYWHEEL_CYCLES_PER_SLOT = 125_000,
    parameter int          STATUS_BIT_CYCLES        = 125,
    parameter int          STATUS_LOST_CYCLES       = 43_750,
    parameter int          PHY_RESET_CYCLES         = 1_250_000,
    parameter int          LANE_RESET_GUARD_CYCLES  = 20_000,
    parameter logic [31:0] VERSION                  = 32'h0000_0001,
    parameter bit          FALLBACK_IMAGE           = 1'b0
) (
    input  logic       clk25,

    input  logic       rgmii_rxc,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,
    output logic       rgmii_txc,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd,
    output logic       phy_mdc,
    inout  wire        phy_mdio,
    output logic       phy_reset_n,
    input  logic       phy_int_n,

    output logic       link0_clk,
    output logic [3:0] link0_data,
    input  logic       link0_status,
    output logic       link1_clk,
    output logic [3:0] link1_data,
    input  logic       link1_status,

    input  logic       tim_clk,
    input  logic       tim_pps_utc,

    output logic       flash_cs_n,
    output logic       flash_mosi,
    input  logic       flash_miso,
    output logic       flash_wp_n,
    output logic       flash_hold_n,

    input  logic       board_reset_n,
    output logic       reconfig_n,
    output logic [3:0] led
);
    localparam int SLOTS_PER_SECOND = TIM_CYCLES_PER_SECOND / TIM_CYCLES_PER_SLOT;

    // clocks and resets, named as the LPF expects
    logic rx_clk, tx_clk, dp_clk, sel_clk;
    logic eclk_left, eclk_right, sclk_left, sclk_right;
    logic pll_left, pll_right;
    logic lock_left, lock_right;
    logic link_ready_left, link_ready_right;
    logic tx_reset, tx_reset_level, dp_reset, sel_reset, rx_reset, tim_reset;
    logic sclk_left_reset, sclk_right_reset;
    logic tim_hold, rx_hold;
    logic tim_toggle, rx_toggle;
    logic [2:0] lock_tx;
    logic [3:0] soft_reset;

    assign rx_clk = rgmii_rxc;

    clock_reset clocks (
        .clk25, .board_reset_n, .rx_clk, .tim_clk,
        .tx_clk, .dp_clk, .sel_clk, .pll_left, .pll_right,
        .lock_left, .lock_right,
        .sclk_left, .sclk_right, .link_ready_left, .link_ready_right,
        .tim_hold, .rx_hold, .soft_reset,
        .tx_reset, .tx_reset_level, .dp_reset, .sel_reset, .rx_reset, .tim_reset,
        .sclk_left_reset, .sclk_right_reset,
        .tim_toggle, .rx_toggle, .lock_tx
    );

    // Ethernet port and lanes
    logic        cand_wr_valid, cand_wr_buffer, cand_wr_carrier, cand_wr_info;
    logic [5:0]  cand_wr_index;
    logic [3:0]  cand_wr_subband;
    logic [2:0]  cand_wr_coef;
    logic [47:0] cand_wr_data;
    logic        cand_clear_valid, cand_clear_buffer;
    logic        slot_close_valid, slot_close_ready, slot_close_buffer, slot_close_dropped;
    logic [15:0] slot_close_target;
    logic        buffer_free_valid, buffer_free_id;
    logic        codebook_rd_en;
    logic [10:0] codebook_rd_addr;
    logic [31:0] codebook_rd_data;
    logic [15:0] shadow_floor;
    logic [3:0]  shadow_cutoff;
    logic [31:0] shadow_noise0, shadow_noise1;
    logic        codebook_commit, codebook_copy_done;
    logic        decision_valid, decision_ready;
    logic [32:0] decision_data;
    logic        lanes_in_reset;
    logic [1:0]  slots_lost;
    logic        weight_wr_en, weight_wr_link, weight_wr_buffer;
    logic [11:0] weight_wr_addr;
    logic [31:0] weight_wr_data;
    logic        slot_done_valid, slot_done_ready, slot_done_buffer;
    logic [15:0] slot_done_target;
    logic        buffer_return_valid, buffer_return_id;
    logic        force_fallback, flash_reset_pulse, reload_request;
    logic        copy_running, table_settled;
    logic [1:0][31:0] table_word;
    logic        per_valid, per_write;
    logic [7:0]  per_address;
    logic [31:0] per_write_data, per_read_data;
    logic [1:0]  per_status;

    logic [15:0] current_slot;
    logic [47:0] seconds;
    logic [9:0]  slot_in_second;
    logic        seconds_valid, slot_tick, second_tick;
    logic        tim_present, rx_present, reference_good, fallback_active;
    logic        count_slot_frame, count_fallback_frame, count_abort;
    logic        count_late_drop, count_fallback_drop;
    logic        count_tim_lost, count_rx_lost;
    logic        count_pps_missing, count_pps_outside, count_pps_malformed, count_pps_seconds;
    logic        count_candidate_rejected, count_recovered;
    logic        reference_fault, reference_last;
    logic        count_recovery;
    logic        slot_accepted;
    logic [1:0][31:0] status_word;
    logic [1:0]  device_fault, status_lost;

    ethernet_port #(.VERSION(VERSION), .FALLBACK_IMAGE(FALLBACK_IMAGE)) ethernet (
        .rx_clk, .rx_reset, .tx_clk, .tx_reset, .tx_reset_level, .dp_clk,
        .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .slot_close_valid, .slot_close_ready, .slot_close_buffer, .slot_close_target,
        .buffer_free_valid, .buffer_free_id, .slot_close_dropped, .lanes_reset(dp_reset),
        .codebook_rd_en, .codebook_rd_addr, .codebook_rd_data,
        .shadow_floor, .shadow_cutoff, .shadow_noise0, .shadow_noise1,
        .codebook_commit, .codebook_copy_done,
        .decision_valid, .decision_ready, .decision_data, .lanes_in_reset, .slots_lost,
        .current_slot, .time_seconds(seconds), .time_slot(slot_in_second),
        .core_lock(lock_tx[0]), .link0_lock(lock_tx[1]), .link1_lock(lock_tx[2]),
        .tim_clk_present(tim_present), .reference_good, .fallback_active,
        .slot_frame_sent(count_slot_frame), .reference_fault, .pps_accepted(count_recovered),
        .recovery(count_recovery), .fallback_drop(count_fallback_drop || count_late_drop),
        .link0_status_word(status_word[0]), .link1_status_word(status_word[1]),
        .device_fault, .status_lost,
        .soft_reset, .flash_reset_pulse, .force_fallback, .copy_running, .table_settled, .table_word,
        .per_valid, .per_write, .per_address, .per_write_data, .per_read_data, .per_status
    );

    if (!FALLBACK_IMAGE) begin : gen_lanes
        lane_array #(.RESET_GUARD_CYCLES(LANE_RESET_GUARD_CYCLES)) lanes (
            .rx_clk, .rx_reset, .tx_clk, .tx_reset, .tx_reset_level, .dp_clk, .dp_reset,
            .sel_clk, .sel_reset,
            .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
            .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
            .slot_close_valid, .slot_close_ready, .slot_close_buffer, .slot_close_target,
            .slot_close_dropped, .buffer_free_valid, .buffer_free_id,
            .codebook_rd_en, .codebook_rd_addr, .codebook_rd_data,
            .shadow_floor, .shadow_noise0, .shadow_noise1,
            .codebook_commit, .codebook_copy_done,
            .weight_wr_en, .weight_wr_link, .weight_wr_buffer, .weight_wr_addr, .weight_wr_data,
            .slot_done_valid, .slot_done_ready, .slot_done_target, .slot_done_buffer,
            .buffer_return_valid, .buffer_return_id,
            .decision_valid, .decision_ready, .decision_data, .lanes_in_reset, .slots_lost,
            .slot_accepted_tx(slot_accepted)
        );
    end else begin : gen_no_lanes
        // The fallback image takes every closed slot and frees its buffer on
        // the next cycle, so requests are parsed and counted as usual but
        // nothing is computed. Both buffers are announced free once an rx
        // reset ends, as lane control announces every buffer that it neither
        // holds nor has waiting at its port.
        logic [1:0] announce;

        always_ff @(posedge rx_clk or posedge rx_reset) begin
            if (rx_reset) begin
                announce          <= 2'b11;
                buffer_free_valid <= 1'b0;
                buffer_free_id    <= 1'b0;
            end else begin
                buffer_free_valid <= 1'b0;
                if (slot_close_valid) begin
                    buffer_free_valid <= 1'b1;
                    buffer_free_id    <= slot_close_buffer;
                end else if (|announce) begin
                    buffer_free_valid            <= 1'b1;
                    buffer_free_id               <= !announce[0];
                    announce[announce[0] ? 0 : 1] <= 1'b0;
                end
            end
        end

        assign slot_close_ready   = 1'b1;
        assign slot_close_dropped = 1'b0;

        // nothing to copy, so a commit ends on the next tx_clk cycle
        always_ff @(posedge tx_clk or posedge tx_reset) begin
            if (tx_reset)
                codebook_copy_done <= 1'b0;
            else
                codebook_copy_done <= codebook_commit && !codebook_copy_done;
        end

        assign codebook_rd_en      = 1'b0;
        assign codebook_rd_addr    = '0;
        assign decision_valid      = 1'b0;
        assign decision_data       = '0;
        assign weight_wr_en        = 1'b0;
        assign weight_wr_link      = 1'b0;
        assign weight_wr_buffer    = 1'b0;
        assign weight_wr_addr      = '0;
        assign weight_wr_data      = '0;
        assign slot_done_valid     = 1'b0;
        assign slot_done_target    = '0;
        assign slot_done_buffer    = 1'b0;
        assign slot_accepted       = 1'b0;
        assign lanes_in_reset      = 1'b0;
        assign slots_lost          = '0;

        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_requests;
        assign unused_requests = ^{cand_wr_valid, cand_wr_buffer, cand_wr_carrier, cand_wr_index,
                                   cand_wr_info, cand_wr_subband, cand_wr_coef, cand_wr_data,
                                   cand_clear_valid, cand_clear_buffer, slot_close_target,
                                   codebook_rd_data, shadow_floor, shadow_noise0, shadow_noise1,
                                   decision_ready, slot_done_ready, buffer_return_valid,
                                   buffer_return_id, sel_clk, sel_reset, dp_reset};
        /* verilator lint_on UNUSEDSIGNAL */
    end

    // slot timing on tim_clk
    logic        tick_valid, tick_ready, tick_valid_tx;
    logic [15:0] tick_slot, tick_slot_tx;
    logic [47:0] tick_seconds, tick_seconds_tx;
    logic [9:0]  tick_slot_in_second, tick_slot_in_second_tx;
    logic        event_valid, event_ready, event_valid_tx, event_ready_tx;
    logic [4:0]  event_kind, event_kind_tx;
    logic [47:0] event_word, event_word_tx;
    logic        event_pair, event_pair_tx;
    logic        accept_tx, accept, tim_locked;

    slot_timing #(
        .CYCLES_PER_SLOT(TIM_CYCLES_PER_SLOT), .CYCLES_PER_SECOND(TIM_CYCLES_PER_SECOND)
    ) timing (
        .tim_clk, .tim_reset, .pps_utc(tim_pps_utc),
        .tick_valid, .tick_ready, .tick_slot, .tick_seconds, .tick_slot_in_second,
        .event_valid, .event_ready, .event_kind, .event_word, .event_pair,
        .accept, .locked(tim_locked)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    handshake_cross #(.WIDTH(74)) tick_cross (
        .src_clk(tim_clk), .src_reset(tim_reset), .src_reset_level(tim_reset),
        .src_valid(tick_valid), .src_ready(tick_ready),
        .src_data({tick_slot, tick_seconds, tick_slot_in_second}), .src_dropped(),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset_level),
        .dst_valid(tick_valid_tx), .dst_ready(1'b1),
        .dst_data({tick_slot_tx, tick_seconds_tx, tick_slot_in_second_tx})
    );

    handshake_cross #(.WIDTH(54)) event_cross (
        .src_clk(tim_clk), .src_reset(tim_reset), .src_reset_level(tim_reset),
        .src_valid(event_valid), .src_ready(event_ready),
        .src_data({event_kind, event_word, event_pair}), .src_dropped(),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset_level),
        .dst_valid(event_valid_tx),
        .dst_ready(event_ready_tx), .dst_data({event_kind_tx, event_word_tx, event_pair_tx})
    );
    /* verilator lint_on PINCONNECTEMPTY */

    pulse_cross accept_cross (
        .src_clk(tx_clk), .src_reset(tx_reset), .src_pulse(accept_tx),
        .dst_clk(tim_clk), .dst_reset(tim_reset), .dst_pulse(accept)
    );

    // reference monitor and link sequencer on tx_clk
    ref_monitor #(.SLOTS_PER_SECOND(SLOTS_PER_SECOND)) monitor (
        .tx_clk, .tx_reset, .tim_toggle, .rx_toggle,
        .tim_present, .rx_present, .tim_hold, .rx_hold,
        .tim_locked, .event_valid(event_valid_tx), .event_ready(event_ready_tx),
        .event_kind(event_kind_tx), .event_word(event_word_tx), .event_pair(event_pair_tx),
        .accept(accept_tx),
        .seconds, .slot_in_second, .seconds_valid, .second_tick,
        .reference_good,
        .count_tim_lost, .count_rx_lost, .count_pps_missing, .count_pps_outside,
        .count_pps_malformed, .count_pps_seconds, .count_candidate_rejected, .count_recovered
    );

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            reference_last  <= 1'b0;
            reference_fault <= 1'b0;
        end else begin
            reference_last  <= reference_good;
            reference_fault <= reference_last && !reference_good;
        end
    end

    logic [1:0]             command_valid, command_ready;
    logic [1:0]             command_kind;
    logic [15:0]            command_target, command_flags;
    logic                   command_buffer;
    logic [1:0][15:0][31:0] fallback_weights;
    logic [1:0][1:0]        buffer_done_tx;
    logic [1:0]             link_in_reset;

    // The fallback image holds both links in the marked fallback for good,
    // and so does a RELOAD until the device reconfigures.
    link_sequencer #(
        .CYCLES_PER_SLOT(FLYWHEEL_CYCLES_PER_SLOT), .SLOTS_PER_SECOND(SLOTS_PER_SECOND)
    ) sequencer (
        .tx_clk, .tx_reset,
        .tick_valid(tick_valid_tx), .tick_slot(tick_slot_tx),
        .tick_seconds(tick_seconds_tx), .tick_slot_in_second(tick_slot_in_second_tx),
        .reference_good, .force_fallback(force_fallback || reload_request || FALLBACK_IMAGE),
        .slot_done_valid, .slot_done_ready, .slot_done_target, .slot_done_buffer,
        .buffer_return_valid, .buffer_return_id,
        .table_settled, .table_word, .copy_running, .fallback_weights,
        .command_valid, .command_ready, .command_kind, .command_target, .command_buffer,
        .command_flags, .buffer_done(buffer_done_tx), .link_in_reset,
        .current_slot, .seconds, .slot_in_second, .seconds_valid, .slot_tick, .second_tick,
        .fallback_active,
        .count_slot_frame, .count_fallback_frame, .count_abort, .count_late_drop,
        .count_fallback_drop, .count_recovery
    );

    // links, left is link 0 and right is link 1
    logic [1:0]       sclk_reset, pll_clock, pll_lock, link_ready;
    logic [1:0]       link_pair_clk, link_status;
    logic [1:0][3:0]  link_pair_data;
    logic [1:0]       status_valid, status_error;
    logic [1:0][15:0] status_value;

    assign pll_clock        = {pll_right, pll_left};
    assign pll_lock         = {lock_right, lock_left};
    assign sclk_reset       = {sclk_right_reset, sclk_left_reset};
    assign link_ready_left  = link_ready[0];
    assign link_ready_right = link_ready[1];
    assign link_status      = {link1_status, link0_status};
    assign link0_clk        = link_pair_clk[0];
    assign link1_clk        = link_pair_clk[1];
    assign link0_data       = link_pair_data[0];
    assign link1_data       = link_pair_data[1];

    for (genvar l = 0; l < 2; l++) begin : gen_link
        logic        sclk, eclk;
        logic [15:0] link_word;
        logic        command_valid_sclk, command_ready_sclk, command_buffer_sclk;
        logic [1:0]  command_kind_sclk;
        logic [15:0] command_target_sclk, command_flags_sclk;
        logic [1:0]  buffer_done;

        /* verilator lint_off PINCONNECTEMPTY */
        handshake_cross #(.WIDTH(35)) command_cross (
            .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset_level),
            .src_valid(command_valid[l]), .src_ready(command_ready[l]),
            .src_data({command_kind, command_target, command_buffer, command_flags}),
            .src_dropped(),
            .dst_clk(sclk), .dst_reset(sclk_reset[l]), .dst_reset_level(sclk_reset[l]),
            .dst_valid(command_valid_sclk), .dst_ready(command_ready_sclk),
            .dst_data({command_kind_sclk, command_target_sclk, command_buffer_sclk,
                       command_flags_sclk})
        );
        /* verilator lint_on PINCONNECTEMPTY */

        link_framer #(.LINK(1'(l))) framer (
            .dp_clk, .dp_reset,
            .weight_wr_en, .weight_wr_link, .weight_wr_buffer, .weight_wr_addr, .weight_wr_data,
            .sclk, .sclk_reset(sclk_reset[l]),
            .command_valid(command_valid_sclk), .command_ready(command_ready_sclk),
            .command_kind(command_kind_sclk), .command_target(command_target_sclk),
            .command_buffer(command_buffer_sclk), .command_flags(command_flags_sclk),
            .fallback_weights(fallback_weights[l]), .buffer_done,
            .link_word
        );

        for (genvar b = 0; b < 2; b++) begin : gen_done
            pulse_cross done_cross (
                .src_clk(sclk), .src_reset(sclk_reset[l]), .src_pulse(buffer_done[b]),
                .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_pulse(buffer_done_tx[l][b])
            );
        end

        sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) reset_seen (
            .clk(tx_clk), .reset(tx_reset), .d(sclk_reset[l]), .q(link_in_reset[l])
        );

        link_phy phy (
            .pll_clock(pll_clock[l]), .pll_lock(pll_lock[l]),
            .tx_clk, .tx_reset,
            .eclk, .sclk, .ready(link_ready[l]),
            .word(link_word), .pair_clk(link_pair_clk[l]), .pair_data(link_pair_data[l])
        );

        status_receiver #(.BIT_CYCLES(STATUS_BIT_CYCLES)) status (
            .sclk, .sclk_reset(sclk_reset[l]), .status_in(link_status[l]),
            .tx_clk, .tx_reset,
            .word_valid(status_valid[l]), .word(status_value[l]), .framing_error(status_error[l])
        );
    end

    assign eclk_left  = gen_link[0].eclk;
    assign sclk_left  = gen_link[0].sclk;
    assign eclk_right = gen_link[1].eclk;
    assign sclk_right = gen_link[1].sclk;

    // link status, answering 0x0120 to 0x012F through the peripheral window
    logic        link_reg_valid, link_reg_write;
    logic [3:0]  link_reg_address;
    logic [31:0] link_reg_write_data, link_reg_read_data;
    logic [1:0]  link_reg_status;

    link_status #(.LOST_CYCLES(STATUS_LOST_CYCLES)) link_health (
        .tx_clk, .tx_reset,
        .word_valid(status_valid), .word(status_value), .framing_error(status_error),
        .reg_valid(link_reg_valid), .reg_write(link_reg_write), .reg_address(link_reg_address),
        .reg_write_data(link_reg_write_data), .reg_read_data(link_reg_read_data),
        .reg_status(link_reg_status),
        .device_fault, .status_lost, .summary(status_word)
    );

    // board units on the peripheral bus
    logic mdio_drive_low;
    logic flash_clock_out, flash_clock_tristate;

    // The fallback image checks the operational image's start record.
    peripherals #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .START_CHECK(FALLBACK_IMAGE)) board_units (
        .clk(tx_clk), .reset(tx_reset),
        .per_valid, .per_write, .per_address, .per_write_data, .per_read_data, .per_status,
        .flash_reset_pulse, .fallback_active,
        .flash_clock(flash_clock_out), .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso,
        .flash_wp_n, .flash_hold_n, .reload_request,
        .phy_mdc, .mdio_drive_low, .mdio_in(phy_mdio), .phy_reset_n, .phy_int_n,
        .link_reg_valid, .link_reg_write, .link_reg_address, .link_reg_write_data,
        .link_reg_read_data, .link_reg_status
    );

    // MDIO is open drain: the pin is driven low or left to its pull-up
    assign phy_mdio = mdio_drive_low ? 1'b0 : 1'bz;

    // flash clock through the configuration clock pin, reconfig_n open drain
    USRMCLK flash_clock (.USRMCLKI(flash_clock_out), .USRMCLKTS(flash_clock_tristate));

    assign reconfig_n = reload_request ? 1'b0 : 1'b1;

    // LEDs: heartbeat, reference good, fallback, all PLLs locked. The
    // heartbeat blinks four times faster while a link's device is in fault
    // or its status is lost.
    logic [25:0] heartbeat;
    logic        link_alarm;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            heartbeat <= '0;
        else
            heartbeat <= heartbeat + 1'b1;
    end

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            link_alarm <= 1'b0;
        else
            link_alarm <= |{device_fault, status_lost};
    end

    assign led = {&lock_tx, fallback_active, reference_good, link_alarm ? heartbeat[23] : heartbeat[25]};

    // The edge clock nets are named here for the LPF only, and the rest are
    // inputs and events that nothing reads yet.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{eclk_left, eclk_right, shadow_cutoff, rx_present, count_fallback_frame, count_abort,
                      count_tim_lost, count_rx_lost, count_pps_missing, count_pps_outside,
                      count_pps_malformed, count_pps_seconds, count_candidate_rejected,
                      slot_tick, slot_accepted};
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
