// Link status on tx_clk. Each link's status receiver hands over its words,
// which are sorted into valid words, parity errors and framing errors. A
// valid word sets the device's state and alarms, and a silence timer raises
// the status-lost flag when no valid word has come for LOST_CYCLES. Sticky
// event flags and counters per link answer the peripheral window.
module link_status #(
    parameter int LOST_CYCLES = 43_750
) (
    input  logic             tx_clk,
    input  logic             tx_reset,

    input  logic [1:0]       word_valid,
    input  logic [1:0][15:0] word,
    input  logic [1:0]       framing_error,

    input  logic             reg_valid,
    input  logic             reg_write,
    input  logic [3:0]       reg_address,
    input  logic [31:0]      reg_write_data,
    output logic [31:0]      reg_read_data,
    output logic [1:0]       reg_status,

    output logic [1:0]       device_fault,
    output logic [1:0]       status_lost,
    output logic [1:0][31:0] summary
);
    localparam int SILENCE_BITS = 20;
    // The limit compare is registered, so it is taken a count early and
    // status_lost still rises LOST_CYCLES after the receiver's word.
    localparam logic [SILENCE_BITS-1:0] LIMIT_NEXT    = SILENCE_BITS'(LOST_CYCLES - 2);
    localparam logic [SILENCE_BITS-1:0] FULL_NEXT     = SILENCE_BITS'(2 ** SILENCE_BITS - 2);

    if (LOST_CYCLES < 3 || LOST_CYCLES >= 2 ** SILENCE_BITS - 1) begin : gen_lost_check
        $error("link_status: LOST_CYCLES %0d outside 3 to %0d", LOST_CYCLES, 2 ** SILENCE_BITS - 2);
    end

    // register map inside one link's eight words
    localparam logic [2:0] STATE     = 3'd0;
    localparam logic [2:0] EVENTS    = 3'd1;
    localparam logic [2:0] WORDS     = 3'd2;
    localparam logic [2:0] ERRORS    = 3'd3;
    localparam logic [2:0] REPORTS   = 3'd4;
    localparam logic [2:0] ALARMS    = 3'd5;
    localparam logic [2:0] LOSSES    = 3'd6;
    localparam logic [2:0] SILENCE   = 3'd7;

    localparam logic [1:0] DONE    = 2'd0;
    localparam logic [1:0] REFUSED = 2'd1;

    logic [1:0][31:0] registers [8];
    logic             clear_events;
    logic [7:0]       clear_mask;

    assign clear_events = reg_valid && reg_write && reg_address[2:0] == EVENTS;
    assign clear_mask   = reg_write_data[7:0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_data;
    assign unused_data = ^reg_write_data[31:8];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar l = 0; l < 2; l++) begin : gen_link
        logic                    arrived, framing, valid, parity_error;
        logic [15:0]             arrived_word;
        logic                    seen, fault, lost;
        logic [15:0]             last_valid;
        logic                    pll_alarm, temperature_alarm;
        logic [SILENCE_BITS-1:0] silence;
        logic                    silence_at_limit, silence_full;
        logic [7:0]              events, event_now;
        logic [31:0]             valid_words;
        logic [15:0]             framing_count, parity_count;
        logic [15:0]             link_error_count, not_applied_count;
        logic [15:0]             pll_count, temperature_count;
        logic [15:0]             fault_count, lost_count;
        logic [7:0]              good_stop_count, bad_stop_count;
        logic [15:0]             last_good;
        logic                    lost_rise, fault_rise;

        // word kinds
        // The receiver's word is registered here with its parity, because
        // the receiver sits at the band's edge and its word would otherwise
        // reach the silence counter through the parity tree.
        always_ff @(posedge tx_clk or posedge tx_reset) begin
            if (tx_reset) begin
                arrived      <= 1'b0;
                framing      <= 1'b0;
                valid        <= 1'b0;
                parity_error <= 1'b0;
                arrived_word <= '0;
            end else begin
                arrived      <= word_valid[l];
                framing      <= framing_error[l];
                valid        <= word_valid[l] && ^word[l];
                parity_error <= word_valid[l] && !(^word[l]);
                arrived_word <= word[l];
            end
        end

        assign lost_rise  = !valid && silence_at_limit;
        assign fault_rise = valid && arrived_word[1] && !fault;

        assign event_now = {lost || lost_rise,
                            valid && arrived_word[1],
                            valid && arrived_word[5],
                            valid && arrived_word[4],
                            valid && arrived_word[3],
                            valid && arrived_word[2],
                            parity_error,
                            framing};

        always_ff @(posedge tx_clk or posedge tx_reset) begin
            if (tx_reset) begin
                seen              <= 1'b0;
                last_valid        <= '0;
                fault             <= 1'b0;
                pll_alarm         <= 1'b0;
                temperature_alarm <= 1'b0;
                silence           <= '0;
                silence_at_limit  <= 1'b0;
                silence_full      <= 1'b0;
                lost              <= 1'b0;
                events            <= '0;
                valid_words       <= '0;
                framing_count     <= '0;
                parity_count      <= '0;
                link_error_count  <= '0;
                not_applied_count <= '0;
                pll_count         <= '0;
                temperature_count <= '0;
                fault_count       <= '0;
                lost_count        <= '0;
                good_stop_count   <= '0;
                bad_stop_count    <= '0;
                last_good         <= '0;
            end else begin
                // device state from valid words
                if (valid) begin
                    seen              <= 1'b1;
                    last_valid        <= arrived_word;
                    fault             <= arrived_word[1];
                    pll_alarm         <= arrived_word[4];
                    temperature_alarm <= arrived_word[5];
                end

                // Silence timer. The limit and saturation compares are taken
                // a count ahead, so the counter's load and enable are one LUT
                // from local flops. A valid word reaches the timer a cycle
                // late and restarts it at 1, so the count is the same as
                // from the receiver's word and from the end of a reset.
                if (valid) begin
                    silence          <= SILENCE_BITS'(1);
                    silence_at_limit <= 1'b0;
                    silence_full     <= 1'b0;
                    lost             <= 1'b0;
                end else begin
                    if (!silence_full)
                        silence <= silence + 1'b1;
                    silence_at_limit <= silence == LIMIT_NEXT;
                    silence_full     <= silence_full || silence == FULL_NEXT;
                    if (lost_rise)
                        lost <= 1'b1;
                end

                // An event in the cycle of a clear wins, so none is lost.
                if (clear_events && reg_address[3] == 1'(l))
                    events <= (events & ~clear_mask) | event_now;
                else
                    events <= events | event_now;

                // counters
                valid_words       <= valid_words + 32'(valid);
                framing_count     <= framing_count + 16'(framing);
                parity_count      <= parity_count + 16'(parity_error);
                link_error_count  <= link_error_count + 16'(valid && arrived_word[2]);
                not_applied_count <= not_applied_count + 16'(valid && arrived_word[3]);
                pll_count         <= pll_count + 16'(valid && arrived_word[4] && !pll_alarm);
                temperature_count <= temperature_count + 16'(valid && arrived_word[5] && !temperature_alarm);
                fault_count       <= fault_count + 16'(fault_rise);
                lost_count        <= lost_count + 16'(lost_rise);

                // registers 0x001E and 0x001F
                good_stop_count <= good_stop_count + 8'(arrived);
                bad_stop_count  <= bad_stop_count + 8'(framing);
                if (arrived)
                    last_good <= arrived_word;
            end
        end

        assign device_fault[l] = fault;
        assign status_lost[l]  = lost;
        assign summary[l]      = {good_stop_count, bad_stop_count, last_good};

        assign registers[STATE][l]   = {13'd0, lost, fault, seen, last_valid};
        assign registers[EVENTS][l]  = {24'd0, events};
        assign registers[WORDS][l]   = valid_words;
        assign registers[ERRORS][l]  = {parity_count, framing_count};
        assign registers[REPORTS][l] = {not_applied_count, link_error_count};
        assign registers[ALARMS][l]  = {temperature_count, pll_count};
        assign registers[LOSSES][l]  = {lost_count, fault_count};
        assign registers[SILENCE][l] = 32'(silence);
    end

    // register answers, one cycle after the strobe
    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            reg_read_data <= '0;
            reg_status    <= DONE;
        end else if (reg_valid) begin
            reg_read_data <= reg_write ? '0 : registers[reg_address[2:0]][reg_address[3]];
            reg_status    <= reg_write && reg_address[2:0] != EVENTS ? REFUSED : DONE;
        end
    end
endmodule
