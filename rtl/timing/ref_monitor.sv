// Reference supervision on tx_clk, which the timing reference cannot stop.
// tim_clk and rx_clk are judged by their divided toggles, and a missing clock
// holds its domain in reset until a run of good toggles has been seen. The
// reference is good while tim_clk is present and slot timing is locked.
// Recovery candidates are accepted against the seconds that the link
// sequencer counted through the outage, or on slot timing's two-pulse check.
module ref_monitor #(
    parameter int SLOTS_PER_SECOND = 1_000,
    parameter int SECONDS_PER_STEP = 10_000,
    parameter int LOSS_CYCLES      = 125,
    parameter int GOOD_RUN         = 256
) (
    input  logic        tx_clk,
    input  logic        tx_reset,

    input  logic        tim_toggle,
    input  logic        rx_toggle,
    output logic        tim_present,
    output logic        rx_present,
    output logic        tim_hold,
    output logic        rx_hold,

    // slot timing, through its crossings
    input  logic        tim_locked,
    input  logic        event_valid,
    output logic        event_ready,
    input  logic [4:0]  event_kind,
    input  logic [47:0] event_word,
    input  logic        event_pair,
    output logic        accept,

    // seconds counted by the link sequencer
    input  logic [47:0] seconds,
    input  logic [9:0]  slot_in_second,
    input  logic        seconds_valid,
    input  logic        second_tick,

    output logic        reference_good,

    // event counts
    output logic        count_tim_lost,
    output logic        count_rx_lost,
    output logic        count_pps_missing,
    output logic        count_pps_outside,
    output logic        count_pps_malformed,
    output logic        count_pps_seconds,
    output logic        count_candidate_rejected,
    output logic        count_recovered
);
    // one-hot event kinds of slot_timing
    localparam int KIND_CANDIDATE = 0;
    localparam int KIND_MISSING   = 1;
    localparam int KIND_OUTSIDE   = 2;
    localparam int KIND_MALFORMED = 3;
    localparam int KIND_SECONDS   = 4;

    // local reset copy, released a cycle after tx_reset
    (* keep *) logic reset;

    (* keep *)
    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            reset <= 1'b1;
        else
            reset <= 1'b0;
    end

    // clock presence
    logic tim_lost, rx_lost;

    toggle_check #(.LOSS_CYCLES(LOSS_CYCLES), .GOOD_RUN(GOOD_RUN)) tim_check (
        .clk(tx_clk), .reset(reset), .toggle(tim_toggle), .present(tim_present), .lost(tim_lost)
    );

    toggle_check #(.LOSS_CYCLES(LOSS_CYCLES), .GOOD_RUN(GOOD_RUN)) rx_check (
        .clk(tx_clk), .reset(reset), .toggle(rx_toggle), .present(rx_present), .lost(rx_lost)
    );

    assign tim_hold = !tim_present;
    assign rx_hold  = !rx_present;

    // reference state
    logic locked_seen;

    sync_bits #(.WIDTH(1)) locked_sync (
        .clk(tx_clk), .reset(reset), .d(tim_locked), .q(locked_seen)
    );

    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset)
            reference_good <= 1'b0;
        else
            reference_good <= tim_present && locked_seen;
    end

    // outage length in tolerance steps, round(seconds / SECONDS_PER_STEP)
    // step_last and tolerance_full stand for the compares of the values
    // being written, so they are ready for the next second_tick.
    localparam int STEP_BITS = $clog2(SECONDS_PER_STEP);

    logic [STEP_BITS-1:0] step_seconds;
    logic [7:0]           tolerance;
    logic                 step_last;
    logic                 tolerance_full;

    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset) begin
            step_seconds   <= STEP_BITS'(SECONDS_PER_STEP / 2);
            tolerance      <= '0;
            step_last      <= 1'b0;
            tolerance_full <= 1'b0;
        end else if (reference_good) begin
            step_seconds   <= STEP_BITS'(SECONDS_PER_STEP / 2);
            tolerance      <= '0;
            step_last      <= 1'b0;
            tolerance_full <= 1'b0;
        end else if (second_tick) begin
            if (step_last) begin
                step_seconds <= '0;
                step_last    <= 1'b0;
                if (!tolerance_full) begin
                    tolerance      <= tolerance + 1'b1;
                    tolerance_full <= tolerance == 8'hFE;
                end
            end else begin
                step_seconds <= step_seconds + 1'b1;
                step_last    <= step_seconds == STEP_BITS'(SECONDS_PER_STEP - 2);
            end
        end
    end

    // candidate check: differences, compares, decision
    logic        checking, comparing, deciding;
    logic        in_tolerance;
    logic        candidate_pair;
    logic [47:0] counted;
    logic [47:0] above, below;
    logic        above_short, below_short;

    logic out_of_reset;

    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= 1'b1;
    end

    assign event_ready = out_of_reset && !checking && !comparing && !deciding;

    // flywheel seconds rounded to the nearest second boundary
    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset)
            counted <= '0;
        else
            counted <= seconds + 48'(slot_in_second >= 10'(SLOTS_PER_SECOND / 2));
    end

    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset) begin
            checking                 <= 1'b0;
            comparing                <= 1'b0;
            deciding                 <= 1'b0;
            in_tolerance             <= 1'b0;
            candidate_pair           <= 1'b0;
            above                    <= '0;
            below                    <= '0;
            above_short              <= 1'b0;
            below_short              <= 1'b0;
            accept                   <= 1'b0;
            count_candidate_rejected <= 1'b0;
            count_recovered          <= 1'b0;
        end else begin
            accept                   <= 1'b0;
            count_candidate_rejected <= 1'b0;
            count_recovered          <= 1'b0;
            checking                 <= 1'b0;
            comparing                <= checking;
            deciding                 <= comparing;

            // The tolerance has 8 bits, so the compare is split into a test
            // of the upper 40 bits of each difference and an 8-bit compare.
            if (checking) begin
                above_short <= above[47:8] == '0;
                below_short <= below[47:8] == '0;
            end

            if (comparing)
                in_tolerance <= seconds_valid && ((above_short && above[7:0] <= tolerance)
                                                  || (below_short && below[7:0] <= tolerance));

            if (event_valid && event_ready && event_kind[KIND_CANDIDATE]) begin
                checking       <= 1'b1;
                candidate_pair <= event_pair;
                above          <= event_word - counted;
                below          <= counted - event_word;
            end

            if (deciding) begin
                if (candidate_pair || in_tolerance) begin
                    accept          <= tim_present;
                    count_recovered <= tim_present;
                end else begin
                    count_candidate_rejected <= 1'b1;
                end
            end
        end
    end

    // fault counts
    always_ff @(posedge tx_clk or posedge reset) begin
        if (reset) begin
            count_tim_lost      <= 1'b0;
            count_rx_lost       <= 1'b0;
            count_pps_missing   <= 1'b0;
            count_pps_outside   <= 1'b0;
            count_pps_malformed <= 1'b0;
            count_pps_seconds   <= 1'b0;
        end else begin
            count_tim_lost      <= tim_lost;
            count_rx_lost       <= rx_lost;
            count_pps_missing   <= event_valid && event_ready && event_kind[KIND_MISSING];
            count_pps_outside   <= event_valid && event_ready && event_kind[KIND_OUTSIDE];
            count_pps_malformed <= event_valid && event_ready && event_kind[KIND_MALFORMED];
            count_pps_seconds   <= event_valid && event_ready && event_kind[KIND_SECONDS];
        end
    end
endmodule
