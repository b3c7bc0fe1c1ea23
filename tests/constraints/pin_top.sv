// Placement test of the frozen pinout with the real clock and I/O primitives
module pin_top (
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

    // Core PLL
    logic dp_clk, sel_clk, tx_clk, core_lock, core_feedback;

    (* BEL = "X2/Y94/EHXPLL_LL" *)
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

    // Link PLLs and edge clocks
    logic pll_left, pll_right, lock_left, lock_right, feedback_left, feedback_right;
    logic eclk_left, eclk_right, sclk_left, sclk_right;
    logic link_pll_reset;

    // Their reference is tx_clk, so they restart once the core PLL has locked again.
    assign link_pll_reset = ~core_lock;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) link_pll_left (
        .CLKI(tx_clk), .CLKFB(feedback_left), .RST(link_pll_reset), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_left), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_left),
        .INTLOCK(), .REFCLK(), .CLKINTFB(feedback_left)
    );

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) link_pll_right (
        .CLKI(tx_clk), .CLKFB(feedback_right), .RST(link_pll_reset), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_right), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_right),
        .INTLOCK(), .REFCLK(), .CLKINTFB(feedback_right)
    );

    ECLKSYNCB eclk_sync_left (.ECLKI(pll_left), .STOP(1'b0), .ECLKO(eclk_left));
    ECLKSYNCB eclk_sync_right (.ECLKI(pll_right), .STOP(1'b0), .ECLKO(eclk_right));

    logic divider_reset_left, divider_reset_right;
    assign divider_reset_left = ~lock_left;
    assign divider_reset_right = ~lock_right;

    CLKDIVF #(.DIV("2.0")) clock_divider_left (
        .CLKI(eclk_left), .RST(divider_reset_left), .ALIGNWD(1'b0), .CDIVX(sclk_left));
    CLKDIVF #(.DIV("2.0")) clock_divider_right (
        .CLKI(eclk_right), .RST(divider_reset_right), .ALIGNWD(1'b0), .CDIVX(sclk_right));

    // Link serializers
    logic [15:0] word_left, word_right;
    logic status_left, status_right;

    always_ff @(posedge sclk_left) begin
        word_left <= {word_left[14:0], ~word_left[15] ^ status_left};
        status_left <= link0_status;
    end

    always_ff @(posedge sclk_right) begin
        word_right <= {word_right[14:0], ~word_right[15] ^ status_right};
        status_right <= link1_status;
    end

    ODDRX2F link0_clock_out (.SCLK(sclk_left), .ECLK(eclk_left), .RST(divider_reset_left),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link0_clk));
    ODDRX2F link1_clock_out (.SCLK(sclk_right), .ECLK(eclk_right), .RST(divider_reset_right),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link1_clk));

    for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
        ODDRX2F left_out (.SCLK(sclk_left), .ECLK(eclk_left), .RST(divider_reset_left),
            .D0(word_left[4*pair]), .D1(word_left[4*pair+1]), .D2(word_left[4*pair+2]),
            .D3(word_left[4*pair+3]), .Q(link0_data[pair]));
        ODDRX2F right_out (.SCLK(sclk_right), .ECLK(eclk_right), .RST(divider_reset_right),
            .D0(word_right[4*pair]), .D1(word_right[4*pair+1]), .D2(word_right[4*pair+2]),
            .D3(word_right[4*pair+3]), .Q(link1_data[pair]));
    end

    // RGMII receive
    logic [4:0] rx_rise, rx_fall;
    logic [9:0] rx_word;

    IDDRX1F rx_ctl_in (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_rise[4]), .Q1(rx_fall[4]));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_rx
        IDDRX1F rxd_in (.D(rgmii_rxd[bit_index]), .SCLK(rgmii_rxc), .RST(1'b0),
            .Q0(rx_rise[bit_index]), .Q1(rx_fall[bit_index]));
    end

    always_ff @(posedge rgmii_rxc)
        rx_word <= rx_word ^ {rx_rise, rx_fall};

    // RGMII transmit
    logic [9:0] tx_word;
    logic [2:0] rx_sync;

    always_ff @(posedge tx_clk) begin
        rx_sync <= {rx_sync[1:0], ^rx_word};
        tx_word <= {tx_word[8:0], tx_word[9] ^ rx_sync[2]};
    end

    ODDRX1F txc_out (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
    ODDRX1F tx_ctl_out (.SCLK(tx_clk), .RST(1'b0), .D0(tx_word[4]), .D1(tx_word[9]), .Q(rgmii_tx_ctl));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_tx
        ODDRX1F txd_out (.SCLK(tx_clk), .RST(1'b0), .D0(tx_word[bit_index]),
            .D1(tx_word[bit_index+5]), .Q(rgmii_txd[bit_index]));
    end

    // Timing endpoint
    logic [7:0] pps_shift;
    logic tim_toggle;

    always_ff @(posedge tim_clk) begin
        pps_shift <= {pps_shift[6:0], tim_pps_utc};
        tim_toggle <= tim_toggle ^ (&pps_shift);
    end

    // Datapath and selector stand-ins
    logic [7:0] dp_count, sel_count;

    always_ff @(posedge dp_clk)
        dp_count <= dp_count + 8'd1;

    always_ff @(posedge sel_clk)
        sel_count <= sel_count + {7'd0, dp_count[7]};

    // Management, flash and board pins
    logic [7:0] mdc_count;
    logic mdio_drive;

    always_ff @(posedge tx_clk) begin
        mdc_count <= mdc_count + 8'd1;
        mdio_drive <= mdc_count[7] & phy_int_n;
    end

    assign phy_mdc = mdc_count[6];
    assign phy_mdio = mdio_drive ? mdc_count[5] : 1'bz;
    assign phy_reset_n = core_lock;

    USRMCLK flash_clock (.USRMCLKI(mdc_count[3]), .USRMCLKTS(1'b0));

    assign flash_cs_n = mdc_count[7];
    assign flash_mosi = flash_miso ^ mdc_count[4];
    assign flash_wp_n = 1'b1;
    assign flash_hold_n = 1'b1;

    assign reconfig_n = board_reset_n | mdc_count[0];
    assign led = {tim_toggle, sel_count[7], lock_right & lock_left, core_lock};

endmodule
