// Behavioural ECP5 PLL for simulation: outputs follow the measured input period
`timescale 1ps/1fs
module EHXPLLL #(
    parameter int    CLKI_DIV         = 1,
    parameter int    CLKFB_DIV        = 1,
    parameter int    CLKOP_DIV        = 8,
    parameter int    CLKOS_DIV        = 8,
    parameter int    CLKOS2_DIV       = 8,
    parameter int    CLKOS3_DIV       = 8,
    parameter string CLKOP_ENABLE     = "ENABLED",
    parameter string CLKOS_ENABLE     = "DISABLED",
    parameter string CLKOS2_ENABLE    = "DISABLED",
    parameter string CLKOS3_ENABLE    = "DISABLED",
    parameter int    CLKOP_CPHASE     = 0,
    parameter int    CLKOS_CPHASE     = 0,
    parameter int    CLKOS2_CPHASE    = 0,
    parameter int    CLKOS3_CPHASE    = 0,
    parameter int    CLKOP_FPHASE     = 0,
    parameter int    CLKOS_FPHASE     = 0,
    parameter int    CLKOS2_FPHASE    = 0,
    parameter int    CLKOS3_FPHASE    = 0,
    parameter string FEEDBK_PATH      = "CLKOP",
    parameter string CLKOP_TRIM_POL   = "RISING",
    parameter int    CLKOP_TRIM_DELAY = 0,
    parameter string CLKOS_TRIM_POL   = "RISING",
    parameter int    CLKOS_TRIM_DELAY = 0,
    parameter string OUTDIVIDER_MUXA  = "DIVA",
    parameter string OUTDIVIDER_MUXB  = "DIVB",
    parameter string OUTDIVIDER_MUXC  = "DIVC",
    parameter string OUTDIVIDER_MUXD  = "DIVD",
    parameter int    PLL_LOCK_MODE    = 0,
    parameter int    PLL_LOCK_DELAY   = 200,
    parameter string STDBY_ENABLE     = "DISABLED",
    parameter string REFIN_RESET      = "DISABLED",
    parameter string SYNC_ENABLE      = "DISABLED",
    parameter string INT_LOCK_STICKY  = "ENABLED",
    parameter string DPHASE_SOURCE    = "DISABLED",
    parameter string PLLRST_ENA       = "DISABLED",
    parameter string INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    // The loop is not simulated. We take the VCO period from the measured
    // CLKI period and the dividers, so every output carries the drift of its
    // reference. Static phase settings, dynamic phase steps and CLKFB are not
    // modelled, and every output starts on the same VCO edge.
    localparam int FEEDBACK_OUTPUT_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    // Acquisition takes this many reference edges with a steady period
    localparam int LOCK_EDGES = 64;

    wire held_in_reset = (PLLRST_ENA == "ENABLED") && (RST === 1'b1);

    // The bench may set this to give one PLL a different output phase
    realtime start_offset = 0;

    realtime last_edge = 0;
    realtime reference_period = 0;
    realtime half_vco = 0;
    int      steady_edges = 0;
    logic    running = 1'b0;
    int      generation = 0;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        if (CLKI_DIV < 1 || CLKFB_DIV < 1 || FEEDBACK_OUTPUT_DIV < 1)
            $fatal(1, "EHXPLLL %m: divider below 1");
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    task automatic lose_lock();
        steady_edges = 0;
        last_edge = 0;
        reference_period = 0;
        LOCK = 1'b0;
        if (running) generation = generation + 1;
        running = 1'b0;
    endtask

    // reference measurement and lock
    always @(posedge CLKI or posedge held_in_reset) begin
        if (held_in_reset) begin
            lose_lock();
        end else begin
            realtime now;
            realtime period;
            now = $realtime;
            if (last_edge > 0) begin
                period = now - last_edge;
                if (reference_period > 0 && period > 0.99 * reference_period
                    && period < 1.01 * reference_period)
                    steady_edges = steady_edges + 1;
                else
                    steady_edges = 0;
                reference_period = period;
                half_vco = period * CLKI_DIV / (2.0 * CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
            end
            last_edge = now;
            if (steady_edges >= 4 && !running) begin
                running = 1'b1;
                generation = generation + 1;
            end
            if (steady_edges >= LOCK_EDGES) LOCK = 1'b1;
        end
    end

    // A missing reference edge drops the lock and stops the outputs
    always begin
        #(reference_period > 0 ? 3.0 * reference_period : 100000.0);
        if (last_edge > 0 && reference_period > 0 && $realtime - last_edge > 2.5 * reference_period)
            lose_lock();
    end

    // outputs
    always begin
        int start;
        wait (running);
        start = generation;
        #(start_offset);
        while (running && generation == start) begin
            #(half_vco * CLKOP_DIV);
            if (running && generation == start && CLKOP_ENABLE == "ENABLED") CLKOP = ~CLKOP;
        end
        CLKOP = 1'b0;
    end

    always begin
        int start;
        wait (running);
        start = generation;
        #(start_offset);
        while (running && generation == start) begin
            #(half_vco * CLKOS_DIV);
            if (running && generation == start && CLKOS_ENABLE == "ENABLED") CLKOS = ~CLKOS;
        end
        CLKOS = 1'b0;
    end

    always begin
        int start;
        wait (running);
        start = generation;
        #(start_offset);
        while (running && generation == start) begin
            #(half_vco * CLKOS2_DIV);
            if (running && generation == start && CLKOS2_ENABLE == "ENABLED") CLKOS2 = ~CLKOS2;
        end
        CLKOS2 = 1'b0;
    end

    always begin
        int start;
        wait (running);
        start = generation;
        #(start_offset);
        while (running && generation == start) begin
            #(half_vco * CLKOS3_DIV);
            if (running && generation == start && CLKOS3_ENABLE == "ENABLED") CLKOS3 = ~CLKOS3;
        end
        CLKOS3 = 1'b0;
    end
endmodule
