// Board units behind the register bridge, one 16-word window each at 0x0100
// to 0x012F. The units sit far apart (the flash updater at the bottom edge,
// PHY management at the top and link status beside the status receivers),
// so each window takes the bus into registers of its own and every answer is
// registered here once more. The bridge sees the answer three cycles after
// its strobe, and its own landing register holds it a cycle later.
module peripherals #(
    parameter int PHY_RESET_CYCLES = 1_250_000,
    parameter bit START_CHECK      = 1'b0
) (
    input  logic        clk,
    input  logic        reset,

    // bus from the register bridge
    input  logic        per_valid,
    input  logic        per_write,
    input  logic [7:0]  per_address,
    input  logic [31:0] per_write_data,
    output logic [31:0] per_read_data,
    output logic [1:0]  per_status,

    // flash updater
    input  logic        flash_reset_pulse,
    input  logic        fallback_active,
    output logic        flash_clock,
    output logic        flash_clock_tristate,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n,
    output logic        reload_request,

    // PHY management
    output logic        phy_mdc,
    output logic        mdio_drive_low,
    input  logic        mdio_in,
    output logic        phy_reset_n,
    input  logic        phy_int_n,

    // link status, whose unit sits beside the status receivers
    output logic        link_reg_valid,
    output logic        link_reg_write,
    output logic [3:0]  link_reg_address,
    output logic [31:0] link_reg_write_data,
    input  logic [31:0] link_reg_read_data,
    input  logic [1:0]  link_reg_status
);
    localparam int         WINDOWS         = 3;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

    // local reset copies
    // The windows' units sit far apart, so each takes its own kept flop,
    // released a cycle after reset. Copy 2 serves the link window and the
    // answer stage.
    logic [WINDOWS-1:0] unit_reset;

    for (genvar c = 0; c < WINDOWS; c++) begin : gen_reset
        (* keep *) logic copy;

        (* keep *)
        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                copy <= 1'b1;
            else
                copy <= 1'b0;
        end

        assign unit_reset[c] = copy;
    end

    // Window registers. Each loads only on its own window's strobe, so the
    // three copies stay apart and each is placed beside its unit.
    logic [WINDOWS-1:0] window_valid;
    logic               window_write [WINDOWS];
    logic [3:0]         window_address [WINDOWS];
    logic [31:0]        window_data [WINDOWS];
    logic [31:0]        window_read_data [WINDOWS];
    logic [1:0]         window_status [WINDOWS];
    logic               flash_reset;

    for (genvar window = 0; window < WINDOWS; window++) begin : landing
        logic selected;

        assign selected = per_valid && per_address[7:4] == 4'(window);

        always_ff @(posedge clk or posedge unit_reset[window]) begin
            if (unit_reset[window])
                window_valid[window] <= 1'b0;
            else
                window_valid[window] <= selected;
        end

        always_ff @(posedge clk) begin
            if (selected) begin
                window_write[window]   <= per_write;
                window_address[window] <= per_address[3:0];
                window_data[window]    <= per_write_data;
            end
        end
    end

    // The flash reset takes the same stage as the bus, so it keeps its
    // place among the operations of a frame.
    always_ff @(posedge clk or posedge unit_reset[0]) begin
        if (unit_reset[0])
            flash_reset <= 1'b0;
        else
            flash_reset <= flash_reset_pulse;
    end

    // flash updater, 0x0100 to 0x010F
    flash_updater #(.START_CHECK(START_CHECK)) flash (
        .tx_clk(clk), .tx_reset(unit_reset[0]), .flash_reset, .fallback_active,
        .reg_valid(window_valid[0]), .reg_write(window_write[0]), .reg_address(window_address[0]),
        .reg_write_data(window_data[0]), .reg_read_data(window_read_data[0]),
        .reg_status(window_status[0]),
        .flash_clock, .flash_clock_tristate, .flash_cs_n, .flash_mosi, .flash_miso,
        .flash_wp_n, .flash_hold_n, .reload_request
    );

    // PHY management, 0x0110 to 0x011F
    mdio_master #(.RESET_CYCLES(PHY_RESET_CYCLES)) mdio (
        .clk, .reset(unit_reset[1]),
        .reg_valid(window_valid[1]), .reg_write(window_write[1]), .reg_address(window_address[1]),
        .reg_write_data(window_data[1]), .reg_read_data(window_read_data[1]),
        .reg_status(window_status[1]),
        .phy_mdc, .mdio_drive_low, .mdio_in, .phy_reset_n, .phy_int_n
    );

    // link status, 0x0120 to 0x012F
    assign link_reg_valid      = window_valid[2];
    assign link_reg_write      = window_write[2];
    assign link_reg_address    = window_address[2];
    assign link_reg_write_data = window_data[2];
    assign window_read_data[2] = link_reg_read_data;
    assign window_status[2]    = link_reg_status;

    // answer stage, two cycles behind the strobe
    logic [3:0] strobe_window, answer_window;

    always_ff @(posedge clk or posedge unit_reset[2]) begin
        if (unit_reset[2]) begin
            strobe_window <= '0;
            answer_window <= '0;
            per_read_data <= '0;
            per_status    <= STATUS_UNMAPPED;
        end else begin
            strobe_window <= per_address[7:4];
            answer_window <= strobe_window;
            if (answer_window < 4'(WINDOWS)) begin
                per_read_data <= window_read_data[answer_window[1:0]];
                per_status    <= window_status[answer_window[1:0]];
            end else begin
                per_read_data <= '0;
                per_status    <= STATUS_UNMAPPED;
            end
        end
    end

endmodule
