// Ethernet port of the image: RGMII receive, MAC and request parser on
// rx_clk, register bridge, decision frames and transmit MAC on tx_clk, and
// the crossings between the two.
module ethernet_port
    import mimo_pkg::*;
#(
    parameter logic [31:0] VERSION        = 32'h0000_0001,
    parameter bit          FALLBACK_IMAGE = 1'b0
) (
    input  logic                    rx_clk,
    input  logic                    rx_reset,
    input  logic                    tx_clk,
    input  logic                    tx_reset,
    input  logic                    tx_reset_level,
    input  logic                    dp_clk,

    // PHY
    input  logic [3:0]              rgmii_rxd,
    input  logic                    rgmii_rx_ctl,
    output logic [3:0]              rgmii_txd,
    output logic                    rgmii_tx_ctl,
    output logic                    rgmii_txc,

    // lane candidate stores (rx_clk)
    output logic                    cand_wr_valid,
    output logic                    cand_wr_buffer,
    output logic                    cand_wr_carrier,
    output logic [5:0]              cand_wr_index,
    output logic                    cand_wr_info,
    output logic [3:0]              cand_wr_subband,
    output logic [2:0]              cand_wr_coef,
    output logic [47:0]             cand_wr_data,
    output logic                    cand_clear_valid,
    output logic                    cand_clear_buffer,
    output logic                    slot_close_valid,
    input  logic                    slot_close_ready,
    output logic                    slot_close_buffer,
    output logic [15:0]             slot_close_target,
    input  logic                    buffer_free_valid,
    input  logic                    buffer_free_id,
    input  logic                    slot_close_dropped,
    input  logic                    lanes_reset,

    // codebook staging copy (dp_clk) and shadow settings (tx_clk)
    input  logic                    codebook_rd_en,
    input  logic [10:0]             codebook_rd_addr,
    output logic [31:0]             codebook_rd_data,
    output logic [15:0]             shadow_floor,
    output logic [3:0]              shadow_cutoff,
    output logic [31:0]             shadow_noise0,
    output logic [31:0]             shadow_noise1,
    output logic                    codebook_commit,
    input  logic                    codebook_copy_done,

    // decision records and the lane reset on tx_clk
    input  logic                    decision_valid,
    output logic                    decision_ready,
    input  logic [32:0]             decision_data,
    input  logic                    lanes_in_reset,
    input  logic [1:0]              slots_lost,

    // slot timing, sequencer and links (tx_clk)
    input  logic [15:0]             current_slot,
    input  logic [47:0]             time_seconds,
    input  logic [9:0]              time_slot,
    input  logic                    core_lock,
    input  logic                    link0_lock,
    input  logic                    link1_lock,
    input  logic                    tim_clk_present,
    input  logic                    reference_good,
    input  logic                    fallback_active,
    input  logic                    slot_frame_sent,
    input  logic                    reference_fault,
    input  logic                    pps_accepted,
    input  logic                    recovery,
    input  logic                    fallback_drop,
    input  logic [31:0]             link0_status_word,
    input  logic [31:0]             link1_status_word,
    input  logic [1:0]              device_fault,
    input  logic [1:0]              status_lost,

    // control (tx_clk)
    output logic [3:0]              soft_reset,
    output logic                    flash_reset_pulse,
    output logic                    force_fallback,

    // fallback table for the link sequencer's copy (tx_clk)
    input  logic                    copy_running,
    output logic                    table_settled,
    output logic [1:0][31:0]        table_word,

    // peripheral window (tx_clk)
    output logic                    per_valid,
    output logic                    per_write,
    output logic [7:0]              per_address,
    output logic [31:0]             per_write_data,
    input  logic [31:0]             per_read_data,
    input  logic [1:0]              per_status
);
    // receive path
    logic [7:0]  rx_data;
    logic        rx_valid;
    logic        rx_error;
    logic        buffer_ready;
    logic        buffer_write;
    logic [9:0]  buffer_address;
    logic [15:0] buffer_data;
    logic        buffer_commit;
    logic [10:0] buffer_length;
    logic        frame_valid;
    logic [10:0] frame_length;
    logic        frame_read;
    logic [9:0]  frame_address;
    logic [15:0] frame_data;
    logic        frame_release;
    logic        frame_good;
    logic        fcs_error;
    logic        frame_drop;
    logic        header_drop;
    logic        late_request;
    logic        refused_request;
    logic        order_request;
    logic        source_valid;
    logic [47:0] source_address;
    logic        register_wr_valid;
    logic        register_wr_ready;
    logic [16:0] register_wr_data;

    // settings in the receive domain
    logic        settings_valid;
    logic        settings_arrived;
    logic [67:0] settings_word;
    logic [67:0] settings;

    // transmit path
    logic        register_rd_valid;
    logic        register_rd_ready;
    logic [16:0] register_rd_data;
    logic        rx_reset_at_tx;
    logic        counts_valid;
    logic        counts_ready;
    logic [31:0] counts;
    logic        counts_arrived;
    logic [31:0] counts_word;
    logic        destination_arrived;
    logic [47:0] destination_word;
    logic [47:0] destination;
    logic [47:0] own_address;
    logic [1:0]  source_ready;
    logic [10:0] frame_lengths [2];
    logic [1:0]  source_read;
    logic [10:0] source_index [2];
    logic [7:0]  source_bytes [2];
    logic [1:0]  source_header;
    logic [1:0]  source_done;
    logic [7:0]  tx_data;
    logic        tx_valid;
    logic        slot_computed;
    logic        decision_drop;

    rgmii_rx receive_pins (
        .rx_clk, .rx_reset, .rgmii_rxd, .rgmii_rx_ctl, .rx_data, .rx_valid, .rx_error
    );

    mac_rx receive_mac (
        .clk(rx_clk), .reset(rx_reset),
        .rx_data, .rx_valid, .rx_error, .own_address(settings[47:0]),
        .buffer_ready, .buffer_write, .buffer_address, .buffer_data,
        .buffer_commit, .buffer_length,
        .frame_good, .fcs_error, .frame_drop
    );

    frame_buffer frames (
        .clk(rx_clk), .reset(rx_reset),
        .write_ready(buffer_ready), .write_en(buffer_write), .write_address(buffer_address),
        .write_data(buffer_data), .write_commit(buffer_commit), .write_length(buffer_length),
        .read_valid(frame_valid), .read_length(frame_length), .read_en(frame_read),
        .read_address(frame_address), .read_data(frame_data), .read_release(frame_release)
    );

    request_parser parser (
        .clk(rx_clk), .reset(rx_reset),
        .frame_valid, .frame_length, .frame_read, .frame_address, .frame_data, .frame_release,
        .settings_valid, .current_slot(settings[67:52]), .cutoff_lead(settings[51:48]),
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .slot_close_valid, .slot_close_ready, .slot_close_buffer, .slot_close_target,
        .buffer_free_valid, .buffer_free_id, .lanes_reset,
        .register_valid(register_wr_valid), .register_ready(register_wr_ready),
        .register_data(register_wr_data),
        .source_valid, .source_address,
        .header_drop, .late_request, .refused_request, .order_request
    );

    // slot number, cut-off lead and own address into rx_clk, refreshed
    // continuously so that a reset on either side heals by itself
    /* verilator lint_off PINCONNECTEMPTY */
    handshake_cross #(.WIDTH(68)) settings_cross (
        .src_clk(tx_clk), .src_reset(tx_reset), .src_reset_level(tx_reset_level),
        .src_valid(1'b1), .src_ready(),
        .src_data({current_slot, shadow_cutoff, own_address}), .src_dropped(),
        .dst_clk(rx_clk), .dst_reset(rx_reset), .dst_reset_level(rx_reset),
        .dst_valid(settings_arrived), .dst_ready(1'b1),
        .dst_data(settings_word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            settings_valid <= 1'b0;
            settings       <= {16'd0, 4'd2, 48'h0200_0000_0001};
        end else if (settings_arrived) begin
            settings_valid <= 1'b1;
            settings       <= settings_word;
        end
    end

    // register frames
    ethernet_fifo #(.WIDTH(17), .DEPTH_LOG2(4)) register_fifo (
        .wr_clk(rx_clk), .wr_reset(rx_reset), .wr_reset_level(rx_reset),
        .wr_valid(register_wr_valid),
        .wr_ready(register_wr_ready), .wr_data(register_wr_data),
        .rd_clk(tx_clk), .rd_reset(tx_reset), .rd_reset_level(tx_reset_level),
        .rd_valid(register_rd_valid),
        .rd_ready(register_rd_ready), .rd_data(register_rd_data)
    );

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) rx_reset_sync (
        .clk(tx_clk), .reset(tx_reset), .d(rx_reset), .q(rx_reset_at_tx)
    );

    // receive events and the requester's address into tx_clk
    event_counts #(.EVENTS(8)) receive_events (
        .clk(rx_clk), .reset(rx_reset),
        .event_pulse({order_request, refused_request, late_request, header_drop,
                      frame_drop, fcs_error, frame_good, slot_close_dropped}),
        .send_valid(counts_valid), .send_ready(counts_ready), .send_counts(counts)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    handshake_cross #(.WIDTH(32)) counts_cross (
        .src_clk(rx_clk), .src_reset(rx_reset), .src_reset_level(rx_reset),
        .src_valid(counts_valid),
        .src_ready(counts_ready), .src_data(counts), .src_dropped(),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset_level),
        .dst_valid(counts_arrived), .dst_ready(1'b1),
        .dst_data(counts_word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the source address is resent while it is valid, so src_ready is unused
    /* verilator lint_off PINCONNECTEMPTY */
    handshake_cross #(.WIDTH(48)) destination_cross (
        .src_clk(rx_clk), .src_reset(rx_reset), .src_reset_level(rx_reset),
        .src_valid(source_valid), .src_ready(),
        .src_data(source_address), .src_dropped(),
        .dst_clk(tx_clk), .dst_reset(tx_reset), .dst_reset_level(tx_reset_level),
        .dst_valid(destination_arrived),
        .dst_ready(1'b1), .dst_data(destination_word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // decisions go to the last requester, broadcast until there is one
    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            destination <= 48'hFFFF_FFFF_FFFF;
        else if (destination_arrived)
            destination <= destination_word;
    end

    register_bridge #(.VERSION(VERSION), .FALLBACK_IMAGE(FALLBACK_IMAGE)) bridge (
        .clk(tx_clk), .reset(tx_reset), .dp_clk,
        .request_valid(register_rd_valid), .request_ready(register_rd_ready),
        .request_data(register_rd_data), .request_abort(rx_reset_at_tx),
        .response_valid(source_ready[1]), .response_length(frame_lengths[1]),
        .response_read(source_read[1]), .response_index(source_index[1]),
        .response_header(source_header[1]),
        .response_byte(source_bytes[1]), .response_done(source_done[1]),
        .receive_counts_valid(counts_arrived), .receive_counts(counts_word),
        .slot_computed, .decision_drop, .slots_lost, .slot_frame_sent, .reference_fault, .pps_accepted,
        .recovery, .fallback_drop, .link0_status_word, .link1_status_word,
        .status_in({fallback_active, reference_good, tim_clk_present,
                    link1_lock, link0_lock, core_lock}),
        .time_seconds, .time_slot,
        .own_address, .shadow_floor, .shadow_cutoff, .shadow_noise0, .shadow_noise1,
        .codebook_commit, .codebook_copy_done, .control_reset(soft_reset), .flash_reset_pulse,
        .force_fallback, .copy_running, .table_settled, .table_word,
        .codebook_rd_en, .codebook_rd_addr, .codebook_rd_data,
        .per_valid, .per_write, .per_address, .per_write_data, .per_read_data, .per_status
    );

    decision_builder decisions (
        .clk(tx_clk), .reset(tx_reset),
        .decision_valid, .decision_ready, .decision_data, .lanes_in_reset,
        .destination, .own_address, .fallback_active, .reference_good, .device_fault, .status_lost,
        .frame_valid(source_ready[0]), .frame_length(frame_lengths[0]),
        .frame_read(source_read[0]), .frame_index(source_index[0]), .frame_header(source_header[0]),
        .frame_byte(source_bytes[0]), .frame_done(source_done[0]),
        .slot_computed, .slot_dropped(decision_drop)
    );

    mac_tx transmit_mac (
        .clk(tx_clk), .reset(tx_reset),
        .source_valid(source_ready), .source_length(frame_lengths), .source_read,
        .source_index, .source_header, .source_byte(source_bytes), .source_done,
        .tx_data, .tx_valid
    );

    rgmii_tx transmit_pins (
        .tx_clk, .tx_reset, .tx_data, .tx_valid, .tx_error(1'b0),
        .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc
    );
endmodule
