// PLLs, clock activity toggles and the reset of every clock domain. The core
// PLL makes tx_clk, dp_clk and sel_clk from the board oscillator and each link
// PLL makes its 250 MHz edge clock from tx_clk. Every domain reset is asserted
// asynchronously and released on its own clock. The activity dividers of
// tim_clk and rx_clk are reset only by the core lock, never by the loss that
// holds their domain in reset.
module clock_reset (
    input  logic       clk25,
    input  logic       board_reset_n,
    input  logic       rx_clk,
    input  logic       tim_clk,

    output logic       tx_clk,
    output logic       dp_clk,
    output logic       sel_clk,
    output logic       pll_left,
    output logic       pll_right,
    output logic       lock_left,
    output logic       lock_right,

    // link clocks from the link PHYs
    input  logic       sclk_left,
    input  logic       sclk_right,
    input  logic       link_ready_left,
    input  logic       link_ready_right,

    // reset requests on tx_clk
    input  logic       tim_hold,
    input  logic       rx_hold,
    input  logic [3:0] soft_reset,

    output logic       tx_reset,
    output logic       tx_reset_level,
    output logic       dp_reset,
    output logic       sel_reset,
    output logic       rx_reset,
    output logic       tim_reset,
    output logic       sclk_left_reset,
    output logic       sclk_right_reset,

    output logic       tim_toggle,
    output logic       rx_toggle,
    output logic [2:0] lock_tx
);
    // PLL outputs that the image does not use are left open.
    /* verilator lint_off PINCONNECTEMPTY */

    // core PLL: 25 MHz x 5 = 125 MHz on CLKOP, VCO 750 MHz
    logic core_feedback, core_lock;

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

    // link PLLs: 125 MHz x 2 = 250 MHz, restarted after any loss of core lock
    logic feedback_left, feedback_right;
    logic link_pll_reset;

    assign link_pll_reset = !core_lock;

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

    /* verilator lint_on PINCONNECTEMPTY */

    // domain resets. clk25 reaches only the core PLL over dedicated wires, so
    // no logic runs on it and board_reset_n goes straight to every reset_sync.
    logic core_down;

    assign core_down = !board_reset_n || !core_lock;

    // tx_reset on a primary clock network
    // tx_reset reaches about 3,300 set/reset pins across the die. In the fabric
    // its far loads arrived late, and copies per unit gave the I/O band more
    // control sets than the placer could legalise, so the chain's last flop
    // drives a DCCA and every load takes the reset from the global lines.
    // The global reaches a D input only through general wires, which nextpnr
    // does not time, so the crossings' synchronizers take tx_reset_level, the
    // DCCA's input, instead.
    logic tx_reset_sync;

    reset_sync tx_sync (.clk(tx_clk), .async_reset(core_down), .reset(tx_reset_sync));

    DCCA tx_reset_buffer (.CLKI(tx_reset_sync), .CE(1'b1), .CLKO(tx_reset));

    assign tx_reset_level = tx_reset_sync;

    // dp and sel reset group
    // A reset of either domain resets both. The domain resets come from the
    // last flop of their own group chain, never through a gate, because
    // dp_reset and sel_reset reach thousands of LSR pins on critical paths.
    // Each domain takes the other's request through a chain of its own
    // first, so that every net that crosses between dp_clk and sel_clk is
    // launched by one clock, as the crossing check needs. The chains feed
    // nothing back, so the pair cannot hold itself in reset. The two copies
    // share one vector because synthesis then names each copy's last flop
    // after its reset_sync, which the crossing check recognizes.
    logic       dp_request, sel_request;
    logic [1:0] crossed_request;

    reset_sync dp_sync (.clk(dp_clk), .async_reset(core_down || soft_reset[1]), .reset(dp_request));
    reset_sync sel_sync (.clk(sel_clk), .async_reset(core_down || soft_reset[1]), .reset(sel_request));
    reset_sync dp_cross_sync (.clk(dp_clk), .async_reset(sel_request), .reset(crossed_request[0]));
    reset_sync sel_cross_sync (.clk(sel_clk), .async_reset(dp_request), .reset(crossed_request[1]));
    reset_sync dp_group_sync (.clk(dp_clk), .async_reset(dp_request || crossed_request[0]), .reset(dp_reset));
    reset_sync sel_group_sync (.clk(sel_clk), .async_reset(sel_request || crossed_request[1]), .reset(sel_reset));

    reset_sync rx_sync (
        .clk(rx_clk), .async_reset(core_down || rx_hold || soft_reset[0]), .reset(rx_reset)
    );
    reset_sync tim_sync (
        .clk(tim_clk), .async_reset(core_down || tim_hold || soft_reset[3]), .reset(tim_reset)
    );
    reset_sync sclk_left_sync (
        .clk(sclk_left), .async_reset(core_down || !link_ready_left || soft_reset[2]),
        .reset(sclk_left_reset)
    );
    reset_sync sclk_right_sync (
        .clk(sclk_right), .async_reset(core_down || !link_ready_right || soft_reset[2]),
        .reset(sclk_right_reset)
    );

    // activity toggles, one edge every 8 cycles of the monitored clock
    logic       tim_divider_reset, rx_divider_reset;
    logic [3:0] tim_divider, rx_divider;

    reset_sync tim_divider_sync (.clk(tim_clk), .async_reset(!core_lock), .reset(tim_divider_reset));
    reset_sync rx_divider_sync (.clk(rx_clk), .async_reset(!core_lock), .reset(rx_divider_reset));

    always_ff @(posedge tim_clk or posedge tim_divider_reset) begin
        if (tim_divider_reset)
            tim_divider <= '0;
        else
            tim_divider <= tim_divider + 1'b1;
    end

    always_ff @(posedge rx_clk or posedge rx_divider_reset) begin
        if (rx_divider_reset)
            rx_divider <= '0;
        else
            rx_divider <= rx_divider + 1'b1;
    end

    assign tim_toggle = tim_divider[3];
    assign rx_toggle  = rx_divider[3];

    // lock states for STATUS
    sync_bits #(.WIDTH(3)) lock_sync (
        .clk(tx_clk), .reset(tx_reset), .d({lock_right, lock_left, core_lock}), .q(lock_tx)
    );
endmodule
