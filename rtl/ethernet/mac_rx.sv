// Receive MAC. It finds the start of frame after the preamble, checks the
// FCS and the length, and writes every frame that finds room in the receive
// ring as it arrives. At the end of the frame it is committed only when the
// FCS is good, the length is within limits, the destination is our own or
// the broadcast address and the EtherType is ours; otherwise its space is
// reused and the reason counted.
module mac_rx
    import mimo_pkg::*;
    import crc32_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic [7:0]  rx_data,
    input  logic        rx_valid,
    input  logic        rx_error,
    input  logic [47:0] own_address,

    input  logic        buffer_ready,
    output logic        buffer_write,
    output logic [9:0]  buffer_address,
    output logic [15:0] buffer_data,
    output logic        buffer_commit,
    output logic [10:0] buffer_length,

    output logic        frame_good,
    output logic        fcs_error,
    output logic        frame_drop
);
    localparam int MIN_LENGTH = 64;
    localparam int MAX_LENGTH = 1518;

    typedef enum logic [2:0] {
        WAIT_IDLE,
        HUNT,
        FRAME,
        CHECK,
        FINISH
    } state_t;

    state_t      state;
    logic [10:0] count;
    logic        too_long;
    logic        long_enough;
    logic        crc_good;
    logic        errored;
    logic        stored;
    logic [7:0]  high_byte;
    logic [31:0] crc;
    logic        own_match;
    logic        broadcast_match;
    logic        type_match;
    logic [13:0] position;
    logic [47:0] address_shift;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state           <= WAIT_IDLE;
            count           <= '0;
            too_long        <= 1'b0;
            long_enough     <= 1'b0;
            crc_good        <= 1'b0;
            errored         <= 1'b0;
            stored          <= 1'b0;
            high_byte       <= '0;
            crc             <= CRC32_INIT;
            own_match       <= 1'b0;
            broadcast_match <= 1'b0;
            type_match      <= 1'b0;
            position        <= '0;
            address_shift   <= '0;
            buffer_write    <= 1'b0;
            buffer_address  <= '0;
            buffer_data     <= '0;
            buffer_commit   <= 1'b0;
            buffer_length   <= '0;
            frame_good      <= 1'b0;
            fcs_error       <= 1'b0;
            frame_drop      <= 1'b0;
        end else begin
            buffer_write  <= 1'b0;
            buffer_commit <= 1'b0;
            frame_good    <= 1'b0;
            fcs_error     <= 1'b0;
            frame_drop    <= 1'b0;

            case (state)
                // after reset the line may be in mid-frame
                WAIT_IDLE: begin
                    if (!rx_valid)
                        state <= HUNT;
                end

                // any run of preamble bytes, then the start-of-frame byte
                HUNT: begin
                    count           <= '0;
                    too_long        <= 1'b0;
                    long_enough     <= 1'b0;
                    errored         <= 1'b0;
                    crc             <= CRC32_INIT;
                    own_match       <= 1'b1;
                    broadcast_match <= 1'b1;
                    type_match      <= 1'b1;
                    stored          <= buffer_ready;
                    position        <= 14'd1;
                    address_shift   <= own_address;
                    if (rx_valid) begin
                        if (rx_data == 8'hD5)
                            state <= FRAME;
                        else if (rx_data != 8'h55)
                            state <= WAIT_IDLE;
                    end
                end

                FRAME: begin
                    if (rx_valid) begin
                        crc <= crc32_byte(crc, rx_data);
                        if (rx_error)
                            errored <= 1'b1;

                        // destination address and EtherType, by byte position
                        position      <= position << 1;
                        address_shift <= address_shift << 8;
                        if (|position[5:0]) begin
                            if (rx_data != address_shift[47:40])
                                own_match <= 1'b0;
                            if (rx_data != 8'hFF)
                                broadcast_match <= 1'b0;
                        end
                        if (position[12] && rx_data != ETHERTYPE[15:8])
                            type_match <= 1'b0;
                        if (position[13] && rx_data != ETHERTYPE[7:0])
                            type_match <= 1'b0;

                        // big-endian words, written on the odd byte
                        if (count[0] == 1'b0)
                            high_byte <= rx_data;
                        buffer_write   <= stored && count[0] && !too_long;
                        buffer_address <= count[10:1];
                        buffer_data    <= {high_byte, rx_data};

                        if (count == 11'(MIN_LENGTH - 1))
                            long_enough <= 1'b1;
                        if (count == 11'(MAX_LENGTH))
                            too_long <= 1'b1;
                        if (!too_long)
                            count <= count + 1'b1;
                    end else begin
                        // an odd last byte still needs its word
                        buffer_write   <= stored && count[0] && !too_long;
                        buffer_address <= count[10:1];
                        buffer_data    <= {high_byte, 8'h00};
                        state          <= CHECK;
                    end
                end

                CHECK: begin
                    crc_good <= crc == CRC32_RESIDUE;
                    state    <= FINISH;
                end

                FINISH: begin
                    state <= HUNT;
                    if (errored || too_long || !long_enough)
                        frame_drop <= 1'b1;
                    else if (!crc_good)
                        fcs_error <= 1'b1;
                    else if ((own_match || broadcast_match) && type_match) begin
                        if (stored) begin
                            buffer_commit <= 1'b1;
                            buffer_length <= count;
                            frame_good    <= 1'b1;
                        end else begin
                            frame_drop <= 1'b1;
                        end
                    end
                end

                default: state <= WAIT_IDLE;
            endcase
        end
    end
endmodule
