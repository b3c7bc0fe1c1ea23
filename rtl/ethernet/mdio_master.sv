// PHY management on tx_clk. A write of MDIO_COMMAND sends one clause 22
// frame of 64 bits, with MDC running at tx_clk / 52 only while the frame is
// out. Each bit is put on the line as MDC falls and the line is sampled as
// MDC rises; a read releases the line from the turnaround on. The unit also
// holds phy_reset_n low for a fixed time after reset or on request, and
// latches phy_int_n.
module mdio_master #(
    parameter int RESET_CYCLES = 1_250_000
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [3:0]  reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic [1:0]  reg_status,

    // PHY pins, the MDIO line through an open-drain driver at the top level
    output logic        phy_mdc,
    output logic        mdio_drive_low,
    input  logic        mdio_in,
    output logic        phy_reset_n,
    input  logic        phy_int_n
);
    // MDC runs at 2.404 MHz (416 ns), not the clause's 2.5 MHz, so the 400 ns
    // minimum period holds with the board oscillator up to 4 % fast.
    localparam int HALF_PERIOD = 26;
    localparam int COUNT_BITS  = $clog2(RESET_CYCLES + 1);

    localparam logic [3:0] ADDRESS_COMMAND = 4'h0;
    localparam logic [3:0] ADDRESS_DATA    = 4'h1;
    localparam logic [3:0] ADDRESS_CONTROL = 4'h2;

    localparam logic [1:0] STATUS_DONE     = 2'd0;
    localparam logic [1:0] STATUS_REFUSED  = 2'd1;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

    logic [26:0] command;
    logic        busy;
    logic        reading;
    logic [15:0] read_data;
    logic        no_answer;
    logic        reset_hold;
    logic        interrupt_seen;

    logic [62:0] frame;
    logic [5:0]  bit_count;
    logic [5:0]  phase;
    logic        rise_due;
    logic        fall_due;
    logic [16:0] capture;

    logic        mdio_sample;
    logic        interrupt_n;
    logic        interrupt_low;
    logic        command_write;
    logic        control_write;

    // pins into tx_clk
    sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) pin_synchronizer (
        .clk, .reset, .d({mdio_in, phy_int_n}), .q({mdio_sample, interrupt_n})
    );

    assign interrupt_low = !interrupt_n;
    assign command_write = reg_valid && reg_write && reg_address == ADDRESS_COMMAND && !busy;
    assign control_write = reg_valid && reg_write && reg_address == ADDRESS_CONTROL;

    // register answers
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            reg_read_data <= '0;
            reg_status    <= STATUS_DONE;
        end else begin
            reg_read_data <= '0;
            reg_status    <= STATUS_DONE;
            if (reg_valid)
                case (reg_address)
                    ADDRESS_COMMAND:
                        if (!reg_write)
                            reg_read_data <= {5'd0, command};
                        else if (busy)
                            reg_status <= STATUS_REFUSED;
                    ADDRESS_DATA:
                        if (!reg_write)
                            reg_read_data <= {14'd0, no_answer, busy, read_data};
                        else
                            reg_status <= STATUS_REFUSED;
                    ADDRESS_CONTROL:
                        if (!reg_write)
                            reg_read_data <= {29'd0, interrupt_seen, interrupt_low, reset_hold};
                    default:
                        reg_status <= STATUS_UNMAPPED;
                endcase
        end
    end

    // frame engine
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            command        <= '0;
            busy           <= 1'b0;
            reading        <= 1'b0;
            frame          <= '1;
            bit_count      <= '0;
            phase          <= '0;
            rise_due       <= 1'b0;
            fall_due       <= 1'b0;
            capture        <= '0;
            read_data      <= '0;
            no_answer      <= 1'b0;
            phy_mdc        <= 1'b0;
            mdio_drive_low <= 1'b0;
        end else if (command_write) begin
            command        <= reg_write_data[26:0];
            busy           <= 1'b1;
            reading        <= reg_write_data[26];
            bit_count      <= '0;
            phase          <= '0;
            rise_due       <= 1'b0;
            fall_due       <= 1'b0;
            mdio_drive_low <= 1'b0;

            // bits 1 to 63, bit 0 being the first preamble one on the line now
            if (reg_write_data[26])
                frame <= {31'h7FFF_FFFF, 4'b0110, reg_write_data[25:16], 2'b11, 16'hFFFF};
            else
                frame <= {31'h7FFF_FFFF, 4'b0101, reg_write_data[25:16], 2'b10, reg_write_data[15:0]};
        end else if (busy) begin
            // The edges are decided a cycle ahead, so the 63 frame flops and
            // the counters are enabled by a flop and not by the phase compare.
            phase    <= fall_due ? '0 : phase + 1'b1;
            rise_due <= phase == 6'(HALF_PERIOD - 2);
            fall_due <= phase == 6'(2 * HALF_PERIOD - 2);

            if (rise_due) begin
                phy_mdc <= 1'b1;
                capture <= {capture[15:0], mdio_sample};
            end

            if (fall_due) begin
                phy_mdc   <= 1'b0;
                frame     <= {frame[61:0], 1'b1};
                bit_count <= bit_count + 1'b1;
                if (bit_count == 6'd63) begin
                    busy           <= 1'b0;
                    mdio_drive_low <= 1'b0;
                    if (reading) begin
                        read_data <= capture[15:0];
                        no_answer <= capture[16];
                    end
                end else begin
                    mdio_drive_low <= !frame[62];
                end
            end
        end
    end

    // PHY reset and interrupt. A requested reset ends by itself, because
    // no frame can reach the image to end it while the PHY is held.
    logic [COUNT_BITS-1:0] reset_left;
    logic                  reset_request;

    assign reset_request = control_write && reg_write_data[0];

    // reset_hold is a flop that follows reset_left != 0, so the counter's
    // enable is not a compare of all its bits.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            reset_left     <= COUNT_BITS'(RESET_CYCLES);
            reset_hold     <= RESET_CYCLES != 0;
            phy_reset_n    <= 1'b0;
            interrupt_seen <= 1'b0;
        end else begin
            if (reset_request) begin
                reset_left <= COUNT_BITS'(RESET_CYCLES);
                reset_hold <= RESET_CYCLES != 0;
            end else if (reset_hold) begin
                reset_left <= reset_left - 1'b1;
                reset_hold <= reset_left != COUNT_BITS'(1);
            end
            phy_reset_n <= !reset_hold && !reset_request;

            // a line still low sets the flag again in the cycle it is cleared
            if (interrupt_low)
                interrupt_seen <= 1'b1;
            else if (control_write && reg_write_data[2])
                interrupt_seen <= 1'b0;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^reg_write_data[31:27];
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
