// Frame builder of one link on its sclk. Commands from the link sequencer
// start slot frames, read from one of two weight buffers, and fallback frames,
// taken from a copy of the fallback beam made when the command arrives. A
// word-by-word state machine picks each word, a read pipeline brings the
// weights out of the buffers, and the CRC is added in the last stage. An
// abort ends a frame in its payload with two abort words, and the fallback
// frame that follows an abort is sent twice.
module link_framer
    import mimo_pkg::*;
#(
    parameter logic LINK = 1'b0
) (
    // weight buffers, written by the lanes
    input  logic                   dp_clk,
    input  logic                   dp_reset,
    input  logic                   weight_wr_en,
    input  logic                   weight_wr_link,
    input  logic                   weight_wr_buffer,
    input  logic [11:0]            weight_wr_addr,
    input  logic [31:0]            weight_wr_data,

    input  logic                   sclk,
    input  logic                   sclk_reset,

    // commands from the link sequencer
    input  logic                   command_valid,
    output logic                   command_ready,
    input  logic [1:0]             command_kind,
    input  logic [15:0]            command_target,
    input  logic                   command_buffer,
    input  logic [15:0]            command_flags,
    input  logic [15:0][31:0]      fallback_weights,
    output logic [1:0]             buffer_done,

    output logic [15:0]            link_word
);
    localparam int BANKS = 7;

    localparam logic [12:0] SLOT_LENGTH     = 13'(SLOT_PAYLOAD_WORDS);
    localparam logic [12:0] FALLBACK_LENGTH = 13'(FALLBACK_PAYLOAD_WORDS);

    // weight buffers, 7 EBRs of 512 x 32 each
    logic        write_en;
    logic        write_buffer;
    logic [11:0] write_addr;
    logic [31:0] write_data;

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            write_en     <= 1'b0;
            write_buffer <= 1'b0;
            write_addr   <= '0;
            write_data   <= '0;
        end else begin
            write_en     <= weight_wr_en && weight_wr_link == LINK;
            write_buffer <= weight_wr_buffer;
            write_addr   <= weight_wr_addr;
            write_data   <= weight_wr_data;
        end
    end

    logic [8:0]  read_offset;
    logic [1:0][BANKS-1:0][31:0] read_data;

    for (genvar b = 0; b < 2; b++) begin : gen_buffer
        for (genvar k = 0; k < BANKS; k++) begin : gen_bank
            ebr_sdp #(.WIDTH(32), .DEPTH(512)) bank (
                .wr_clk(dp_clk),
                .wr_en(write_en && write_buffer == 1'(b) && write_addr[11:9] == 3'(k)),
                .wr_addr(write_addr[8:0]),
                .wr_data(write_data),
                .rd_clk(sclk),
                .rd_en(1'b1),
                .rd_addr(read_offset),
                .rd_data(read_data[b][k])
            );
        end
    end

    // frame state
    typedef enum logic [3:0] {
        IDLE, SYNC0, SYNC1, HEAD0, HEAD1, HEAD2, HEAD3, PAYLOAD, CRC_HIGH, CRC_LOW,
        ABORT0, ABORT1
    } state_t;

    state_t      state;
    logic [12:0] count;
    logic        frame_slot;
    logic        frame_buffer;
    logic [15:0] frame_target;
    logic [15:0] frame_flags;
    logic [12:0] frame_length;
    logic [15:0] sequence_number;

    logic        slot_pending;
    logic        slot_pending_buffer;
    logic [15:0] slot_pending_target;
    logic [15:0] slot_pending_flags;
    logic [1:0]  fallback_pending;
    logic [15:0] fallback_pending_target;
    logic [15:0] fallback_pending_flags;
    logic        abort_request;

    // The fallback beam is held as a ring of 32 words that turns once per
    // payload word, so a whole frame leaves it as it was loaded.
    logic [31:0][15:0] ring;
    logic [31:0][15:0] ring_load;
    logic [15:0]       ring_head;

    assign ring_head = ring[0];

    for (genvar q = 0; q < LINK_PORTS; q++) begin : gen_ring
        assign ring_load[2 * q]     = fallback_weights[q][31:16];
        assign ring_load[2 * q + 1] = fallback_weights[q][15:0];
    end

    logic take;
    logic take_slot, take_fallback, take_abort;
    logic in_body;
    logic abort_now, abort;
    logic leave_payload;

    // Ready is a flop rather than the reset net itself, which reaches every
    // flop of the framer and is too slow to gate the command logic.
    always_ff @(posedge sclk or posedge sclk_reset) begin
        if (sclk_reset)
            command_ready <= 1'b0;
        else
            command_ready <= 1'b1;
    end

    assign take          = command_valid && command_ready;
    assign take_slot     = take && command_kind == FRAME_SLOT;
    assign take_fallback = take && command_kind == FRAME_FALLBACK;
    assign take_abort    = take && command_kind == FRAME_ABORT;

    assign in_body   = state == SYNC0 || state == SYNC1 || state == HEAD0 || state == HEAD1
                    || state == HEAD2 || state == HEAD3 || state == PAYLOAD;
    assign abort_now = in_body && (take_abort || (take_fallback && !frame_slot));
    assign abort     = abort_request || abort_now;

    assign leave_payload = (state == HEAD3 && abort)
                        || (state == PAYLOAD && (abort || count == frame_length - 1'b1));

    always_ff @(posedge sclk or posedge sclk_reset) begin
        if (sclk_reset) begin
            state                   <= ABORT0;
            count                   <= '0;
            frame_slot              <= 1'b0;
            frame_buffer            <= 1'b0;
            frame_target            <= '0;
            frame_flags             <= '0;
            frame_length            <= '0;
            sequence_number         <= '0;
            slot_pending            <= 1'b0;
            slot_pending_buffer     <= 1'b0;
            slot_pending_target     <= '0;
            slot_pending_flags      <= '0;
            fallback_pending        <= '0;
            fallback_pending_target <= '0;
            fallback_pending_flags  <= '0;
            abort_request           <= 1'b0;
            ring                    <= '0;
            buffer_done             <= '0;
        end else begin
            buffer_done <= '0;

            // commands
            if (take_slot) begin
                if (slot_pending) begin
                    buffer_done[command_buffer] <= 1'b1;
                end else begin
                    slot_pending        <= 1'b1;
                    slot_pending_buffer <= command_buffer;
                    slot_pending_target <= command_target;
                    slot_pending_flags  <= command_flags;
                end
            end

            if (take_fallback || take_abort) begin
                ring                    <= ring_load;
                fallback_pending_target <= command_target;
                fallback_pending_flags  <= command_flags;
                if (take_abort)
                    fallback_pending <= 2'd2;
                else if (fallback_pending == '0)
                    fallback_pending <= 2'd1;
            end

            if (take_abort && slot_pending) begin
                slot_pending                     <= 1'b0;
                buffer_done[slot_pending_buffer] <= 1'b1;
            end

            if (abort_now)
                abort_request <= 1'b1;

            // frame state
            case (state)
                IDLE: begin
                    abort_request <= 1'b0;
                    if (fallback_pending != '0 && !take_abort && !take_fallback) begin
                        fallback_pending <= fallback_pending - 1'b1;
                        frame_slot       <= 1'b0;
                        frame_target     <= fallback_pending_target;
                        frame_flags      <= fallback_pending_flags;
                        frame_length     <= FALLBACK_LENGTH;
                        sequence_number  <= sequence_number + 1'b1;
                        state            <= SYNC0;
                    end else if (slot_pending && !take_abort && fallback_pending == '0) begin
                        slot_pending    <= 1'b0;
                        frame_slot      <= 1'b1;
                        frame_buffer    <= slot_pending_buffer;
                        frame_target    <= slot_pending_target;
                        frame_flags     <= slot_pending_flags;
                        frame_length    <= SLOT_LENGTH;
                        sequence_number <= sequence_number + 1'b1;
                        state           <= SYNC0;
                    end
                end
                SYNC0: state <= SYNC1;
                SYNC1: state <= HEAD0;
                HEAD0: state <= HEAD1;
                HEAD1: state <= HEAD2;
                HEAD2: state <= HEAD3;
                HEAD3: begin
                    count <= '0;
                    if (abort)
                        state <= ABORT0;
                    else
                        state <= PAYLOAD;
                end
                PAYLOAD: begin
                    count <= count + 1'b1;
                    if (!frame_slot && !take_fallback && !take_abort)
                        ring <= {ring_head, ring[31:1]};
                    if (abort)
                        state <= ABORT0;
                    else if (count == frame_length - 1'b1)
                        state <= CRC_HIGH;
                end
                CRC_HIGH: state <= CRC_LOW;
                CRC_LOW:  state <= IDLE;
                ABORT0: begin
                    abort_request <= 1'b0;
                    state         <= ABORT1;
                end
                ABORT1: state <= IDLE;
                default: state <= IDLE;
            endcase

            if (leave_payload && frame_slot)
                buffer_done[frame_buffer] <= 1'b1;
        end
    end

    // word of this cycle
    logic [15:0] word0;
    logic        from_ram0, covered0, start0, crc_high0, crc_low0;

    assign read_offset = count[9:1];

    always_comb begin
        word0     = LINK_IDLE;
        from_ram0 = 1'b0;
        covered0  = 1'b0;
        start0    = 1'b0;
        crc_high0 = 1'b0;
        crc_low0  = 1'b0;
        case (state)
            SYNC0:    begin word0 = LINK_SYNC0; start0 = 1'b1; end
            SYNC1:    word0 = LINK_SYNC1;
            HEAD0:    begin word0 = frame_target; covered0 = 1'b1; end
            HEAD1:    begin word0 = sequence_number; covered0 = 1'b1; end
            HEAD2:    begin word0 = frame_flags; covered0 = 1'b1; end
            HEAD3:    begin word0 = 16'(frame_length); covered0 = 1'b1; end
            PAYLOAD:  begin
                word0     = frame_slot ? 16'd0 : ring_head;
                from_ram0 = frame_slot;
                covered0  = 1'b1;
            end
            CRC_HIGH: crc_high0 = 1'b1;
            CRC_LOW:  crc_low0 = 1'b1;
            ABORT0, ABORT1: word0 = LINK_ABORT;
            default:  word0 = LINK_IDLE;
        endcase
    end

    // read pipeline: address, EBR, output register, bank select
    logic [15:0]           word1, word2, word3;
    logic [4:0]            kind1, kind2, kind3;
    logic [1:0][BANKS-1:0] high0, low0, high1, low1, high2, low2;
    logic [1:0][15:0]      part2, part3;

    for (genvar b = 0; b < 2; b++) begin : gen_select
        logic [BANKS-1:0][15:0] term;

        for (genvar k = 0; k < BANKS; k++) begin : gen_bank
            assign high0[b][k] = from_ram0 && frame_buffer == 1'(b) && count[12:10] == 3'(k) && !count[0];
            assign low0[b][k]  = from_ram0 && frame_buffer == 1'(b) && count[12:10] == 3'(k) && count[0];
            assign term[k]     = (read_data[b][k][31:16] & {16{high2[b][k]}})
                               | (read_data[b][k][15:0] & {16{low2[b][k]}});
        end

        assign part2[b] = merge_banks(term);
    end

    function automatic logic [15:0] merge_banks(input logic [BANKS*16-1:0] terms);
        logic [15:0] merged;
        merged = '0;
        for (int k = 0; k < BANKS; k++)
            merged = merged | terms[16 * k +: 16];
        return merged;
    endfunction

    always_ff @(posedge sclk or posedge sclk_reset) begin
        if (sclk_reset) begin
            word1 <= LINK_IDLE;
            word2 <= LINK_IDLE;
            word3 <= LINK_IDLE;
            kind1 <= '0;
            kind2 <= '0;
            kind3 <= '0;
            high1 <= '0;
            low1  <= '0;
            high2 <= '0;
            low2  <= '0;
            part3 <= '0;
        end else begin
            word1 <= word0;
            kind1 <= {from_ram0, covered0, start0, crc_high0, crc_low0};
            high1 <= high0;
            low1  <= low0;

            word2 <= word1;
            kind2 <= kind1;
            high2 <= high1;
            low2  <= low1;

            word3 <= word2;
            kind3 <= kind2;
            part3 <= part2;
        end
    end

    // CRC-32 as zlib.crc32, each word high byte first
    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] word);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 2; i++) begin
            value[7:0] = value[7:0] ^ (i == 0 ? word[15:8] : word[7:0]);
            for (int j = 0; j < 8; j++)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
        end
        return value;
    endfunction

    logic [15:0] word_last;
    logic        covered_last, start_last, crc_high_last, crc_low_last;
    logic [31:0] crc;

    always_ff @(posedge sclk or posedge sclk_reset) begin
        if (sclk_reset) begin
            word_last     <= LINK_IDLE;
            covered_last  <= 1'b0;
            start_last    <= 1'b0;
            crc_high_last <= 1'b0;
            crc_low_last  <= 1'b0;
            crc           <= '1;
            link_word     <= LINK_IDLE;
        end else begin
            word_last     <= kind3[4] ? (part3[0] | part3[1]) : word3;
            covered_last  <= kind3[3];
            start_last    <= kind3[2];
            crc_high_last <= kind3[1];
            crc_low_last  <= kind3[0];

            if (start_last)
                crc <= '1;
            else if (covered_last)
                crc <= crc_word(crc, word_last);

            if (crc_high_last)
                link_word <= ~crc[31:16];
            else if (crc_low_last)
                link_word <= ~crc[15:0];
            else
                link_word <= word_last;
        end
    end
endmodule
