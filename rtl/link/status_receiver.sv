// Status pair of one beamforming device: idle high, a start bit, 16 data bits
// LSB first and a stop bit at 1 Mb/s, oversampled on sclk and taken at
// mid-bit. Each word is held on sclk and announced to tx_clk by a toggle, and
// a word with a bad stop bit is announced by a toggle of its own. After a
// reset the receiver waits for 20 bit times of idle line, so that it never
// starts in the middle of a word. After a low stop bit it waits for the
// line to go high, so that every word starts at a falling edge.
module status_receiver #(
    parameter int BIT_CYCLES = 125
) (
    input  logic        sclk,
    input  logic        sclk_reset,
    input  logic        status_in,

    input  logic        tx_clk,
    input  logic        tx_reset,
    output logic        word_valid,
    output logic [15:0] word,
    output logic        framing_error
);
    localparam int COUNT_BITS = $clog2(BIT_CYCLES);
    localparam int QUIET_BITS = 20;

    // sampling
    typedef enum logic [2:0] {QUIET, IDLE, START, DATA, STOP, BREAK} receive_t;

    receive_t              receive_state;
    logic                  line;
    logic [COUNT_BITS-1:0] count;
    logic [4:0]            bit_index;
    logic [15:0]           shift;
    logic [15:0]           held;
    logic                  word_toggle, error_toggle;
    logic                  sample;

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) line_sync (
        .clk(sclk), .reset(sclk_reset), .d(status_in), .q(line)
    );

    assign sample = count == COUNT_BITS'(BIT_CYCLES - 1);

    always_ff @(posedge sclk or posedge sclk_reset) begin
        if (sclk_reset) begin
            receive_state <= QUIET;
            count         <= '0;
            bit_index     <= '0;
            shift         <= '0;
            word_toggle   <= 1'b0;
            error_toggle  <= 1'b0;
        end else begin
            count <= sample ? '0 : count + 1'b1;
            case (receive_state)
                QUIET:
                    if (!line) begin
                        count     <= '0;
                        bit_index <= '0;
                    end else if (sample) begin
                        bit_index <= bit_index + 1'b1;
                        if (bit_index == 5'(QUIET_BITS - 1))
                            receive_state <= IDLE;
                    end
                IDLE:
                    if (!line) begin
                        receive_state <= START;
                        count         <= COUNT_BITS'(BIT_CYCLES / 2);
                    end
                START:
                    if (sample) begin
                        if (line)
                            receive_state <= IDLE;
                        else
                            receive_state <= DATA;
                        bit_index <= '0;
                    end
                DATA:
                    if (sample) begin
                        shift     <= {line, shift[15:1]};
                        bit_index <= bit_index + 1'b1;
                        if (bit_index == 5'd15)
                            receive_state <= STOP;
                    end
                STOP:
                    if (sample) begin
                        if (line) begin
                            receive_state <= IDLE;
                            word_toggle   <= ~word_toggle;
                        end else begin
                            receive_state <= BREAK;
                            error_toggle  <= ~error_toggle;
                        end
                    end
                BREAK:
                    if (line)
                        receive_state <= IDLE;
                default: receive_state <= QUIET;
            endcase
        end
    end

    // The held word has no reset, so that a link reset just after a word
    // cannot change it before tx_clk has taken it.
    always_ff @(posedge sclk) begin
        if (receive_state == STOP && sample && line)
            held <= shift;
    end

    // The held word changes in the same sclk cycle as its toggle, and tx_clk
    // takes it four cycles after the first synchronizer flop has seen the
    // toggle, so the held word needs no synchronizer of its own. Its routed
    // delay is bounded in the clock plan.
    //
    // A link reset clears both toggles, which would look like a word or a
    // framing error whenever a toggle was 1. The reset is seen here through
    // two flops and the toggles through four, so every toggle that a reset
    // causes arrives while the reset is seen and is absorbed, even when the
    // reset reaches its synchronizer a tx_clk cycle after the toggle.
    logic [1:0] word_delay, error_delay;
    logic word_early, error_early, word_seen, word_last, error_seen, error_last;
    logic link_reset_seen;

    sync_bits #(.WIDTH(2)) toggle_sync (
        .clk(tx_clk), .reset(tx_reset), .d({error_toggle, word_toggle}), .q({error_early, word_early})
    );

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) reset_sync (
        .clk(tx_clk), .reset(tx_reset), .d(sclk_reset), .q(link_reset_seen)
    );

    assign word_seen  = word_delay[1];
    assign error_seen = error_delay[1];

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            word_delay    <= '0;
            error_delay   <= '0;
            word_last     <= 1'b0;
            error_last    <= 1'b0;
            word_valid    <= 1'b0;
            word          <= '0;
            framing_error <= 1'b0;
        end else begin
            word_delay    <= {word_delay[0], word_early};
            error_delay   <= {error_delay[0], error_early};
            word_last     <= word_seen;
            error_last    <= error_seen;
            word_valid    <= !link_reset_seen && word_seen != word_last;
            framing_error <= !link_reset_seen && error_seen != error_last;
            if (!link_reset_seen && word_seen != word_last)
                word <= held;
        end
    end
endmodule
