// Frame builder of one link on its sclk. Commands from the link sequencer
// start slot frames, read from one of two weight buffers, and fallback frames,
// taken from a copy of the fallback beam made when the command arrives. A
// word-by-word state machine picks each word, a read pipeline running three
// words ahead of it brings the weights out of the buffers, and the CRC is
// added in the last stage. An abort ends a frame in its payload with two abort
// words, and the fallback frame that follows an abort is sent twice. No
// command is taken from an abort until the first copy's last payload word,
// so that copy always goes out whole.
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
    localparam int BANKS       = 7;
    localparam int RING_GROUPS = 4;

    localparam logic [12:0] SLOT_LENGTH     = 13'(SLOT_PAYLOAD_WORDS);
    localparam logic [12:0] FALLBACK_LENGTH = 13'(FALLBACK_PAYLOAD_WORDS);

    // weight buffers, 7 EBRs of 512 x 32 each
    logic        write_en;
    logic        write_buffer;
    logic [11:0] write_addr;
    logic [31:0] write_data;

    // Only the enable takes the reset. A reset that cleared the buffer or
    // address a cycle before the enable would write into the frame queued in
    // the other buffer, which must still go out whole.
    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset)
            write_en <= 1'b0;
        else
            write_en <= weight_wr_en && weight_wr_link == LINK;
    end

    always_ff @(posedge dp_clk) begin
        write_buffer <= weight_wr_buffer;
        write_addr   <= weight_wr_addr;
        write_data   <= weight_wr_data;
    end

    logic [12:0] read_count;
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
                .rd_addr(read_count[9:1]),
                .rd_data(read_data[b][k])
            );
        end
    end

    // command register
    // The crossing's word is registered before the framer acts on it. The
    // state machine and the word pipeline behind it are each a cycle later
    // and a stage shorter than the crossing's word would suggest, so a
    // command still acts in the state that it was taken in and link words
    // leave in the same cycles as with an unregistered command.
    logic        take_slot, take_fallback, take_abort;
    logic [15:0] taken_target;
    logic        taken_buffer;
    logic [15:0] taken_flags;
    logic        take;

    // local reset copies
    // The link's reset comes from one synchronizer flop in the middle of the
    // die. Each part of the framer takes its own copy, released one sclk
    // cycle after sclk_reset, so no reset net crosses the die into the
    // framer's flops. Each copy is a process of its own with keep, because
    // synthesis merges identical flops otherwise.
    localparam int RESET_COPIES = 5;

    logic [RESET_COPIES-1:0] local_reset;

    for (genvar c = 0; c < RESET_COPIES; c++) begin : gen_reset
        (* keep *) logic copy;

        (* keep *)
        always_ff @(posedge sclk or posedge sclk_reset) begin
            if (sclk_reset)
                copy <= 1'b1;
            else
                copy <= 1'b0;
        end

        assign local_reset[c] = copy;
    end

    // Ready is a flop rather than the reset net itself, which reaches every
    // flop of the framer and is too slow to gate the command logic. It is
    // low from the cycle after an abort acts until the first copy's last
    // payload word, so a command meanwhile waits in its crossing and acts
    // no earlier than the first copy's CRC. It falls a cycle after the take,
    // which is safe because the crossing offers no word that soon.
    logic [1:0] fallback_pending;
    logic       first_copy;
    logic       last_word;

    always_ff @(posedge sclk or posedge local_reset[0]) begin
        if (local_reset[0])
            command_ready <= 1'b0;
        else
            command_ready <= !(take_abort || fallback_pending[1] || (first_copy && !last_word));
    end

    assign take = command_valid && command_ready;

    always_ff @(posedge sclk or posedge local_reset[0]) begin
        if (local_reset[0]) begin
            take_slot     <= 1'b0;
            take_fallback <= 1'b0;
            take_abort    <= 1'b0;
            taken_target  <= '0;
            taken_buffer  <= 1'b0;
            taken_flags   <= '0;
        end else begin
            take_slot     <= take && command_kind == FRAME_SLOT;
            take_fallback <= take && command_kind == FRAME_FALLBACK;
            take_abort    <= take && command_kind == FRAME_ABORT;
            taken_target  <= command_target;
            taken_buffer  <= command_buffer;
            taken_flags   <= command_flags;
        end
    end

    // frame state
    typedef enum logic [3:0] {
        IDLE, SYNC0, SYNC1, HEAD0, HEAD1, HEAD2, HEAD3, PAYLOAD, CRC_HIGH, CRC_LOW,
        ABORT0, ABORT1, WAKE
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
    logic [15:0] fallback_pending_target;
    logic [15:0] fallback_pending_flags;
    logic        abort_request;

    logic in_body;
    logic cut;
    logic abort_now, abort;
    logic leave_payload;

    assign in_body   = state == SYNC0 || state == SYNC1 || state == HEAD0 || state == HEAD1
                    || state == HEAD2 || state == HEAD3 || state == PAYLOAD;
    // Only HEAD3 and PAYLOAD act on an abort, and both are in the body, so
    // the state decode of in_body stays off the state's own path.
    assign cut       = take_abort || (take_fallback && !frame_slot);
    assign abort_now = in_body && cut;
    assign abort     = abort_request || cut;

    assign leave_payload = (state == HEAD3 && abort) || (state == PAYLOAD && (abort || last_word));

    // WAKE is the cycle that the state machine lags the reset by, and it
    // sends idle like the pipeline stages ahead of it.
    always_ff @(posedge sclk or posedge local_reset[0]) begin
        if (local_reset[0]) begin
            state                   <= WAKE;
            count                   <= '0;
            last_word               <= 1'b0;
            frame_slot              <= 1'b0;
            frame_buffer            <= 1'b0;
            frame_target            <= '0;
            frame_flags             <= '0;
            frame_length            <= '0;
            sequence_number         <= '0;
            first_copy              <= 1'b0;
            slot_pending            <= 1'b0;
            slot_pending_buffer     <= 1'b0;
            slot_pending_target     <= '0;
            slot_pending_flags      <= '0;
            fallback_pending        <= '0;
            fallback_pending_target <= '0;
            fallback_pending_flags  <= '0;
            abort_request           <= 1'b0;
        end else begin
            // commands
            if (take_slot && !slot_pending) begin
                slot_pending        <= 1'b1;
                slot_pending_buffer <= taken_buffer;
                slot_pending_target <= taken_target;
                slot_pending_flags  <= taken_flags;
            end

            if (take_fallback || take_abort) begin
                fallback_pending_target <= taken_target;
                fallback_pending_flags  <= taken_flags;
                if (take_abort)
                    fallback_pending <= 2'd2;
                else if (fallback_pending == '0)
                    fallback_pending <= 2'd1;
            end

            if (take_abort && slot_pending) begin
                slot_pending <= 1'b0;
            end

            if (abort_now)
                abort_request <= 1'b1;

            if (leave_payload)
                first_copy <= 1'b0;

            // The last payload word is known a cycle ahead, from the two
            // frame lengths, so the compare is off the state's path.
            last_word <= state == PAYLOAD
                      && count == (frame_slot ? SLOT_LENGTH - 13'd2 : FALLBACK_LENGTH - 13'd2);

            // frame state
            case (state)
                IDLE: begin
                    abort_request <= 1'b0;
                    if (fallback_pending != '0 && !take_abort && !take_fallback) begin
                        fallback_pending <= fallback_pending - 1'b1;
                        first_copy       <= fallback_pending[1];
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
                    if (abort)
                        state <= ABORT0;
                    else if (last_word)
                        state <= CRC_HIGH;
                end
                CRC_HIGH: state <= CRC_LOW;
                CRC_LOW:  state <= IDLE;
                ABORT0: begin
                    abort_request <= 1'b0;
                    state         <= ABORT1;
                end
                ABORT1: state <= IDLE;
                WAKE:   state <= ABORT0;
                default: state <= IDLE;
            endcase
        end
    end

    // buffers done
    // A dropped or cancelled slot command and the end of a payload are
    // registered apart and merged a cycle later, which no receiver sees.
    logic [1:0] drop_done, payload_done;

    always_ff @(posedge sclk or posedge local_reset[1]) begin
        if (local_reset[1]) begin
            drop_done    <= '0;
            payload_done <= '0;
            buffer_done  <= '0;
        end else begin
            drop_done    <= '0;
            payload_done <= '0;
            if (take_slot && slot_pending)
                drop_done[taken_buffer] <= 1'b1;
            if (take_abort && slot_pending)
                drop_done[slot_pending_buffer] <= 1'b1;
            if (leave_payload && frame_slot)
                payload_done[frame_buffer] <= 1'b1;
            buffer_done <= drop_done | payload_done;
        end
    end

    // fallback beam
    // The beam is held as a ring of 32 words that turns once per payload
    // word, so a whole frame leaves it as it was loaded. It loads in the
    // cycle after the take, while the beam is still held, since the sequencer
    // changes it only after the crossing's acknowledge has come back. Each
    // group of eight words has its own load and turn flops. The turn flag is
    // set for the
    // next cycle of a fallback frame's payload. An abort in a fallback frame
    // always comes with a load, and abort_request is never set in a payload,
    // so the flag needs neither.
    logic [31:0][15:0]           ring;
    logic [31:0][15:0]           ring_load;
    logic [15:0]                 ring_head;
    logic                        ring_word;

    assign ring_head = ring[0];

    for (genvar q = 0; q < LINK_PORTS; q++) begin : gen_ring_load
        assign ring_load[2 * q]     = fallback_weights[q][31:16];
        assign ring_load[2 * q + 1] = fallback_weights[q][15:0];
    end

    logic payload_next;

    assign payload_next = !frame_slot && ((state == HEAD3 && !abort_request)
                                          || (state == PAYLOAD && !last_word));

    always_ff @(posedge sclk or posedge local_reset[1]) begin
        if (local_reset[1])
            ring_word <= 1'b0;
        else
            ring_word <= payload_next && !(take_abort || take_fallback);
    end

    // Each copy is a process of its own with keep, because synthesis merges
    // identical flops otherwise.
    for (genvar g = 0; g < RING_GROUPS; g++) begin : gen_ring
        localparam int FIRST = 8 * g;

        (* keep *) logic ring_take, ring_turn;

        (* keep *)
        always_ff @(posedge sclk or posedge local_reset[4]) begin
            if (local_reset[4]) begin
                ring_take <= 1'b0;
                ring_turn <= 1'b0;
            end else begin
                ring_take <= take && (command_kind == FRAME_FALLBACK || command_kind == FRAME_ABORT);
                ring_turn <= payload_next && !ring_take;
            end
        end

        always_ff @(posedge sclk or posedge local_reset[4]) begin
            if (local_reset[4]) begin
                ring[FIRST +: 8] <= '0;
            end else if (ring_take) begin
                ring[FIRST +: 8] <= ring_load[FIRST +: 8];
            end else if (ring_turn) begin
                for (int w = 0; w < 8; w++)
                    ring[FIRST + w] <= ring[(FIRST + w + 1) % 32];
            end
        end
    end

    // word of this cycle
    logic [15:0] word0;
    logic        from_ram0, covered0, start0, crc_high0, crc_low0;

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
                word0     = ring_word ? ring_head : 16'd0;
                from_ram0 = frame_slot;
                covered0  = 1'b1;
            end
            CRC_HIGH: crc_high0 = 1'b1;
            CRC_LOW:  crc_low0 = 1'b1;
            ABORT0, ABORT1: word0 = LINK_ABORT;
            default:  word0 = LINK_IDLE;
        endcase
    end

    // read pipeline
    // read_count is zero in HEAD1, so it runs three words ahead of count. The
    // EBR output register brings a word out a cycle ahead of its state, and a
    // register per bank takes it under the bank select at the next edge. In
    // the cycle of the state each buffer's banks are merged by OR. The half
    // select and the merge with the other words take the cycle after.
    logic [1:0][BANKS-1:0] bank_select0, bank_select1;
    logic [1:0][31:0]      bank_merged, bank_word;

    // A framer's 14 EBRs fill two EBR rows, the lower 27 rows below the
    // band that holds its logic, so each bank's word is registered before
    // the merge. The bank registers take the read pipeline's reset copy and
    // no clear or enable, so they share slices with the pipeline's flops.
    // With no reset, or with the select as a synchronous clear, they added
    // control sets to the band, and the full-die legaliser did not finish.
    // Each byte takes its own copy of the select, because one select flop
    // for 32 bits was routed 7 ns long in the band.
    for (genvar b = 0; b < 2; b++) begin : gen_select
        logic [BANKS-1:0][31:0] bank_data;

        for (genvar k = 0; k < BANKS; k++) begin : gen_bank
            assign bank_select0[b][k] = frame_buffer == 1'(b) && read_count[12:10] == 3'(k);

            for (genvar g = 0; g < 4; g++) begin : gen_byte
                (* keep *) logic select;

                (* keep *)
                always_ff @(posedge sclk or posedge local_reset[2]) begin
                    if (local_reset[2])
                        select <= 1'b0;
                    else
                        select <= bank_select1[b][k];
                end

                always_ff @(posedge sclk or posedge local_reset[2]) begin
                    if (local_reset[2])
                        bank_data[k][8 * g +: 8] <= '0;
                    else
                        bank_data[k][8 * g +: 8] <= read_data[b][k][8 * g +: 8] & {8{select}};
                end
            end
        end

        assign bank_merged[b] = merge_banks(bank_data);
    end

    function automatic logic [31:0] merge_banks(input logic [BANKS*32-1:0] terms);
        logic [31:0] merged;
        merged = '0;
        for (int k = 0; k < BANKS; k++)
            merged = merged | terms[32 * k +: 32];
        return merged;
    endfunction

    always_ff @(posedge sclk or posedge local_reset[2]) begin
        if (local_reset[2]) begin
            read_count   <= '0;
            bank_select1 <= '0;
            bank_word    <= '0;
        end else begin
            read_count   <= state == HEAD0 ? 13'd0 : read_count + 1'b1;
            bank_select1 <= bank_select0;
            bank_word    <= bank_merged;
        end
    end

    // word pipeline
    logic [15:0] word1, word2;
    logic        high1, low1;
    logic [3:0]  kind1, kind2;

    always_ff @(posedge sclk or posedge local_reset[2]) begin
        if (local_reset[2]) begin
            word1 <= LINK_IDLE;
            word2 <= LINK_IDLE;
            high1 <= 1'b0;
            low1  <= 1'b0;
            kind1 <= '0;
            kind2 <= '0;
        end else begin
            word1 <= word0;
            high1 <= from_ram0 && !count[0];
            low1  <= from_ram0 && count[0];
            kind1 <= {covered0, start0, crc_high0, crc_low0};

            // A slot frame's payload word is zero in word1, so the buffer
            // word is merged in by OR.
            word2 <= word1
                   | ((bank_word[0][31:16] | bank_word[1][31:16]) & {16{high1}})
                   | ((bank_word[0][15:0] | bank_word[1][15:0]) & {16{low1}});
            kind2 <= kind1;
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

    // The update is linear, so the word's share of it is taken a cycle
    // ahead and the loop itself only folds the old CRC. Each bit of the fold
    // is an XOR of at most 11 inputs, taken in kept groups of four, since ABC
    // otherwise maps it into four LUT levels.
    function automatic logic [31:0] fold_row(input logic [4:0] i);
        logic [31:0] column, row;
        for (int j = 0; j < 32; j++) begin
            column = crc_word(32'd1 << j, 16'd0);
            row[j] = column[i];
        end
        return row;
    endfunction

    logic [15:0] word_last;
    logic [31:0] word_share;
    logic        covered_last, start_last, crc_high_last, crc_low_last;
    logic [31:0] crc;
    logic [31:0] crc_next;

    for (genvar i = 0; i < 32; i++) begin : gen_fold
        localparam logic [31:0] ROW = fold_row(5'(i));

        if ($countones(ROW) > 11) begin : gen_row_check
            $error("link_framer: CRC fold row %0d has more than 11 taps", i);
        end

        logic [11:0]           taps;
        (* keep *) logic [2:0] part;

        always_comb begin
            int used;
            taps    = '0;
            taps[0] = word_share[i];
            used    = 1;
            for (int j = 0; j < 32; j++)
                if (ROW[j]) begin
                    taps[used] = crc[j];
                    used++;
                end
        end

        assign part        = {^taps[11:8], ^taps[7:4], ^taps[3:0]};
        assign crc_next[i] = ^part;
    end

    always_ff @(posedge sclk or posedge local_reset[3]) begin
        if (local_reset[3]) begin
            word_last     <= LINK_IDLE;
            word_share    <= '0;
            covered_last  <= 1'b0;
            start_last    <= 1'b0;
            crc_high_last <= 1'b0;
            crc_low_last  <= 1'b0;
            crc           <= '1;
            link_word     <= LINK_IDLE;
        end else begin
            word_last     <= word2;
            word_share    <= crc_word('0, word2);
            covered_last  <= kind2[3];
            start_last    <= kind2[2];
            crc_high_last <= kind2[1];
            crc_low_last  <= kind2[0];

            if (start_last)
                crc <= '1;
            else if (covered_last)
                crc <= crc_next;

            if (crc_high_last)
                link_word <= ~crc[31:16];
            else if (crc_low_last)
                link_word <= ~crc[15:0];
            else
                link_word <= word_last;
        end
    end
endmodule
