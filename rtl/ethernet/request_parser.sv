// Request parser on rx_clk. Each committed frame is read from the frame
// buffer: the header is checked, a request is matched against the two slot
// buffers by the request rules and its candidates are written into the lane
// stores (all info words of the frame first, then the coefficients), and a
// register frame is streamed word by word into the crossing FIFO. Slots
// close on both last-frame flags, on the cut-off or when a newer slot
// opens, and are offered to the lanes in the order they closed.
module request_parser
    import mimo_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    // frame buffer
    input  logic        frame_valid,
    input  logic [10:0] frame_length,
    output logic        frame_read,
    output logic [9:0]  frame_address,
    input  logic [15:0] frame_data,
    output logic        frame_release,

    // slot number and cut-off lead, already in this domain
    input  logic        settings_valid,
    input  logic [15:0] current_slot,
    input  logic [3:0]  cutoff_lead,

    // lane candidate stores
    output logic        cand_wr_valid,
    output logic        cand_wr_buffer,
    output logic        cand_wr_carrier,
    output logic [5:0]  cand_wr_index,
    output logic        cand_wr_info,
    output logic [3:0]  cand_wr_subband,
    output logic [2:0]  cand_wr_coef,
    output logic [47:0] cand_wr_data,
    output logic        cand_clear_valid,
    output logic        cand_clear_buffer,
    output logic        slot_close_valid,
    input  logic        slot_close_ready,
    output logic        slot_close_buffer,
    output logic [15:0] slot_close_target,
    input  logic        buffer_free_valid,
    input  logic        buffer_free_id,
    input  logic        lanes_reset,

    // register frames towards the bridge, bit 16 marks the first word
    output logic        register_valid,
    input  logic        register_ready,
    output logic [16:0] register_data,

    // source address of the last accepted request
    output logic        source_valid,
    output logic [47:0] source_address,

    output logic        header_drop,
    output logic        late_request,
    output logic        refused_request,
    output logic        order_request
);
    localparam int CANDIDATE_WORDS = 227;
    localparam int BODY_WORD       = 12;
    localparam int MAX_OPERATIONS  = 180;

    typedef enum logic [3:0] {
        IDLE,
        HEADER,
        CHECK,
        DECIDE,
        OPEN,
        READ_INFO,
        READ_COEFFICIENTS,
        DRAIN,
        FINISH,
        REGISTER,
        RELEASE
    } state_t;

    typedef enum logic [1:0] {
        BUFFER_FREE,
        BUFFER_COLLECTING,
        BUFFER_CLOSED,
        BUFFER_LANES
    } buffer_state_t;

    state_t        state;

    // reads issued from registers, data five cycles after the read
    localparam int READ_LATENCY = 5;

    typedef enum logic [1:0] {
        READ_NONE,
        READ_HEADER,
        READ_CANDIDATE,
        READ_REGISTER
    } read_kind_t;

    typedef struct packed {
        read_kind_t kind;
        logic       info;
        logic [1:0] candidate;
        logic [7:0] offset;
        logic [3:0] word;
        logic       first;
    } read_tag_t;

    logic          issue_read;
    logic [9:0]    issue_address;
    read_tag_t     issue_tag;
    read_tag_t     pipe_tag [READ_LATENCY-1];
    /* verilator lint_off UNUSEDSIGNAL */
    read_tag_t     data_tag;
    read_tag_t     tag_ahead;
    /* verilator lint_on UNUSEDSIGNAL */
    logic          reads_idle;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:3]   header_take;
    /* verilator lint_on UNUSEDSIGNAL */

    // candidate word kinds, decoded a cycle ahead of their data
    logic          candidate_ahead;
    logic          data_candidate;
    logic          data_info_last;
    logic          data_info_high;
    logic          data_info_middle;
    logic          data_coefficient_i;
    logic          data_coefficient_q;
    logic          data_first_coefficient;

    // header fields
    logic [47:0]   source;
    logic          source_take;
    logic [7:0]    message_type;
    logic          last_flag;
    logic [15:0]   target;
    logic [7:0]    carrier;
    logic [7:0]    first_index;
    logic [7:0]    count;

    // slot buffers
    buffer_state_t buffer_state [2];
    logic [15:0]   buffer_target [2];
    logic          collecting;
    logic          collect_id;
    logic [1:0]    last_seen;
    logic          newest_valid;
    logic [15:0]   newest;
    logic          refused_valid;
    logic [15:0]   refused_target;
    logic          offer_valid;
    logic          offer_id;
    logic          queued_valid;
    logic          queued_id;
    logic          close_now;
    logic          close_id;

    // checks, registered in CHECK
    logic          is_register;
    logic          header_bad;
    logic          late;
    logic          same_slot;
    logic          newer_slot;
    logic          refused_slot;
    logic          free_available;
    logic          free_id;
    logic          cutoff_reached;
    logic          settled;
    logic [1:0]    idle_count;
    logic [10:0]   expected_length;
    logic          index_overflow;
    logic [1:0]    last_candidate;
    logic          count_zero;
    logic [9:0]    register_end;
    logic [15:0]   ahead;
    logic [15:0]   collect_ahead;
    logic [15:0]   newest_ahead;
    logic [15:0]   newest_step;
    logic          newest_expired;

    // candidate sequencing
    logic          write_buffer;
    logic [1:0]    candidate;
    logic [7:0]    offset;
    logic [9:0]    base;
    logic [15:0]   info_high;
    logic [15:0]   info_middle;
    logic [15:0]   coefficient_i;
    logic [6:0]    coefficient_index;

    // register words queue here ahead of the crossing FIFO; a read is
    // issued only when the queue has room for it and every read in flight
    localparam int QUEUE_DEPTH = 8;

    logic [16:0]   queue [QUEUE_DEPTH];
    logic [3:0]    queue_write;
    logic [3:0]    queue_read;
    logic [3:0]    reserved;
    logic          register_room;
    logic [3:0]    queue_count;
    logic          queue_push;
    logic          queue_pop;
    logic          reserve;
    logic [9:0]    register_next;
    logic [9:0]    register_last;
    logic          register_issued;

    // Slot distances are registered every cycle and compared a cycle later,
    // which is early enough: the header fields settle two cycles before the
    // checks and the slot number moves once a millisecond.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            collect_ahead <= '0;
            ahead         <= '0;
            newest_ahead  <= '0;
            newest_step   <= '0;
        end else begin
            collect_ahead <= buffer_target[collect_id] - current_slot;
            ahead         <= target - current_slot;
            newest_ahead  <= newest - current_slot;
            newest_step   <= target - newest;
        end
    end

    // A signed slot distance of at most the cut-off lead (0 to 15): negative,
    // or its upper bits clear and its low nibble within the lead. Written out
    // bit by bit, because as a signed compare Yosys builds a carry chain that
    // sat in front of the check registers.
    function automatic logic within_lead(input logic [15:0] distance, input logic [3:0] lead);
        return distance[15] || (distance[14:4] == '0 && distance[3:0] <= lead);
    endfunction

    // the same for a distance above zero
    function automatic logic ahead_of(input logic [15:0] distance);
        return !distance[15] && distance[14:0] != '0;
    endfunction

    // A newest slot that is itself past the cut-off no longer orders
    // anything, since every older target is late. This keeps the serial
    // compare valid across long idle periods.
    assign newest_expired = within_lead(newest_ahead, cutoff_lead);

    // slot closes: cut-off between frames, a newer slot, both last flags
    assign close_id  = collect_id;
    assign close_now = collecting
                    && ((state == IDLE && cutoff_reached)
                     || (state == DECIDE && !header_bad && !is_register && !late
                         && !same_slot && newer_slot)
                     || (state == FINISH && last_flag && last_seen[~carrier[0]]));

    // values derived from the count, ready by the time the checks run
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            index_overflow <= 1'b0;
            last_candidate <= '0;
            register_end   <= '0;
            count_zero     <= 1'b1;
        end else begin
            count_zero     <= count == 8'd0;
            index_overflow <= 9'(first_index) + 9'(count) > 9'(CANDIDATES);
            last_candidate <= 2'(count - 1'b1);
            register_end   <= 10'(11 + 4 * 32'(count));
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            expected_length <= '0;
        else if (message_type == MSG_REGISTER)
            expected_length <= (count < 8'd5) ? 11'd64 : 11'(28 + 8 * 32'(count));
        else
            case (count[1:0])
                2'd0:    expected_length <= 11'd64;
                2'd1:    expected_length <= 11'd482;
                2'd2:    expected_length <= 11'd936;
                default: expected_length <= 11'd1390;
            endcase
    end

    assign frame_read    = issue_read;
    assign frame_address = issue_address;

    assign register_room  = reserved < 4'(QUEUE_DEPTH);
    assign register_valid = queue_count != 4'd0;
    assign register_data  = queue[queue_read[2:0]];

    // lane reset, seen on rx_clk
    // The synchronizer is never reset, so a lane reset that is still on when
    // this side leaves its own reset is seen at once.
    logic lanes_in_reset;
    logic lanes_in_reset_last;
    logic offer_taken;

    sync_bits #(.WIDTH(1)) lanes_reset_sync (
        .clk, .reset(1'b0), .d(lanes_reset), .q(lanes_in_reset)
    );

    assign offer_taken = offer_valid && slot_close_ready;

    assign slot_close_valid  = offer_valid;
    assign slot_close_buffer = offer_id;
    assign slot_close_target = buffer_target[offer_id];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state             <= IDLE;
            issue_read        <= 1'b0;
            issue_address     <= '0;
            issue_tag         <= '0;
            frame_release     <= 1'b0;
            source            <= '0;
            message_type      <= '0;
            last_flag         <= 1'b0;
            target            <= '0;
            carrier           <= '0;
            first_index       <= '0;
            count             <= '0;
            // The lanes may still be rebuilding from either buffer, so both
            // count as theirs until they announce them free.
            buffer_state[0]   <= BUFFER_LANES;
            buffer_state[1]   <= BUFFER_LANES;
            buffer_target[0]  <= '0;
            buffer_target[1]  <= '0;
            lanes_in_reset_last <= 1'b0;
            collecting        <= 1'b0;
            collect_id        <= 1'b0;
            last_seen         <= '0;
            newest_valid      <= 1'b0;
            newest            <= '0;
            refused_valid     <= 1'b0;
            refused_target    <= '0;
            offer_valid       <= 1'b0;
            offer_id          <= 1'b0;
            queued_valid      <= 1'b0;
            queued_id         <= 1'b0;
            is_register       <= 1'b0;
            header_bad        <= 1'b0;
            late              <= 1'b0;
            same_slot         <= 1'b0;
            newer_slot        <= 1'b0;
            refused_slot      <= 1'b0;
            free_available    <= 1'b0;
            free_id           <= 1'b0;
            cutoff_reached    <= 1'b0;
            settled           <= 1'b0;
            idle_count        <= '0;
            write_buffer      <= 1'b0;
            candidate         <= '0;
            offset            <= '0;
            base              <= '0;
            register_next     <= '0;
            register_last     <= '0;
            register_issued   <= 1'b0;
            cand_clear_valid  <= 1'b0;
            cand_clear_buffer <= 1'b0;
            source_take       <= 1'b0;
            source_valid      <= 1'b0;
            source_address    <= '0;
            header_drop       <= 1'b0;
            late_request      <= 1'b0;
            refused_request   <= 1'b0;
            order_request     <= 1'b0;
        end else begin
            issue_read       <= 1'b0;
            issue_tag        <= '0;
            frame_release    <= 1'b0;
            cand_clear_valid <= 1'b0;
            header_drop      <= 1'b0;
            late_request     <= 1'b0;
            refused_request  <= 1'b0;
            order_request    <= 1'b0;

            cutoff_reached <= collecting
                           && within_lead(collect_ahead, cutoff_lead);

            // The address of an accepted request is taken a cycle after the
            // decision, under a flop, because the decision's terms would
            // otherwise be the enable of all 48 bits. source holds until the
            // next frame's header is read.
            source_take <= 1'b0;
            if (source_take) begin
                source_valid   <= 1'b1;
                source_address <= source;
            end

            // header words 3 to 11
            if (header_take[3])
                source[47:32] <= frame_data;
            if (header_take[4])
                source[31:16] <= frame_data;
            if (header_take[5])
                source[15:0] <= frame_data;
            if (header_take[7])
                {message_type, last_flag} <= {frame_data[15:8], frame_data[0]};
            if (header_take[9])
                target <= frame_data;
            if (header_take[10])
                {carrier, first_index} <= frame_data;
            if (header_take[11])
                count <= frame_data[15:8];

            case (state)
                // The cut-off closes the collecting slot between frames. A
                // frame starts only after three idle cycles, so the cut-off
                // test has seen the last frame's slot and the current lead.
                IDLE: begin
                    issue_address <= 10'd3;
                    if (idle_count != 2'd3)
                        idle_count <= idle_count + 1'b1;
                    if (cutoff_reached && collecting) begin
                        collecting     <= 1'b0;
                        cutoff_reached <= 1'b0;
                    end else if (frame_valid && settings_valid && idle_count == 2'd3) begin
                        idle_count <= '0;
                        state      <= HEADER;
                    end
                end

                HEADER: begin
                    issue_read     <= 1'b1;
                    issue_tag.kind <= READ_HEADER;
                    issue_tag.word <= issue_read ? 4'(issue_address + 1'b1) : 4'(issue_address);
                    if (issue_read)
                        issue_address <= issue_address + 1'b1;
                    if (issue_read && issue_address == 10'd10)
                        state <= CHECK;
                end

                // wait for the last header word and the registered distances,
                // then register the checks
                CHECK: begin
                    if (reads_idle)
                        settled <= 1'b1;
                    if (settled) begin
                        settled     <= 1'b0;
                        is_register <= message_type == MSG_REGISTER;
                        if (message_type == MSG_REQUEST)
                            header_bad <= carrier > 8'd1 || count > 8'd3 || index_overflow
                                       || (count_zero && !last_flag)
                                       || frame_length != expected_length;
                        else if (message_type == MSG_REGISTER)
                            header_bad <= count_zero || count > 8'(MAX_OPERATIONS)
                                       || frame_length != expected_length;
                        else
                            header_bad <= 1'b1;
                        late           <= within_lead(ahead, cutoff_lead);
                        same_slot      <= collecting && target == buffer_target[collect_id];
                        newer_slot     <= !newest_valid || newest_expired
                                       || ahead_of(newest_step);
                        refused_slot   <= refused_valid && target == refused_target;
                        free_available <= buffer_state[0] == BUFFER_FREE
                                       || buffer_state[1] == BUFFER_FREE;
                        free_id        <= buffer_state[0] != BUFFER_FREE;
                        state          <= DECIDE;
                    end
                end

                DECIDE: begin
                    candidate       <= '0;
                    offset          <= '0;
                    base            <= 10'(BODY_WORD);
                    register_next   <= 10'd3;
                    register_last   <= register_end;
                    register_issued <= 1'b0;
                    if (header_bad) begin
                        header_drop <= 1'b1;
                        state       <= RELEASE;
                    end else if (is_register) begin
                        state <= REGISTER;
                    end else if (late) begin
                        late_request <= 1'b1;
                        state        <= RELEASE;
                    end else if (same_slot) begin
                        write_buffer   <= collect_id;
                        source_take    <= 1'b1;
                        state          <= READ_INFO;
                    end else if (newer_slot) begin
                        newest_valid <= 1'b1;
                        newest       <= target;
                        collecting   <= 1'b0;
                        if (free_available) begin
                            refused_valid  <= 1'b0;
                            write_buffer   <= free_id;
                            source_take    <= 1'b1;
                            state          <= OPEN;
                        end else begin
                            refused_valid   <= 1'b1;
                            refused_target  <= target;
                            refused_request <= 1'b1;
                            state           <= RELEASE;
                        end
                    end else begin
                        if (refused_slot)
                            refused_request <= 1'b1;
                        else
                            order_request <= 1'b1;
                        state <= RELEASE;
                    end
                end

                OPEN: begin
                    buffer_state[write_buffer]  <= BUFFER_COLLECTING;
                    buffer_target[write_buffer] <= target;
                    collecting                  <= 1'b1;
                    collect_id                  <= write_buffer;
                    last_seen                   <= '0;
                    cand_clear_valid            <= 1'b1;
                    cand_clear_buffer           <= write_buffer;
                    state                       <= READ_INFO;
                end

                // three info words per candidate
                READ_INFO: begin
                    if (count_zero) begin
                        state <= FINISH;
                    end else begin
                        issue_read          <= 1'b1;
                        issue_address       <= base + 10'(offset);
                        issue_tag.kind      <= READ_CANDIDATE;
                        issue_tag.info      <= 1'b1;
                        issue_tag.candidate <= candidate;
                        issue_tag.offset    <= offset;
                        if (offset == 8'd2) begin
                            offset    <= '0;
                            base      <= base + 10'(CANDIDATE_WORDS);
                            candidate <= candidate + 1'b1;
                            if (candidate == last_candidate) begin
                                candidate <= '0;
                                offset    <= 8'd3;
                                base      <= 10'(BODY_WORD);
                                state     <= READ_COEFFICIENTS;
                            end
                        end else begin
                            offset <= offset + 1'b1;
                        end
                    end
                end

                // 224 coefficient words per candidate
                READ_COEFFICIENTS: begin
                    issue_read          <= 1'b1;
                    issue_address       <= base + 10'(offset);
                    issue_tag.kind      <= READ_CANDIDATE;
                    issue_tag.candidate <= candidate;
                    issue_tag.offset    <= offset;
                    if (offset == 8'(CANDIDATE_WORDS - 1)) begin
                        offset    <= 8'd3;
                        base      <= base + 10'(CANDIDATE_WORDS);
                        candidate <= candidate + 1'b1;
                        if (candidate == last_candidate)
                            state <= DRAIN;
                    end else begin
                        offset <= offset + 1'b1;
                    end
                end

                DRAIN: begin
                    if (reads_idle)
                        state <= FINISH;
                end

                // last-frame flags close the slot once both carriers are in
                FINISH: begin
                    state <= RELEASE;
                    if (last_flag) begin
                        last_seen[carrier[0]] <= 1'b1;
                        if (last_seen[~carrier[0]])
                            collecting <= 1'b0;
                    end
                end

                REGISTER: begin
                    if (!register_issued && register_room) begin
                        issue_read      <= 1'b1;
                        issue_address   <= register_next;
                        issue_tag.kind  <= READ_REGISTER;
                        issue_tag.first <= register_next == 10'd3;
                        register_issued <= register_next == register_last;
                        register_next   <= register_next + 1'b1;
                    end
                    if (register_issued && reserved == 4'd0)
                        state <= RELEASE;
                end

                RELEASE: begin
                    frame_release <= 1'b1;
                    state         <= IDLE;
                end

                default: state <= IDLE;
            endcase

            // slot offers to the lanes, oldest closed first
            if (close_now)
                buffer_state[close_id] <= BUFFER_CLOSED;
            if (offer_taken) begin
                buffer_state[offer_id] <= BUFFER_LANES;
                if (queued_valid) begin
                    offer_id     <= queued_id;
                    queued_valid <= close_now;
                    queued_id    <= close_id;
                end else if (close_now) begin
                    offer_id <= close_id;
                end else begin
                    offer_valid <= 1'b0;
                end
            end else if (close_now) begin
                if (offer_valid) begin
                    queued_valid <= 1'b1;
                    queued_id    <= close_id;
                end else begin
                    offer_valid <= 1'b1;
                    offer_id    <= close_id;
                end
            end
            // An announcement frees only a buffer that the lanes hold. For a
            // free buffer it is a repeat, and a collecting or closed buffer
            // must first reach the lanes and come back by the usual release.
            if (buffer_free_valid && buffer_state[buffer_free_id] == BUFFER_LANES)
                buffer_state[buffer_free_id] <= BUFFER_FREE;

            // A lane reset drops every slot that the lanes hold and the one
            // in the crossing, so their buffers are free at once and the
            // lanes announce none after the reset. An offer taken in this
            // cycle is freed too, because the crossing drops it.
            lanes_in_reset_last <= lanes_in_reset;
            if (lanes_in_reset && !lanes_in_reset_last)
                for (int b = 0; b < 2; b++)
                    if (buffer_state[b] == BUFFER_LANES || (offer_taken && offer_id == 1'(b)))
                        buffer_state[b] <= BUFFER_FREE;
        end
    end

    // register word queue
    always_ff @(posedge clk) begin
        if (data_tag.kind == READ_REGISTER)
            queue[queue_write[2:0]] <= {data_tag.first, frame_data};
    end

    // The FIFO's ready arrives late in the cycle, so it only selects
    // between values prepared from registers.
    assign queue_push = data_tag.kind == READ_REGISTER;
    assign queue_pop  = register_valid && register_ready;
    assign reserve    = state == REGISTER && !register_issued && register_room;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
            reserved    <= '0;
        end else begin
            if (queue_push)
                queue_write <= queue_write + 1'b1;
            if (queue_pop)
                queue_read <= queue_read + 1'b1;
            if (queue_pop)
                queue_count <= queue_push ? queue_count : queue_count - 1'b1;
            else
                queue_count <= queue_push ? queue_count + 1'b1 : queue_count;

            // queue entries plus reads in flight towards the queue
            if (queue_pop)
                reserved <= reserve ? reserved : reserved - 1'b1;
            else
                reserved <= reserve ? reserved + 1'b1 : reserved;
        end
    end

    always_comb begin
        reads_idle = !issue_read && data_tag.kind == READ_NONE;
        for (int i = 0; i < READ_LATENCY - 1; i++)
            if (pipe_tag[i].kind != READ_NONE)
                reads_idle = 1'b0;
    end

    assign tag_ahead       = pipe_tag[READ_LATENCY - 2];
    assign candidate_ahead = tag_ahead.kind == READ_CANDIDATE;

    // candidate words, five cycles after their reads
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            for (int i = 0; i < READ_LATENCY - 1; i++)
                pipe_tag[i] <= '0;
            data_tag               <= '0;
            header_take            <= '0;
            data_candidate         <= 1'b0;
            data_info_last         <= 1'b0;
            data_info_high         <= 1'b0;
            data_info_middle       <= 1'b0;
            data_coefficient_i     <= 1'b0;
            data_coefficient_q     <= 1'b0;
            data_first_coefficient <= 1'b0;
            info_high         <= '0;
            info_middle       <= '0;
            coefficient_i     <= '0;
            coefficient_index <= '0;
            cand_wr_valid     <= 1'b0;
            cand_wr_buffer    <= 1'b0;
            cand_wr_carrier   <= 1'b0;
            cand_wr_index     <= '0;
            cand_wr_info      <= 1'b0;
            cand_wr_subband   <= '0;
            cand_wr_coef      <= '0;
            cand_wr_data      <= '0;
        end else begin
            pipe_tag[0]   <= issue_read ? issue_tag : '0;
            for (int i = 1; i < READ_LATENCY - 1; i++)
                pipe_tag[i] <= pipe_tag[i - 1];
            data_tag      <= pipe_tag[READ_LATENCY - 2];
            cand_wr_valid <= 1'b0;

            // The word kind is decoded from the tag a cycle early, so the
            // header fields and the candidate write registers take one
            // registered enable each.
            for (int w = 3; w <= 11; w++)
                header_take[w] <= tag_ahead.kind == READ_HEADER && tag_ahead.word == 4'(w);

            data_candidate         <= candidate_ahead;
            data_info_high         <= candidate_ahead && tag_ahead.info && tag_ahead.offset[1:0] == 2'd0;
            data_info_middle       <= candidate_ahead && tag_ahead.info && tag_ahead.offset[1:0] == 2'd1;
            data_info_last         <= candidate_ahead && tag_ahead.info && tag_ahead.offset[1];
            data_coefficient_i     <= candidate_ahead && !tag_ahead.info && tag_ahead.offset[0];
            data_coefficient_q     <= candidate_ahead && !tag_ahead.info && !tag_ahead.offset[0];
            data_first_coefficient <= candidate_ahead && !tag_ahead.info && tag_ahead.offset == 8'd3;

            if (data_candidate) begin
                cand_wr_buffer  <= write_buffer;
                cand_wr_carrier <= carrier[0];
                cand_wr_index   <= 6'(first_index + 8'(data_tag.candidate));
            end
            if (data_info_high)
                info_high <= frame_data;
            if (data_info_middle)
                info_middle <= frame_data;
            if (data_info_last) begin
                cand_wr_valid   <= 1'b1;
                cand_wr_info    <= 1'b1;
                cand_wr_subband <= '0;
                cand_wr_coef    <= '0;
                cand_wr_data    <= {info_high, info_middle, frame_data};
            end
            if (data_coefficient_i)
                coefficient_i <= frame_data;
            if (data_first_coefficient)
                coefficient_index <= '0;
            if (data_coefficient_q) begin
                cand_wr_valid     <= 1'b1;
                cand_wr_info      <= 1'b0;
                cand_wr_subband   <= coefficient_index[6:3];
                cand_wr_coef      <= coefficient_index[2:0];
                cand_wr_data      <= {16'd0, coefficient_i, frame_data};
                coefficient_index <= coefficient_index + 1'b1;
            end
        end
    end
endmodule
