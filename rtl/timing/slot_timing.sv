// PPS and seconds decoder and slot counters on tim_clk. While locked, a PPS
// must fall within WINDOW cycles of the second boundary and carry the next
// seconds word, and anything else drops the lock and reports the cause. While
// unlocked, every well-formed PPS that comes a slot or more after both the
// reset and the last fault is offered to the tx side as a recovery candidate,
// and an accept that comes back within ACCEPT_CYCLES of its pps_high
// realigns the counters to that pulse. The counters take the realignment
// and the slot boundary from registers, with a copy for each group of
// counters, because each of the two drives about a hundred flops.
module slot_timing #(
    parameter int CYCLES_PER_SLOT   = 125_000,
    parameter int CYCLES_PER_SECOND = 125_000_000,
    parameter int WINDOW            = 2,
    parameter int ACCEPT_CYCLES     = 256
) (
    input  logic        tim_clk,
    input  logic        tim_reset,
    input  logic        pps_utc,

    // slot ticks while locked
    output logic        tick_valid,
    input  logic        tick_ready,
    output logic [15:0] tick_slot,
    output logic [47:0] tick_seconds,
    output logic [9:0]  tick_slot_in_second,

    // faults and recovery candidates
    output logic        event_valid,
    input  logic        event_ready,
    output logic [4:0]  event_kind,
    output logic [47:0] event_word,
    output logic        event_pair,

    input  logic        accept,
    output logic        locked
);
    // one-hot event kinds, shared with ref_monitor
    localparam logic [4:0] EVENT_CANDIDATE = 5'b00001;
    localparam logic [4:0] EVENT_MISSING   = 5'b00010;
    localparam logic [4:0] EVENT_OUTSIDE   = 5'b00100;
    localparam logic [4:0] EVENT_MALFORMED = 5'b01000;
    localparam logic [4:0] EVENT_SECONDS   = 5'b10000;

    localparam int SLOTS_PER_SECOND = CYCLES_PER_SECOND / CYCLES_PER_SLOT;
    localparam int SLOT_BITS        = $clog2(CYCLES_PER_SLOT);
    localparam int SECOND_BITS      = $clog2(CYCLES_PER_SECOND + WINDOW + 2);
    localparam int INDEX_BITS       = 10;

    localparam logic [15:0]            SLOTS_16    = 16'(SLOTS_PER_SECOND);
    localparam logic [SLOT_BITS-1:0]   LAST_CYCLE  = SLOT_BITS'(CYCLES_PER_SLOT - 1);
    localparam logic [INDEX_BITS-1:0]  LAST_SLOT   = INDEX_BITS'(SLOTS_PER_SECOND - 1);
    localparam logic [SECOND_BITS-1:0] PAIR_LOW    = SECOND_BITS'(CYCLES_PER_SECOND - WINDOW);
    localparam logic [SECOND_BITS-1:0] PAIR_HIGH   = SECOND_BITS'(CYCLES_PER_SECOND + WINDOW);
    localparam logic [SECOND_BITS-1:0] SINCE_LIMIT = SECOND_BITS'(CYCLES_PER_SECOND + WINDOW + 1);

    // The accept must come well inside a slot, because the realignment loads
    // the slot phase from the time since the pulse.
    if (CYCLES_PER_SLOT <= 2 * ACCEPT_CYCLES || SLOTS_PER_SECOND < 2 || SLOTS_PER_SECOND > 1024
        || CYCLES_PER_SECOND != SLOTS_PER_SECOND * CYCLES_PER_SLOT) begin : gen_bad_length
        $error("slot_timing: unsupported slot or second length");
    end

    // pin and decoder
    typedef enum logic [1:0] {HUNT, IDLE, LOW, SECONDS} decode_state_t;

    decode_state_t decode_state;
    logic          pps_sample, pps_bit;
    logic [5:0]    bit_count;
    logic [46:0]   shift;
    logic [14:0]   product;
    logic          pps_start, pps_malformed, pps_done;
    logic [47:0]   pps_word;
    logic [15:0]   pps_product;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            pps_sample <= 1'b0;
            pps_bit    <= 1'b0;
        end else begin
            pps_sample <= pps_utc;
            pps_bit    <= pps_sample;
        end
    end

    assign pps_start     = decode_state == IDLE && pps_bit;
    assign pps_malformed = decode_state == LOW && pps_bit;

    // The low 16 bits of word x SLOTS_PER_SECOND are built up as the bits
    // arrive, so the slot number needs no multiplier at acceptance.
    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            decode_state <= HUNT;
            bit_count    <= '0;
            shift        <= '0;
            product      <= '0;
            pps_done     <= 1'b0;
            pps_word     <= '0;
            pps_product  <= '0;
        end else begin
            pps_done <= 1'b0;
            case (decode_state)
                HUNT:
                    if (!pps_bit)
                        decode_state <= IDLE;
                IDLE:
                    if (pps_bit)
                        decode_state <= LOW;
                LOW: begin
                    bit_count    <= '0;
                    shift        <= '0;
                    product      <= '0;
                    if (pps_bit)
                        decode_state <= HUNT;
                    else
                        decode_state <= SECONDS;
                end
                SECONDS: begin
                    shift     <= {shift[45:0], pps_bit};
                    product   <= 15'({product, 1'b0} + (pps_bit ? SLOTS_16 : 16'd0));
                    bit_count <= bit_count + 1'b1;
                    if (bit_count == 6'd47) begin
                        decode_state <= IDLE;
                        pps_done     <= 1'b1;
                        pps_word     <= {shift, pps_bit};
                        pps_product  <= {product, 1'b0} + (pps_bit ? SLOTS_16 : 16'd0);
                    end
                end
            endcase
        end
    end

    // time since the last pps_high
    // since_full stands for since_pps == SINCE_LIMIT, taken a cycle ahead.
    logic [SECOND_BITS-1:0] since_pps;
    logic                   since_valid;
    logic                   since_full;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            since_pps   <= '0;
            since_valid <= 1'b0;
            since_full  <= 1'b0;
        end else if (pps_start) begin
            since_pps   <= SECOND_BITS'(1);
            since_valid <= 1'b1;
            since_full  <= 1'b0;
        end else if (!since_full) begin
            since_pps  <= since_pps + 1'b1;
            since_full <= since_pps == SINCE_LIMIT - 1'b1;
        end
    end

    // realignment
    // The lock and the window flags act on the accept at once, as before,
    // but the counters take a registered copy of it a cycle later. They load
    // the time since pps_high plus two, taken in the accept's cycle, so they
    // come out exactly as if they had been loaded a cycle earlier with that
    // time plus one. Ticks and window flags wait for that cycle to pass.
    localparam int COPIES = 3;
    localparam int COUNTERS = 0, SECONDS_COPY = 1, WINDOW_COPY = 2;

    logic                 realign_now;
    logic [SLOT_BITS-1:0] realign_phase;
    logic [COPIES-1:0]    realign;
    logic [47:0]          candidate_word;
    logic [15:0]          candidate_product;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset)
            realign_phase <= '0;
        else
            realign_phase <= SLOT_BITS'(since_pps + 2'd2);
    end

    // slot counters
    // The boundary flag stands for slot_cycle == LAST_CYCLE and is taken a
    // cycle ahead. The last-slot flag lags slot_in_second by a cycle, which
    // is never at a boundary.
    logic [SLOT_BITS-1:0]  slot_cycle;
    logic [INDEX_BITS-1:0] slot_in_second;
    logic [15:0]           slot_number;
    logic [47:0]           seconds;
    logic [COPIES-1:0]     slot_last;
    logic                  slot_first;
    logic                  second_last;

    // Each copy is a process of its own with keep, because synthesis merges
    // identical flops otherwise.
    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
        (* keep *)
        always_ff @(posedge tim_clk or posedge tim_reset) begin
            if (tim_reset) begin
                realign[c]   <= 1'b0;
                slot_last[c] <= 1'b0;
            end else begin
                realign[c]   <= realign_now;
                slot_last[c] <= !realign[c] && slot_cycle == LAST_CYCLE - 1'b1;
            end
        end
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            slot_first  <= 1'b1;
            second_last <= 1'b0;
        end else begin
            slot_first  <= slot_last[WINDOW_COPY] && !realign[WINDOW_COPY];
            second_last <= slot_in_second == LAST_SLOT;
        end
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset)
            slot_cycle <= '0;
        else if (realign[COUNTERS])
            slot_cycle <= realign_phase;
        else if (slot_last[COUNTERS])
            slot_cycle <= '0;
        else
            slot_cycle <= slot_cycle + 1'b1;
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            slot_in_second <= '0;
            slot_number    <= '0;
        end else if (realign[COUNTERS]) begin
            slot_in_second <= '0;
            slot_number    <= candidate_product;
        end else if (slot_last[COUNTERS]) begin
            slot_number <= slot_number + 1'b1;
            if (second_last)
                slot_in_second <= '0;
            else
                slot_in_second <= slot_in_second + 1'b1;
        end
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset)
            seconds <= '0;
        else if (realign[SECONDS_COPY])
            seconds <= candidate_word;
        else if (slot_last[SECONDS_COPY] && second_last)
            seconds <= seconds + 1'b1;
    end

    // second boundary window, registered from the counters' next values
    logic in_window, early_in_window, window_closed;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            in_window       <= 1'b0;
            early_in_window <= 1'b0;
            window_closed   <= 1'b0;
        end else if (realign_now || realign[WINDOW_COPY]) begin
            in_window       <= 1'b0;
            early_in_window <= 1'b0;
            window_closed   <= 1'b0;
        end else begin
            early_in_window <= slot_in_second == LAST_SLOT && slot_cycle != LAST_CYCLE
                            && slot_cycle >= SLOT_BITS'(CYCLES_PER_SLOT - WINDOW - 1);
            in_window       <= (slot_in_second == LAST_SLOT
                                && slot_cycle >= SLOT_BITS'(CYCLES_PER_SLOT - WINDOW - 1))
                            || (slot_in_second == '0 && slot_cycle < SLOT_BITS'(WINDOW));
            window_closed   <= slot_in_second == '0 && slot_cycle == SLOT_BITS'(WINDOW);
        end
    end

    // word checks, one cycle after the word is complete
    logic        word_checked;
    logic        word_wrong, word_follows;
    logic [47:0] expected_word;
    logic [47:0] previous_next;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            word_checked <= 1'b0;
            word_wrong   <= 1'b0;
            word_follows <= 1'b0;
        end else begin
            word_checked <= pps_done;
            if (pps_done) begin
                word_wrong   <= pps_word != expected_word;
                word_follows <= pps_word == previous_next;
            end
        end
    end

    // lock supervision and candidates
    logic        window_seen;
    logic        checking;
    logic        previous_good;
    logic        pair_timing;
    logic        too_close;
    logic        candidate_alive;
    logic        candidate_pending;
    logic        fault;
    logic [4:0]  fault_kind;

    // quiet for a slot since reset and since the last fault
    logic                 settled;
    logic [SLOT_BITS-1:0] settle_count;

    assign realign_now = accept && candidate_pending && !locked;

    always_comb begin
        fault      = 1'b0;
        fault_kind = EVENT_MISSING;
        if (locked) begin
            if (pps_start && !in_window) begin
                fault      = 1'b1;
                fault_kind = EVENT_OUTSIDE;
            end else if (pps_malformed) begin
                fault      = 1'b1;
                fault_kind = EVENT_MALFORMED;
            end else if (word_checked && checking && word_wrong) begin
                fault      = 1'b1;
                fault_kind = EVENT_SECONDS;
            end else if (window_closed && !window_seen) begin
                fault      = 1'b1;
                fault_kind = EVENT_MISSING;
            end
        end
    end

    // The fault cycle counts as cycle 1, so that a pps_high exactly
    // CYCLES_PER_SLOT cycles after the fault is the first candidate, as it is
    // after the end of a reset. A late pulse just after a missing-pulse fault
    // would otherwise be taken and move the phase. The restart is registered
    // and loads 2, the count of the cycle after the fault, and a pulse in
    // that cycle sees the restart instead of settled.
    logic settle_restart;

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset)
            settle_restart <= 1'b0;
        else
            settle_restart <= fault;
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            settled      <= 1'b0;
            settle_count <= '0;
        end else if (settle_restart) begin
            settled      <= 1'b0;
            settle_count <= SLOT_BITS'(2);
        end else if (!settled) begin
            settle_count <= settle_count + 1'b1;
            settled      <= settle_count == LAST_CYCLE;
        end
    end

    // An event is decided in the cycle of its cause and loaded a cycle
    // later, when pps_word still holds the same word, and so is a
    // candidate's word for the realignment. While an event waits, no other
    // is taken, as if it were already valid.
    logic       report;
    logic [4:0] report_kind;
    logic       report_pair;

    // A pulse that starts right after a word has ended is handled after that
    // word, so that its own settings win.
    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            locked            <= 1'b0;
            window_seen       <= 1'b0;
            checking          <= 1'b0;
            expected_word     <= '0;
            previous_good     <= 1'b0;
            previous_next     <= '0;
            pair_timing       <= 1'b0;
            too_close         <= 1'b0;
            candidate_alive   <= 1'b0;
            candidate_pending <= 1'b0;
            candidate_word    <= '0;
            candidate_product <= '0;
            event_valid       <= 1'b0;
            event_kind        <= EVENT_CANDIDATE;
            event_word        <= '0;
            event_pair        <= 1'b0;
            report            <= 1'b0;
            report_kind       <= EVENT_CANDIDATE;
            report_pair       <= 1'b0;
        end else begin
            report <= 1'b0;

            if (event_valid && event_ready)
                event_valid <= 1'b0;

            if (report) begin
                event_valid <= 1'b1;
                event_kind  <= report_kind;
                event_word  <= pps_word;
                event_pair  <= report_pair;
            end

            if (report && report_kind == EVENT_CANDIDATE) begin
                candidate_word    <= pps_word;
                candidate_product <= pps_product;
            end

            if (pps_malformed) begin
                previous_good <= 1'b0;
                checking      <= 1'b0;
            end

            if (word_checked) begin
                previous_good <= 1'b1;
                previous_next <= pps_word + 1'b1;
                checking      <= 1'b0;
                if (!locked && candidate_alive && !too_close && !event_valid && !report) begin
                    candidate_pending <= 1'b1;
                    report            <= 1'b1;
                    report_kind       <= EVENT_CANDIDATE;
                    report_pair       <= previous_good && pair_timing && word_follows;
                end
            end

            if (pps_start) begin
                pair_timing       <= since_valid && since_pps >= PAIR_LOW && since_pps <= PAIR_HIGH;
                too_close         <= since_valid && since_pps < SECOND_BITS'(ACCEPT_CYCLES);
                candidate_alive   <= settled && !settle_restart && !locked;
                candidate_pending <= 1'b0;
                expected_word     <= early_in_window ? seconds + 1'b1 : seconds;
                checking          <= locked && in_window;
                if (locked && in_window)
                    window_seen <= 1'b1;
            end

            if (window_closed)
                window_seen <= 1'b0;

            if (candidate_pending && since_pps >= SECOND_BITS'(ACCEPT_CYCLES))
                candidate_pending <= 1'b0;

            // lock changes
            // The accept comes after this second's window has closed, so the
            // next pulse is the first one that must be seen.
            if (realign_now) begin
                locked            <= 1'b1;
                candidate_pending <= 1'b0;
                window_seen       <= 1'b0;
            end else if (fault) begin
                locked   <= 1'b0;
                checking <= 1'b0;
                if (!event_valid && !report) begin
                    report      <= 1'b1;
                    report_kind <= fault_kind;
                    report_pair <= 1'b0;
                end
            end
        end
    end

    // ticks
    // tick_valid goes to the crossing and tick_busy, its copy, gates the
    // tick word's load.
    (* keep *) logic tick_busy;

    (* keep *)
    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            tick_valid <= 1'b0;
            tick_busy  <= 1'b0;
        end else if (tick_valid && tick_ready) begin
            tick_valid <= 1'b0;
            tick_busy  <= 1'b0;
        end else if (locked && slot_first && !realign[WINDOW_COPY]) begin
            tick_valid <= 1'b1;
            tick_busy  <= 1'b1;
        end
    end

    always_ff @(posedge tim_clk or posedge tim_reset) begin
        if (tim_reset) begin
            tick_slot           <= '0;
            tick_seconds        <= '0;
            tick_slot_in_second <= '0;
        end else if (locked && slot_first && !realign[WINDOW_COPY] && !tick_busy) begin
            tick_slot           <= slot_number;
            tick_seconds        <= seconds;
            tick_slot_in_second <= slot_in_second;
        end
    end
endmodule
