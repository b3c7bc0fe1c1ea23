// Decision frames on tx_clk. The lanes' 17-word decision records are stored
// in one EBR with room for two slots, because a fast lane can finish a
// problem of the next slot before a slow lane has finished the current one.
// A slot is queued for sending once all 28 problems are in; a record for a
// third slot evicts the older incomplete one. Each problem takes nine
// 36-bit words: the eight gains with the low index nibbles above them, then
// K, flags and the high index bits. A record starts only at a word marked
// first, so a record cut by a reset on either side is dropped whole, and a
// lane reset frees every area still collecting.
module decision_builder
    import mimo_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        decision_valid,
    output logic        decision_ready,
    input  logic [32:0] decision_data,
    input  logic        lanes_in_reset,

    input  logic [47:0] destination,
    input  logic [47:0] own_address,
    input  logic        fallback_active,
    input  logic        reference_good,
    input  logic [1:0]  device_fault,
    input  logic [1:0]  status_lost,

    output logic        frame_valid,
    output logic [10:0] frame_length,
    input  logic        frame_read,
    input  logic [10:0] frame_index,
    input  logic        frame_header,
    output logic [7:0]  frame_byte,
    input  logic        frame_done,

    output logic        slot_computed,
    output logic        slot_dropped
);
    localparam int RECORD_BYTES = 42;
    localparam int HEADER_BYTES = 24;

    typedef enum logic [1:0] {
        AREA_FREE,
        AREA_COLLECT,
        AREA_READY
    } area_state_t;

    typedef enum logic [2:0] {
        HEAD,
        MATCH,
        RESOLVE,
        BODY,
        FINISH
    } intake_t;

    intake_t          intake;
    intake_t          intake_next;
    logic             accepting;
    logic             in_body;
    logic             body_take;
    area_state_t      area_state [2];
    logic [15:0]      area_target [2];
    logic [27:0]      area_mask [2];
    logic             older_area;

    logic [15:0]      record_target;
    logic [4:0]       record_problem;
    logic [3:0]       record_flags;
    logic [3:0]       record_k;
    logic             record_area;
    logic             record_discard;
    logic [7:0]       record_base;
    logic [4:0]       record_word;
    logic [2:0]       gain_word;
    logic [6:0]       index_low [8];
    logic [27:0]      problem_bit;

    logic             memory_write;
    logic [8:0]       memory_write_address;
    logic [35:0]      memory_write_data;
    logic             memory_read;
    logic [8:0]       memory_read_address;
    logic [35:0]      memory_read_data;

    logic             queue_valid;
    logic             queue_head;
    logic             queue_second;
    logic             queue_tail;

    logic [1:0]       match;
    logic [1:0]       free;
    logic             becomes_ready;
    logic             frame_sent;
    logic             complete;
    logic             problem_valid;
    logic [1:0]       mask_clear;
    logic [1:0]       mask_set;
    logic             decision_take;
    logic             record_start;
    logic             lanes_in_reset_last;
    logic             lane_reset_edge;
    logic             areas_free;
    logic             record_cut;
    logic             body_last;

    // Nothing is taken while the lanes are in reset, so no word can slip
    // past the area free at the reset's edge. The decision FIFO sits with
    // the lanes, so what the intake state allows is kept in flags written
    // with the state, and each take is a LUT from them and the FIFO.
    assign decision_ready = accepting && !lanes_in_reset;
    assign decision_take  = decision_valid && decision_ready;
    assign record_start   = decision_take && decision_data[32];
    assign body_take      = decision_valid && in_body && !lanes_in_reset && !decision_data[32];
    assign becomes_ready  = intake == FINISH && !record_discard && complete;

    always_comb begin
        intake_next = intake;
        case (intake)
            HEAD: ;
            MATCH: intake_next = RESOLVE;
            RESOLVE:
                if (record_cut || lanes_in_reset || !problem_valid || |match || |free
                    || (area_state[0] == AREA_COLLECT && area_state[1] == AREA_COLLECT))
                    intake_next = BODY;
            BODY:
                if (body_take && body_last)
                    intake_next = FINISH;
            default: intake_next = HEAD;
        endcase
        if (record_start)
            intake_next = MATCH;
    end

    // lane reset
    // The areas are freed a cycle after the edge. No word is taken from the
    // edge on, so a record in FINISH has completed by then, and a record
    // taken before the edge and not yet finished is cut and discarded, also
    // one that would claim an area in the edge cycle. The edge flop resets
    // high, so that power-on and a tx reset are not taken for a lane reset.
    assign lane_reset_edge = lanes_in_reset && !lanes_in_reset_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lanes_in_reset_last <= 1'b1;
            areas_free          <= 1'b0;
            record_cut          <= 1'b0;
        end else begin
            lanes_in_reset_last <= lanes_in_reset;
            areas_free          <= lane_reset_edge;
            if (lanes_in_reset)
                record_cut <= 1'b1;
            else if (record_start)
                record_cut <= 1'b0;
        end
    end

    // The end of a frame is taken a cycle late, which the MAC's inter-frame
    // gap covers, because it comes from the MAC and fans out into the send
    // queue and the area states. The match and completion tests are
    // registered a step ahead of their use.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            frame_sent <= 1'b0;
            match    <= '0;
            free     <= '0;
            complete <= 1'b0;
            problem_valid <= 1'b0;
            problem_bit   <= '0;
        end else begin
            frame_sent <= frame_done;
            for (int a = 0; a < 2; a++) begin
                match[a] <= area_state[a] == AREA_COLLECT && area_target[a] == record_target;
                free[a]  <= area_state[a] == AREA_FREE;
            end
            complete <= (area_mask[record_area] | problem_bit) == '1;
            problem_valid <= record_problem < 5'(PROBLEMS);
            problem_bit   <= 28'(1) << record_problem;
        end
    end

    // Problem masks. An area claimed in RESOLVE is cleared in the next
    // cycle, and a record's bit is set in FINISH, both by flags registered a
    // cycle ahead, because the masks hang on a long decode of the intake
    // state otherwise. Nothing reads a mask in the cycle it changes.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            mask_clear   <= '0;
            mask_set     <= '0;
            area_mask[0] <= '0;
            area_mask[1] <= '0;
        end else begin
            for (int a = 0; a < 2; a++) begin
                mask_clear[a] <= (intake == RESOLVE && !record_cut && !lanes_in_reset
                                  && problem_valid && match == '0
                                  && (free != '0 ? 1'(a) == !free[0]
                                                 : area_state[0] == AREA_COLLECT
                                                   && area_state[1] == AREA_COLLECT && 1'(a) == older_area))
                              || (lane_reset_edge && area_state[a] == AREA_COLLECT);
                mask_set[a]   <= body_take && body_last && !record_discard && record_area == 1'(a);
                if (mask_clear[a])
                    area_mask[a] <= '0;
                else if (mask_set[a])
                    area_mask[a] <= area_mask[a] | problem_bit;
            end
        end
    end

    function automatic logic [6:0] pack_index(input logic [7:0] index);
        return index == 8'hFF ? 7'h7F : index[6:0];
    endfunction

    // record intake
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            intake               <= HEAD;
            accepting            <= 1'b0;
            in_body              <= 1'b0;
            area_state[0]        <= AREA_FREE;
            area_state[1]        <= AREA_FREE;
            area_target[0]       <= '0;
            area_target[1]       <= '0;
            older_area           <= 1'b0;
            record_target        <= '0;
            record_problem       <= '0;
            record_flags         <= '0;
            record_k             <= '0;
            record_area          <= 1'b0;
            record_discard       <= 1'b0;
            record_base          <= '0;
            record_word          <= '0;
            body_last            <= 1'b0;
            gain_word            <= '0;
            for (int l = 0; l < 8; l++)
                index_low[l] <= '0;
            memory_write         <= 1'b0;
            memory_write_address <= '0;
            memory_write_data    <= '0;
            queue_valid          <= 1'b0;
            queue_head           <= 1'b0;
            queue_second         <= 1'b0;
            queue_tail           <= 1'b0;
            slot_computed        <= 1'b0;
            slot_dropped         <= 1'b0;
        end else begin
            intake        <= intake_next;
            accepting     <= intake_next == HEAD || intake_next == BODY;
            in_body       <= intake_next == BODY;
            memory_write  <= 1'b0;
            slot_computed <= 1'b0;
            slot_dropped  <= 1'b0;

            // The memory word and address are loaded in every cycle, and
            // memory_write marks the cycles in which they are written.
            memory_write_address <= {record_area, record_base + (intake == FINISH ? 8'd8 : 8'(gain_word))};
            memory_write_data    <= intake == FINISH
                                  ? {record_k, record_flags, 4'd0,
                                     index_low[7][6:4], index_low[6][6:4],
                                     index_low[5][6:4], index_low[4][6:4],
                                     index_low[3][6:4], index_low[2][6:4],
                                     index_low[1][6:4], index_low[0][6:4]}
                                  : {index_low[0][3:0], decision_data[31:0]};

            // words in HEAD up to the next first word are dropped
            case (intake)

                // pick the area of this record's slot
                RESOLVE: begin
                    record_base <= {record_problem, 3'b000} + 8'(record_problem);
                    if (record_cut || lanes_in_reset) begin
                        record_discard <= 1'b1;
                    end else if (!problem_valid) begin
                        record_discard <= 1'b1;
                        slot_dropped   <= 1'b1;
                    end else if (|match) begin
                        record_discard <= 1'b0;
                        record_area    <= match[1];
                    end else if (|free) begin
                        record_discard          <= 1'b0;
                        record_area             <= !free[0];
                        area_state[!free[0]]    <= AREA_COLLECT;
                        area_target[!free[0]]   <= record_target;
                        older_area              <= area_state[free[0]] == AREA_COLLECT
                                                 ? free[0] : !free[0];
                    end else if (area_state[0] == AREA_COLLECT && area_state[1] == AREA_COLLECT) begin
                        record_discard           <= 1'b0;
                        record_area              <= older_area;
                        area_target[older_area]  <= record_target;
                        older_area               <= !older_area;
                        slot_dropped             <= 1'b1;
                    end
                end

                FINISH: begin
                    if (!record_discard) begin
                        memory_write <= 1'b1;
                        if (becomes_ready) begin
                            area_state[record_area] <= AREA_READY;
                            slot_computed           <= 1'b1;
                        end
                    end
                end

                default: ;
            endcase

            // body words
            // body_last stands for record_word == 16, so the take of the
            // last word reaches the intake state without the compare.
            if (body_take) begin
                record_word <= record_word + 1'b1;
                body_last   <= record_word == 5'd15;
                // Indices queue up in layer order and rotate once while the
                // gains pass, so every gain finds its layer's index at the
                // head.
                for (int l = 0; l < 7; l++)
                    index_low[l] <= index_low[l + 1];
                if (record_word <= 5'd8) begin
                    index_low[7] <= pack_index(decision_data[7:0]);
                end else begin
                    index_low[7] <= index_low[0];
                    memory_write <= !record_discard;
                    gain_word    <= gain_word + 1'b1;
                end
            end

            // A first word in BODY abandons the record in progress, whose
            // mask bit is never set, and starts the next one.
            if (record_start) begin
                record_target  <= decision_data[31:16];
                record_problem <= decision_data[12:8];
                record_flags   <= decision_data[7:4];
                record_k       <= decision_data[3:0];
                record_word    <= 5'd1;
                body_last      <= 1'b0;
                gain_word      <= '0;
            end

            if (areas_free) begin
                record_discard <= 1'b1;
                for (int a = 0; a < 2; a++)
                    if (area_state[a] == AREA_COLLECT)
                        area_state[a] <= AREA_FREE;
            end

            // send queue, oldest completed slot first
            if (frame_sent && queue_valid)
                area_state[queue_head] <= AREA_FREE;
            case ({becomes_ready, frame_sent && queue_valid})
                2'b10: begin
                    if (queue_valid) begin
                        queue_second <= 1'b1;
                        queue_tail   <= record_area;
                    end else begin
                        queue_valid <= 1'b1;
                        queue_head  <= record_area;
                    end
                end
                2'b01: begin
                    queue_valid  <= queue_second;
                    queue_head   <= queue_tail;
                    queue_second <= 1'b0;
                end
                2'b11: begin
                    queue_head   <= queue_second ? queue_tail : record_area;
                    queue_tail   <= record_area;
                end
                default: ;
            endcase
        end
    end

    ethernet_ram #(.WIDTH(36), .DEPTH(512)) records (
        .clk, .wr_en(memory_write), .wr_addr(memory_write_address),
        .wr_data(memory_write_data),
        .rd_en(memory_read), .rd_addr(memory_read_address), .rd_data(memory_read_data)
    );

    // frame bytes, three cycles after their index
    logic [15:0] sequence_number;
    logic [7:0]  header_flags;
    logic [5:0]  send_byte;
    logic [7:0]  send_address;
    logic [7:0]  address_step;
    logic [5:0]  next_byte;
    logic        index_zero;
    logic [1:0]  byte_read;
    logic        byte_header;
    logic [4:0]  byte_index [2];
    logic [5:0]  byte_offset [2];
    logic [2:0]  index_high [8];
    typedef enum logic [2:0] {
        KIND_HEADER,
        KIND_K,
        KIND_FLAGS,
        KIND_INDEX,
        KIND_GAIN
    } byte_kind_t;

    byte_kind_t  byte_kind;
    logic [2:0]  layer;
    logic [6:0]  packed_index;
    logic [1:0]  gain_byte;

    assign frame_valid  = queue_valid;
    assign frame_length = 11'(HEADER_BYTES + PROBLEMS * RECORD_BYTES);

    // The read address of the next record byte is kept in a register and
    // stepped by a small delta, so that no adder sits in front of the EBR
    // address. Bytes 0 and 1 read word 8, bytes 2 to 9 words 0 to 7 and
    // the gains words 0 to 7 again, four bytes each. The delta is
    // registered with the byte it belongs to, and step_after gives the
    // delta of the byte that follows record_byte as a table of record_byte
    // itself, so that no incrementer or compare chain sits in front of it.
    function automatic logic [7:0] step_after(input logic [5:0] record_byte);
        case (record_byte)
            6'd0:                               return -8'sd8;
            6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7: return 8'd1;
            6'd8:                               return -8'sd7;
            6'(RECORD_BYTES - 2):               return 8'd10;
            6'(RECORD_BYTES - 1):               return 8'd0;
            default:                            return record_byte[1:0] == 2'd0 ? 8'd1 : 8'd0;
        endcase
    endfunction

    assign next_byte = send_byte == 6'(RECORD_BYTES - 1) ? 6'd0 : send_byte + 1'b1;

    // The MAC flags the header bytes with their index, and the zero test
    // is written as a bit pattern, which Yosys would otherwise build as a
    // carry chain, because both come from the MAC's registers straight
    // into the memory read.
    assign index_zero          = frame_index == '0;
    assign memory_read         = frame_read && !frame_header;
    assign memory_read_address = {queue_head, send_address};

    // Header bytes. The target of the slot at the head is held in a
    // register, because the head changes only between frames.
    logic [7:0]  header_field [24];
    logic [7:0]  header_byte;
    logic [15:0] header_target;

    always_comb begin
        for (int b = 0; b < 24; b++)
            header_field[b] = 8'h00;
        for (int b = 0; b < 6; b++) begin
            header_field[b]     = destination[8 * (5 - b) +: 8];
            header_field[6 + b] = own_address[8 * (5 - b) +: 8];
        end
        header_field[12] = ETHERTYPE[15:8];
        header_field[13] = ETHERTYPE[7:0];
        header_field[14] = MSG_DECISIONS;
        header_field[15] = header_flags;
        header_field[16] = sequence_number[15:8];
        header_field[17] = sequence_number[7:0];
        header_field[18] = header_target[15:8];
        header_field[19] = header_target[7:0];
        header_field[22] = 8'(PROBLEMS);
    end

    always_ff @(posedge clk)
        header_target <= area_target[queue_head];

    header_select header (
        .clk, .field(header_field), .index_low(frame_index[1:0]), .index_held(byte_index[0][4:2]),
        .header_byte
    );

    assign packed_index = {index_high[layer], memory_read_data[35:32]};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sequence_number <= '0;
            header_flags    <= '0;
            send_byte       <= '0;
            send_address    <= '0;
            address_step    <= '0;
            byte_read       <= '0;
            byte_header     <= 1'b0;
            byte_index[0]   <= '0;
            byte_index[1]   <= '0;
            byte_offset[0]  <= '0;
            byte_offset[1]  <= '0;
            byte_kind       <= KIND_HEADER;
            layer           <= '0;
            gain_byte       <= '0;
            for (int l = 0; l < 8; l++)
                index_high[l] <= '0;
            frame_byte      <= '0;
        end else begin
            if (frame_sent)
                sequence_number <= sequence_number + 1'b1;

            // record position advances with each record byte read
            if (frame_read && index_zero) begin
                header_flags <= {1'b0, status_lost, device_fault, !reference_good, fallback_active, 1'b1};
                send_byte    <= '0;
                send_address <= 8'd8;
                address_step <= '0;
            end else if (memory_read) begin
                send_byte    <= next_byte;
                send_address <= send_address + address_step;
                address_step <= step_after(send_byte);
            end

            byte_read      <= {byte_read[0], frame_read};
            byte_header    <= frame_header;
            byte_index[0]  <= frame_index[4:0];
            byte_index[1]  <= byte_index[0];
            byte_offset[0] <= send_byte;
            byte_offset[1] <= byte_offset[0];

            // byte kind and field positions one step ahead of the mux
            layer     <= 3'(byte_offset[0] - 6'd2);
            gain_byte <= byte_offset[0][1:0] - 2'd2;
            if (byte_header)
                byte_kind <= KIND_HEADER;
            else if (byte_offset[0] == 6'd0)
                byte_kind <= KIND_K;
            else if (byte_offset[0] == 6'd1)
                byte_kind <= KIND_FLAGS;
            else if (byte_offset[0] < 6'd10)
                byte_kind <= KIND_INDEX;
            else
                byte_kind <= KIND_GAIN;

            if (byte_read[1]) begin
                case (byte_kind)
                    KIND_HEADER: frame_byte <= header_byte;
                    KIND_K:      frame_byte <= {4'd0, memory_read_data[35:32]};
                    KIND_FLAGS: begin
                        frame_byte <= {4'd0, memory_read_data[31:28]};
                        for (int l = 0; l < 8; l++)
                            index_high[l] <= memory_read_data[3 * l +: 3];
                    end
                    KIND_INDEX:  frame_byte <= packed_index == 7'h7F ? 8'hFF : {1'b0, packed_index};
                    default:     frame_byte <= memory_read_data[8 * (3 - 32'(gain_byte)) +: 8];
                endcase
            end
        end
    end
endmodule
