// Register bridge on tx_clk. A register frame arrives from the parser as
// 16-bit words; its operations are stored in a response buffer, executed in
// order once the whole frame is in (so a reset that the frame itself
// requests cannot cut it short), written back with read data and status,
// and the buffer is then sent as the response frame. The bridge also keeps
// the event counters, the shadow settings, the fallback table that the link
// sequencer copies and the codebook staging copy that the lanes read on
// dp_clk. Operations at 0x0100 to 0x01FF go out on the peripheral bus from
// registers of their own, and their answer lands in a register here four
// cycles after the strobe.
module register_bridge
    import mimo_pkg::*;
#(
    parameter logic [31:0] VERSION       = 32'h0000_0001,
    parameter bit          FALLBACK_IMAGE = 1'b0
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    dp_clk,

    // register frames from the parser, bit 16 marks the first word
    input  logic                    request_valid,
    output logic                    request_ready,
    input  logic [16:0]             request_data,
    input  logic                    request_abort,

    // response frame
    output logic                    response_valid,
    output logic [10:0]             response_length,
    input  logic                    response_read,
    input  logic [10:0]             response_index,
    input  logic                    response_header,
    output logic [7:0]              response_byte,
    input  logic                    response_done,

    // events: receive counts in 4-bit fields, the rest single pulses
    // except the slots lost at a lane reset
    input  logic                    receive_counts_valid,
    input  logic [31:0]             receive_counts,
    input  logic                    slot_computed,
    input  logic                    decision_drop,
    input  logic [1:0]              slots_lost,
    input  logic                    slot_frame_sent,
    input  logic                    reference_fault,
    input  logic                    pps_accepted,
    input  logic                    recovery,
    input  logic                    fallback_drop,
    input  logic [31:0]             link0_status_word,
    input  logic [31:0]             link1_status_word,

    // core PLL lock, link PLL locks, tim_clk present, reference good,
    // fallback active
    input  logic [5:0]              status_in,
    input  logic [47:0]             time_seconds,
    input  logic [9:0]              time_slot,

    // settings
    output logic [47:0]             own_address,
    output logic [15:0]             shadow_floor,
    output logic [3:0]              shadow_cutoff,
    output logic [31:0]             shadow_noise0,
    output logic [31:0]             shadow_noise1,
    output logic                    codebook_commit,
    input  logic                    codebook_copy_done,
    output logic [3:0]              control_reset,
    output logic                    flash_reset_pulse,
    output logic                    force_fallback,

    // fallback table, read one port of both links per cycle while the link
    // sequencer copies it
    input  logic                    copy_running,
    output logic                    table_settled,
    output logic [1:0][31:0]        table_word,

    // codebook staging copy, read by the lanes
    input  logic                    codebook_rd_en,
    input  logic [10:0]             codebook_rd_addr,
    output logic [31:0]             codebook_rd_data,

    // peripheral window, answered four cycles after per_valid
    output logic                    per_valid,
    output logic                    per_write,
    output logic [7:0]              per_address,
    output logic [31:0]             per_write_data,
    input  logic [31:0]             per_read_data,
    input  logic [1:0]              per_status
);
    localparam logic [31:0] ID_VALUE = 32'h4D49_4D4F;

    localparam logic [7:0] OPCODE_WRITE = 8'h01;
    localparam logic [7:0] OPCODE_READ  = 8'h02;

    // Address tests of an operation are made when its header word is
    // received and stored in the spare bits of the response buffer, so
    // that execution reads them ready-made: a FALLBACK write, an address
    // below 0x0040, an address in the FALLBACK tables.
    localparam int OP_LOW            = 32;
    localparam int OP_TABLE          = 33;
    localparam int OP_FALLBACK_WRITE = 34;

    function automatic logic [2:0] operation_flags(input logic [7:0] opcode, input logic [15:5] address);
        return {opcode == OPCODE_WRITE && address == 11'h002, address == 11'h002, address[15:6] == 10'd0};
    endfunction

    localparam logic [7:0] STATUS_REFUSED  = 8'h01;
    localparam logic [7:0] STATUS_UNMAPPED = 8'h02;
    localparam logic [7:0] STATUS_UNKNOWN  = 8'h03;

    typedef enum logic [1:0] {
        RECEIVE,
        EXECUTE,
        HANDOFF
    } state_t;

    state_t      state;

    // frame being received and executed
    logic [3:0]  word;
    logic [47:0] source;
    logic [7:0]  flags;
    logic [15:0] sequence_number;
    logic [15:0] target;
    logic [7:0]  carrier;
    logic [7:0]  first_index;
    logic [7:0]  count;
    logic [7:0]  last_operation;
    logic [7:0]  operation;
    logic [1:0]  quarter;
    logic [15:0] held;

    // frame being sent
    logic        send_busy;
    logic        send_half;
    logic [47:0] send_source;
    logic [7:0]  send_flags;
    logic [15:0] send_sequence;
    logic [15:0] send_target;
    logic [7:0]  send_carrier;
    logic [7:0]  send_first;
    logic [7:0]  send_count;
    logic [47:0] send_own;
    logic [10:0] send_end;
    logic [10:0] payload_end;

    // two response buffers, one filled while the other is sent
    logic        work_half;
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [34:0] buffer_write_data;
    logic        receive_write;
    logic [8:0]  receive_address;
    logic [34:0] receive_data;
    logic        writeback_write;
    logic [8:0]  writeback_address;
    logic [31:0] writeback_data;
    logic        pick_data;
    logic        pick_peripheral;
    logic        pick_read;
    logic        work_read;
    logic [8:0]  work_read_address;
    logic [34:0] buffer_read_data [2];
    logic [34:0] work_word;
    logic [31:0] send_data;

    // execution, one operation every two cycles
    logic [8:0]  issue_word;
    logic        issue_active;
    logic        last_issue;
    logic [2:0]  return_valid;
    logic [2:0]  return_header;
    logic [7:0]  return_index [3];
    logic        execute_step;
    logic [4:0]  write_back;
    logic [7:0]  op_opcode;
    logic        op_write;
    logic        op_read;
    logic        op_peripheral;
    logic        op_codebook;
    logic        codebook_strobe;
    logic [15:0] op_address;
    logic [5:0]  lookup_address;
    logic        op_low;
    logic        op_table;
    logic [31:0] op_data;
    logic [7:0]  op_index;
    logic [7:0]  done_opcode;
    logic [15:0] done_address;
    logic [31:0] done_data;
    logic [7:0]  done_index;
    logic        done_last;
    logic        done_read;
    logic [7:0]  done_status;
    logic        done_peripheral;
    logic [7:0]  result_opcode;
    logic [15:0] result_address;
    logic [7:0]  result_index;
    logic [7:0]  result_status;
    logic [31:0] result_data;
    logic        result_last;
    logic        result_peripheral;
    logic        result_peripheral_read;
    logic [31:0] answer_data;
    logic [1:0]  answer_status;
    logic [7:0]  last_opcode;
    logic [15:0] last_address;
    logic [7:0]  last_index;
    logic [7:0]  last_status;
    logic [31:0] read_value;
    logic        write_op;
    logic        codebook_write;

    // write decode
    typedef enum logic [3:0] {
        TARGET_NONE,
        TARGET_CONTROL,
        TARGET_FLOOR,
        TARGET_CUTOFF,
        TARGET_NOISE0,
        TARGET_NOISE1,
        TARGET_COMMIT,
        TARGET_MAC_HIGH,
        TARGET_MAC_LOW,
        TARGET_CODEBOOK
    } write_target_t;

    typedef enum logic [1:0] {
        CLASS_WRITABLE,
        CLASS_READ_ONLY,
        CLASS_UNMAPPED
    } address_class_t;

    write_target_t  write_target;
    logic [31:0]    fallback_word;
    address_class_t address_class;
    logic           write_strobe;

    // registers
    logic [15:0] mac_high;
    logic [31:0] mac_low;
    logic [47:0] seconds_sample;
    logic [9:0]  slot_sample;
    logic [5:0]  status_sync;
    logic [15:0] floor_value;
    logic [31:0] noise0_value;
    logic [31:0] noise1_value;
    logic        commit_pending;
    logic        cutoff_zero;
    logic        frame_applied;

    assign own_address = {mac_high, mac_low};

    sync_bits #(.WIDTH(6)) status_synchronizer (
        .clk(clk), .reset(reset), .d(status_in), .q(status_sync)
    );

    // Words from the FIFO are registered before they are decoded. The
    // last word of a frame stops the FIFO at once, so that the next frame
    // waits until this one has been executed. The ready is one LUT from
    // flops, because it feeds the FIFO's pointer enables: receiving is
    // the RECEIVE state and closing marks that the next operation word
    // ends the frame (word 9, quarter 3 and the last operation).
    logic        receiving;
    logic        closing;
    logic        word_valid;
    logic [16:0] word_data;
    logic        frame_complete;
    logic        final_operation;
    logic        execute_start;
    logic        table_frame;
    logic        table_hold;

    assign frame_complete = word_valid && !word_data[16] && closing;
    assign request_ready  = receiving && !frame_complete;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            word_valid      <= 1'b0;
            word_data       <= '0;
            final_operation <= 1'b0;
            execute_start   <= 1'b0;
        end else begin
            word_valid <= request_valid && request_ready;
            word_data  <= request_data;

            // operation moves at most every fourth word, so a compare one
            // cycle old is current where it is used
            final_operation <= operation == last_operation;
            execute_start   <= (frame_complete && !table_frame) || (table_hold && !copy_running);
        end
    end

    // A frame that writes FALLBACK lowers table_settled when it is complete
    // and waits to execute until a cycle after that in which no copy runs.
    // The sequencer starts a copy only while the flag is high, so a copy and
    // a FALLBACK write never overlap, and every copy reads the table as one
    // frame left it. The wait is at most one copy.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            table_frame   <= 1'b0;
            table_hold    <= 1'b0;
            table_settled <= 1'b1;
        end else begin
            if (word_valid && word_data[16])
                table_frame <= 1'b0;
            else if (word_valid && word == 4'd9 && quarter == 2'd1
                     && operation_flags(held[15:8], word_data[15:5])[2])
                table_frame <= 1'b1;

            if (frame_complete && table_frame) begin
                table_hold    <= 1'b1;
                table_settled <= 1'b0;
            end else if (!copy_running) begin
                table_hold <= 1'b0;
            end
            if (frame_applied)
                table_settled <= 1'b1;
        end
    end

    // Header fields are taken a cycle after their word, from a one-hot
    // field enable. Fields of a frame cut by an abort are taken too, which
    // is harmless because the next frame writes every field again before
    // its response is built.
    /* verilator lint_off UNUSEDSIGNAL */
    // word 3, the EtherType, fills no field
    logic [8:0]  field_enable;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] field_data;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            field_enable    <= '0;
            field_data      <= '0;
            source          <= '0;
            flags           <= '0;
            sequence_number <= '0;
            target          <= '0;
            carrier         <= '0;
            first_index     <= '0;
            count           <= '0;
            last_operation  <= '0;
        end else begin
            field_data      <= word_data[15:0];
            field_enable[0] <= word_valid && word_data[16];
            for (int field = 1; field < 9; field++)
                field_enable[field] <= word_valid && !word_data[16] && word == 4'(field);

            if (field_enable[0]) source[47:32] <= field_data;
            if (field_enable[1]) source[31:16] <= field_data;
            if (field_enable[2]) source[15:0]  <= field_data;
            if (field_enable[4]) flags <= field_data[7:0];
            if (field_enable[5]) sequence_number <= field_data;
            if (field_enable[6]) target <= field_data;
            if (field_enable[7]) {carrier, first_index} <= field_data;
            if (field_enable[8]) begin
                count          <= field_data[15:8];
                last_operation <= field_data[15:8] - 1'b1;
            end
        end
    end

    // Operation j reads its two words in cycles 2j and 2j + 1 of the
    // execution, and they return three cycles later, after the EBR's own
    // output register and a fabric register behind the buffer select. Its
    // write takes effect in the cycle after its data word returns
    // (execute_step), before the next operation samples the read values,
    // and its two words are written back five and six cycles later, once
    // the read value has passed the read stages and a peripheral's answer
    // has come back.
    assign last_issue   = issue_word == {last_operation, 1'b1};
    assign work_read    = issue_active;
    assign work_read_address = issue_word;

    always_ff @(posedge clk)
        work_word <= buffer_read_data[work_half];

    // The codebook staging copy is written from these, so they take no
    // reset: a reset that cleared them before the write enable would write
    // a wrong word into a codebook that a pending commit still copies.
    always_ff @(posedge clk) begin
        if (return_valid[2] && return_header[2])
            op_address <= work_word[15:0];
        if (return_valid[2] && !return_header[2])
            op_data <= work_word[31:0];
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state           <= RECEIVE;
            receiving       <= 1'b0;
            closing         <= 1'b0;
            word            <= '0;
            operation       <= '0;
            quarter         <= '0;
            held            <= '0;
            work_half       <= 1'b0;
            send_busy       <= 1'b0;
            send_half       <= 1'b0;
            send_source     <= '0;
            send_flags      <= '0;
            send_sequence   <= '0;
            send_target     <= '0;
            send_carrier    <= '0;
            send_first      <= '0;
            send_count      <= '0;
            send_own        <= '0;
            send_end        <= '0;
            response_length <= '0;
            receive_write     <= 1'b0;
            writeback_write   <= 1'b0;
            writeback_address <= '0;
            writeback_data    <= '0;
            pick_data         <= 1'b0;
            pick_peripheral   <= 1'b0;
            pick_read         <= 1'b0;
            issue_word      <= '0;
            issue_active    <= 1'b0;
            frame_applied   <= 1'b0;
            return_valid    <= '0;
            return_header   <= '0;
            for (int i = 0; i < 3; i++)
                return_index[i] <= '0;
            execute_step    <= 1'b0;
            write_back      <= '0;
            op_opcode       <= '0;
            op_write        <= 1'b0;
            op_read         <= 1'b0;
            op_peripheral   <= 1'b0;
            op_codebook     <= 1'b0;
            lookup_address  <= '0;
            op_low          <= 1'b0;
            op_table        <= 1'b0;
            op_index        <= '0;
            done_opcode     <= '0;
            done_address    <= '0;
            done_data       <= '0;
            done_index      <= '0;
            done_last       <= 1'b0;
            done_read       <= 1'b0;
            done_status     <= '0;
            done_peripheral <= 1'b0;
            result_opcode   <= '0;
            result_address  <= '0;
            result_index    <= '0;
            result_status   <= '0;
            result_data     <= '0;
            result_last     <= 1'b0;
            result_peripheral      <= 1'b0;
            result_peripheral_read <= 1'b0;
            answer_data     <= '0;
            answer_status   <= '0;
            last_opcode     <= '0;
            last_address    <= '0;
            last_index      <= '0;
            last_status     <= '0;
            seconds_sample  <= '0;
            slot_sample     <= '0;
        end else begin
            receive_write   <= 1'b0;
            writeback_write <= 1'b0;

            if (response_done)
                send_busy <= 1'b0;

            // the last operation's header word is written back next cycle
            frame_applied <= state == EXECUTE && write_back[3] && result_last;

            // execution pipeline, started a cycle after the frame is in
            if (issue_active) begin
                issue_word <= issue_word + 1'b1;
                if (last_issue)
                    issue_active <= 1'b0;
            end
            if (execute_start) begin
                issue_word     <= '0;
                issue_active   <= 1'b1;
                seconds_sample <= time_seconds;
                slot_sample    <= time_slot;
            end
            return_valid     <= {return_valid[1:0], issue_active};
            return_header    <= {return_header[1:0], !issue_word[0]};
            return_index[0]  <= issue_word[8:1];
            return_index[1]  <= return_index[0];
            return_index[2]  <= return_index[1];
            execute_step     <= return_valid[2] && !return_header[2];
            write_back       <= {write_back[3:0], execute_step};

            // The opcode and the address classes that the bus and the
            // codebook act on are decoded with the header word, so their
            // strobes are a LUT from flops.
            if (return_valid[2] && return_header[2]) begin
                op_opcode  <= work_word[31:24];
                op_write   <= work_word[31:24] == OPCODE_WRITE;
                op_read    <= work_word[31:24] == OPCODE_READ;
                op_peripheral <= work_word[15:8] == 8'h01;
                op_codebook   <= work_word[15:11] == 5'b00010;
                // The read stages take their own copy, loaded only for the
                // addresses they serve, which halves op_address's load.
                if (work_word[OP_LOW] || work_word[OP_TABLE])
                    lookup_address <= work_word[5:0];
                op_index   <= return_index[2];
                op_low     <= work_word[OP_LOW];
                op_table   <= work_word[OP_TABLE];
            end
            if (execute_step) begin
                done_opcode  <= op_opcode;
                done_address <= op_address;
                done_data    <= op_data;
                done_index   <= op_index;
                done_last    <= op_index == last_operation;
                done_read    <= op_read;
                done_peripheral <= per_valid;
                if (!op_read && !op_write)
                    done_status <= STATUS_UNKNOWN;
                else if (address_class == CLASS_UNMAPPED)
                    done_status <= STATUS_UNMAPPED;
                else if (op_write
                         && (address_class == CLASS_READ_ONLY
                             || (write_target == TARGET_CUTOFF && cutoff_zero)
                             || (codebook_write && commit_pending)))
                    done_status <= STATUS_REFUSED;
                else
                    done_status <= '0;
            end

            // The source of the data word is picked a cycle ahead, and the
            // operation then waits two cycles more in the result stage for a
            // peripheral's answer, which lands in answer_data four cycles
            // after per_valid. Every operation takes the same path, so the
            // write-backs of consecutive operations never meet.
            pick_data       <= write_back[0] && !done_read;
            pick_peripheral <= write_back[0] && done_read && done_peripheral;
            pick_read       <= write_back[0] && done_read && !done_peripheral;
            answer_data     <= per_read_data;
            answer_status   <= per_status;
            if (write_back[1]) begin
                result_data            <= (pick_data ? done_data : '0) | (pick_read ? read_value : '0);
                result_peripheral      <= done_peripheral;
                result_peripheral_read <= pick_peripheral;
                result_opcode          <= done_opcode;
                result_address         <= done_address;
                result_index           <= done_index;
                result_status          <= done_status;
                result_last            <= done_last;
            end
            if (write_back[3]) begin
                writeback_write   <= 1'b1;
                writeback_address <= {result_index, 1'b1};
                writeback_data    <= result_data | (result_peripheral_read ? answer_data : '0);
                last_opcode       <= result_opcode;
                last_address      <= result_address;
                last_index        <= result_index;
                last_status       <= result_peripheral ? 8'(answer_status) : result_status;
            end
            if (write_back[4]) begin
                writeback_write   <= 1'b1;
                writeback_address <= {last_index, 1'b0};
                writeback_data    <= {last_opcode, last_status, last_address};
            end

            // the first word of an operation pair waits here for the second
            if (word_valid)
                held <= word_data[15:0];

            case (state)
                RECEIVE: begin
                    receiving <= 1'b1;
                    if (request_abort) begin
                        word    <= '0;
                        closing <= 1'b0;
                    end else if (word_valid && word_data[16]) begin
                        word          <= 4'd1;
                        operation     <= '0;
                        quarter       <= '0;
                        closing       <= 1'b0;
                    end else if (word_valid && word != 4'd0 && word != 4'd9) begin
                        word <= word + 1'b1;
                    end else if (word_valid && word == 4'd9) begin
                        // operations, two buffer words each
                        quarter <= quarter + 1'b1;
                        closing <= quarter == 2'd2 && final_operation;
                        receive_write   <= quarter[0];
                        if (quarter == 2'd3) begin
                            operation <= operation + 1'b1;
                            if (frame_complete) begin
                                word      <= '0;
                                state     <= EXECUTE;
                                receiving <= 1'b0;
                            end
                        end
                    end
                end

                EXECUTE: begin
                    if (frame_applied)
                        state <= HANDOFF;
                end

                // the response goes out once the previous one has gone
                HANDOFF: begin
                    if (!send_busy) begin
                        send_busy     <= 1'b1;
                        send_half     <= work_half;
                        send_source   <= source;
                        send_flags    <= flags;
                        send_sequence <= sequence_number;
                        send_target   <= target;
                        send_carrier  <= carrier;
                        send_first    <= first_index;
                        send_count    <= count;
                        send_own      <= {mac_high, mac_low};
                        send_end      <= payload_end;
                        response_length <= count < 8'd5 ? 11'd60 : payload_end;
                        work_half     <= !work_half;
                        state         <= RECEIVE;
                        receiving     <= 1'b1;
                    end
                end

                default: begin
                    state     <= RECEIVE;
                    receiving <= 1'b1;
                end
            endcase
        end
    end

    // The operation word and its address are loaded in every cycle, because
    // only the cycle after an operation's second word is written, and the
    // decode of that cycle would otherwise be the enable of 44 flops.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            receive_address <= '0;
            receive_data    <= '0;
        end else begin
            receive_address <= {operation, quarter[1]};
            receive_data    <= {quarter[1] ? 3'd0 : operation_flags(held[15:8], word_data[15:5]),
                                held, word_data[15:0]};
        end
    end

    // Receive and write-back never write in the same cycle
    assign buffer_write         = receive_write || writeback_write;
    assign buffer_write_address = receive_write ? receive_address : writeback_address;
    assign buffer_write_data    = receive_write ? receive_data : {3'd0, writeback_data};

    for (genvar half = 0; half < 2; half++) begin : response_buffer
        logic       read;
        logic [8:0] read_address;

        assign read         = work_half == 1'(half) ? work_read : response_read && send_half == 1'(half);
        assign read_address = work_half == 1'(half) ? work_read_address
                                                    : 9'((response_index - 11'd24) >> 2);

        ethernet_ram #(.WIDTH(35), .DEPTH(512)) storage (
            .clk, .wr_en(buffer_write && work_half == 1'(half)), .wr_addr(buffer_write_address),
            .wr_data(buffer_write_data),
            .rd_en(read), .rd_addr(read_address), .rd_data(buffer_read_data[half])
        );
    end

    assign send_data = buffer_read_data[send_half][31:0];

    // FALLBACK copy for reads, written in the same cycle as the sequencer's
    // table below. A tx reset clears the written mask but not the RAMs, so an
    // entry reads zero, in both, until it has been written again.
    (* ram_style = "distributed" *)
    logic [31:0] fallback_copy [32];
    logic [31:0] fallback_written;
    logic        fallback_hit;
    logic        fallback_write;
    logic [4:0]  fallback_target;
    logic [3:0]  fallback_quad;
    logic [1:0]  fallback_low;
    logic        fallback_bypass;
    logic [31:0] fallback_read;
    logic        fallback_valid;

    always_ff @(posedge clk) begin
        if (fallback_write)
            fallback_copy[fallback_target] <= fallback_word;
        fallback_read  <= fallback_copy[lookup_address[4:0]];
        fallback_valid <= fallback_quad[fallback_low] || fallback_bypass;
    end

    // The written bit of a read is picked in two steps, four bits with the
    // header word and one of them a cycle later, because a 32:1 select
    // behind lookup_address does not fit one cycle. The header comes a cycle
    // before the written mask takes the write of the operation ahead, so
    // that write is matched against the header's address instead.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            fallback_hit     <= 1'b0;
            fallback_write   <= 1'b0;
            fallback_target  <= '0;
            fallback_quad    <= '0;
            fallback_low     <= '0;
            fallback_bypass  <= 1'b0;
            fallback_written <= '0;
        end else begin
            fallback_hit   <= return_valid[2] && return_header[2] && work_word[OP_FALLBACK_WRITE];
            fallback_write <= fallback_hit;
            if (return_valid[2] && return_header[2]) begin
                if (work_word[OP_FALLBACK_WRITE])
                    fallback_target <= work_word[4:0];
                fallback_quad   <= fallback_written[4 * 32'(work_word[4:2]) +: 4];
                fallback_low    <= work_word[1:0];
                fallback_bypass <= fallback_write && fallback_target == work_word[4:0];
            end
            if (fallback_write)
                fallback_written[fallback_target] <= 1'b1;
        end
    end

    // Table for the sequencer's copy, one 16-entry LUT RAM per link so that
    // both links' port q come out in the same cycle. Word q reaches
    // table_word in the (q + 2)th cycle of copy_running, a latency that the
    // sequencer's write enables assume.
    // An entry's written bit is taken with its index, a cycle before the
    // word, so the word's clear is a flop and not a 16-way mux.
    logic [3:0] table_index;
    logic [3:0] table_next;
    logic [1:0] entry_written;

    assign table_next = copy_running ? table_index + 1'b1 : 4'd0;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            table_index   <= '0;
            entry_written <= '0;
        end else begin
            table_index   <= table_next;
            entry_written <= {fallback_written[16 + 32'(table_next)], fallback_written[32'(table_next)]};
        end
    end

    for (genvar link = 0; link < 2; link++) begin : copy_table
        (* ram_style = "distributed" *)
        logic [31:0] entries [16];

        always_ff @(posedge clk) begin
            if (fallback_write && fallback_target[4] == 1'(link))
                entries[fallback_target[3:0]] <= fallback_word;
            table_word[link] <= entry_written[link] ? entries[table_index] : '0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!reset && fallback_write && copy_running)
            $error("register_bridge: FALLBACK written while the sequencer copies the table");
    end
`endif

    // Event counters. Each counter is a base value in LUT RAM and a pending
    // count of the events since the base was last brought up to date. A
    // sweep visits one counter a cycle: it takes the counter's base and
    // pending count and restarts the pending count with this cycle's
    // events, and a cycle later it writes their sum back as the new base.
    // Every counter is visited every 16 cycles, so a pending count stays
    // below 16 x 15 = 240. A read adds base, pending count and, for the
    // counter whose sum is in flight, the amount taken, which gives the
    // exact count of the cycle in which it samples. A tx reset clears the
    // pending counts and a written mask, and a base reads as zero until
    // the sweep has written it.
    localparam int COUNTERS = 14;

    (* ram_style = "distributed" *)
    logic [31:0] base_for_sweep [16];
    (* ram_style = "distributed" *)
    logic [31:0] base_for_read [16];
    logic [15:0] base_written;
    logic [7:0]  increment [COUNTERS];
    logic [7:0]  pending [COUNTERS];
    logic [3:0]  sweep;
    logic [3:0]  taken_index;
    logic [31:0] taken_base;
    logic [7:0]  taken_pending;
    logic [31:0] taken_sum;
    logic [31:0] link_status [2];
    logic [31:0] counter_base;
    logic [7:0]  counter_pending;
    logic [7:0]  counter_flight;
    logic [3:0]  counter_address;
    logic        counter_in_range;
    logic        counter_in_flight;

    // Events come from units all over the die and are registered before
    // they are counted, so a count moves a cycle after its event.
    logic        counts_seen;
    logic [31:0] counts_word;
    logic [6:0]  pulses_seen;
    logic [1:0]  lost_seen;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            counts_seen <= 1'b0;
            counts_word <= '0;
            pulses_seen <= '0;
            lost_seen   <= '0;
        end else begin
            counts_seen <= receive_counts_valid;
            counts_word <= receive_counts;
            pulses_seen <= {decision_drop, fallback_drop, recovery, pps_accepted, reference_fault,
                            slot_frame_sent, slot_computed};
            lost_seen   <= slots_lost;
        end
    end

    always_comb begin
        // receive events 1 to 7 count in 0x0010 to 0x0016, event 0 in 0x001D
        for (int i = 0; i < 7; i++)
            increment[i] = counts_seen ? 8'(counts_word[4 * i + 4 +: 4]) : 8'd0;
        increment[7]  = 8'(pulses_seen[0]);
        increment[8]  = 8'(pulses_seen[1]);
        increment[9]  = 8'(pulses_seen[2]);
        increment[10] = 8'(pulses_seen[3]);
        increment[11] = 8'(pulses_seen[4]);
        increment[12] = 8'(pulses_seen[5]);
        // slots lost to a lane reset, in the lanes and at their port
        increment[13] = 8'(pulses_seen[6]) + 8'(lost_seen)
                      + (counts_seen ? 8'(counts_word[3:0]) : 8'd0);
    end

    assign taken_sum = taken_base + 32'(taken_pending);

    always_ff @(posedge clk) begin
        if (taken_index < 4'(COUNTERS)) begin
            base_for_sweep[taken_index] <= taken_sum;
            base_for_read[taken_index]  <= taken_sum;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sweep          <= '0;
            taken_index    <= 4'hF;
            taken_base     <= '0;
            taken_pending  <= '0;
            base_written   <= '0;
            link_status[0] <= '0;
            link_status[1] <= '0;
            for (int i = 0; i < COUNTERS; i++)
                pending[i] <= '0;
        end else begin
            sweep         <= sweep + 1'b1;
            taken_index   <= sweep;
            taken_base    <= base_written[sweep] ? base_for_sweep[sweep] : '0;
            taken_pending <= sweep < 4'(COUNTERS) ? pending[sweep] : '0;
            if (taken_index < 4'(COUNTERS))
                base_written[taken_index] <= 1'b1;
            for (int i = 0; i < COUNTERS; i++)
                pending[i] <= sweep == 4'(i) ? increment[i] : pending[i] + increment[i];
            link_status[0] <= link0_status_word;
            link_status[1] <= link1_status_word;
        end
    end

    // A counter read takes base, pending count and the amount in flight in
    // the first read stage and adds them in the second.
    // The two status words, the written bit, the counter's own address and
    // its range and in-flight tests are decided with the header word, a
    // cycle ahead of the first stage, so that stage selects by local flops
    // and not by lookup_address. The written bit includes the sweep's write
    // in that cycle, so it is exact in the one cycle that the read uses, the
    // cycle after the header. The counter in flight then is the one that
    // the sweep visits in the header's cycle.
    logic lookup_link0;
    logic lookup_link1;
    logic lookup_written;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lookup_link0      <= 1'b0;
            lookup_link1      <= 1'b0;
            lookup_written    <= 1'b0;
            counter_address   <= '0;
            counter_in_range  <= 1'b0;
            counter_in_flight <= 1'b0;
        end else if (return_valid[2] && return_header[2]) begin
            lookup_link0      <= work_word[3:0] == 4'd14;
            lookup_link1      <= work_word[3:0] == 4'd15;
            lookup_written    <= base_written[work_word[3:0]]
                              || (taken_index == work_word[3:0] && taken_index < 4'(COUNTERS));
            counter_address   <= work_word[3:0];
            counter_in_range  <= work_word[3:0] < 4'(COUNTERS);
            counter_in_flight <= sweep == work_word[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_link0)
            counter_base <= link_status[0];
        else if (lookup_link1)
            counter_base <= link_status[1];
        else
            counter_base <= lookup_written ? base_for_read[counter_address] : '0;
        counter_pending <= counter_in_range ? pending[counter_address] : '0;
        counter_flight  <= counter_in_flight ? taken_pending : '0;
    end

    // Read values pass three 4:1 stages, because a wider mux in one cycle
    // does not meet 167 MHz with four-input LUTs. FALLBACK reads come from
    // a LUT RAM copy of the table and counter reads from the counters' own
    // stages, so the mux only holds the 16 words at 0x0000 and TIME.
    logic [31:0] readable [16];
    logic [31:0] time_word [4];
    logic [31:0] read_quad [4];
    logic [31:0] time_quad;
    logic [31:0] read_group [4];
    logic [1:0]  read_select;
    logic        read_none;

    always_comb begin
        for (int i = 0; i < 16; i++)
            readable[i] = '0;
        readable[0]  = ID_VALUE;
        readable[1]  = {FALLBACK_IMAGE, VERSION[30:0]};
        readable[2]  = {23'd0, force_fallback, 8'd0};
        readable[3]  = {25'd0, commit_pending, status_sync};
        readable[4]  = {16'd0, floor_value};
        readable[5]  = {28'd0, shadow_cutoff};
        readable[6]  = noise0_value;
        readable[7]  = noise1_value;
        readable[8]  = {31'd0, commit_pending};
        readable[10] = {16'd0, mac_high};
        readable[11] = mac_low;
        time_word[0] = {16'd0, seconds_sample[47:32]};
        time_word[1] = seconds_sample[31:0];
        time_word[2] = {22'd0, slot_sample};
        time_word[3] = '0;
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++)
            read_quad[q] <= readable[4 * q + 32'(lookup_address[1:0])];
        time_quad <= lookup_address[3:2] == 2'd0 ? time_word[lookup_address[1:0]] : '0;
        read_group[0] <= read_quad[lookup_address[3:2]];
        read_group[1] <= counter_base + 32'(9'(counter_pending) + 9'(counter_flight));
        read_group[2] <= time_quad;
        read_group[3] <= fallback_valid ? fallback_read : '0;

        read_none <= 1'b0;
        if (op_low && lookup_address[5:4] != 2'd3)
            read_select <= lookup_address[5:4];
        else if (op_table)
            read_select <= 2'd3;
        else
            read_none <= 1'b1;
        read_value <= read_none ? '0 : read_group[read_select];
    end

    function automatic logic [15:0] saturate_half(input logic [15:0] value);
        return value == 16'h8000 ? 16'h8001 : value;
    endfunction

    // Writes happen in the execute step and are decoded a cycle earlier. A
    // FALLBACK word is saturated from a register before both LUT RAMs take it.
    always_ff @(posedge clk) begin
        fallback_word <= {saturate_half(work_word[31:16]), saturate_half(work_word[15:0])};
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_strobe    <= 1'b0;
            codebook_strobe <= 1'b0;
            write_target    <= TARGET_NONE;
            address_class   <= CLASS_UNMAPPED;
            per_valid       <= 1'b0;
            per_write       <= 1'b0;
            per_address     <= '0;
            per_write_data  <= '0;
        end else begin
            write_strobe    <= return_valid[2] && !return_header[2] && op_write;
            // The refusal during a pending commit is folded into the
            // enable's own flop, so that a reset, which clears the enable,
            // never leaves a write open. No write op comes in the cycle
            // before, so commit_pending can only fall there.
            codebook_strobe <= return_valid[2] && !return_header[2] && op_write && op_codebook
                               && !(commit_pending && !codebook_copy_done);

            // Peripheral window. The bus leaves from registers of its own,
            // loaded only for the window, so they are not merged with
            // op_address and op_data and carry no other load.
            per_valid <= return_valid[2] && !return_header[2] && op_peripheral && (op_read || op_write);
            per_write <= op_write;
            if (return_valid[2] && !return_header[2] && op_peripheral) begin
                per_address    <= op_address[7:0];
                per_write_data <= work_word[31:0];
            end

            write_target <= TARGET_NONE;
            if (op_address[15:11] == 5'b00010)
                write_target <= TARGET_CODEBOOK;
            else
                case (op_address)
                    16'h0002: write_target <= TARGET_CONTROL;
                    16'h0004: write_target <= TARGET_FLOOR;
                    16'h0005: write_target <= TARGET_CUTOFF;
                    16'h0006: write_target <= TARGET_NOISE0;
                    16'h0007: write_target <= TARGET_NOISE1;
                    16'h0008: write_target <= TARGET_COMMIT;
                    16'h000A: write_target <= TARGET_MAC_HIGH;
                    16'h000B: write_target <= TARGET_MAC_LOW;
                    default: ;
                endcase

            if (op_address[15:11] == 5'b00010 || op_address[15:5] == 11'h002)
                address_class <= CLASS_WRITABLE;
            else if (op_address[15:4] == 12'h001
                     || (op_address[15:2] == 14'h0008 && op_address[1:0] != 2'd3))
                address_class <= CLASS_READ_ONLY;
            else if (op_address[15:4] == 12'h000)
                case (op_address[3:0])
                    4'h0, 4'h1, 4'h3: address_class <= CLASS_READ_ONLY;
                    4'h2, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'hA, 4'hB:
                        address_class <= CLASS_WRITABLE;
                    default: address_class <= CLASS_UNMAPPED;
                endcase
            else
                address_class <= CLASS_UNMAPPED;
        end
    end

    assign cutoff_zero    = op_data[3:0] == 4'd0;
    assign write_op       = write_strobe;
    assign codebook_write = write_target == TARGET_CODEBOOK;

    // Registers change at their operation and are read back at once. The
    // lanes see the settings and the commit only as they stand after the
    // last operation of a frame.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            mac_high       <= 16'h0200;
            mac_low        <= 32'h0000_0001;
            floor_value    <= 16'h0400;
            shadow_cutoff  <= 4'd2;
            noise0_value   <= '0;
            noise1_value   <= '0;
            commit_pending <= 1'b0;
            control_reset  <= '0;
            flash_reset_pulse <= 1'b0;
            force_fallback <= 1'b0;
        end else begin
            control_reset     <= '0;
            flash_reset_pulse <= 1'b0;
            if (codebook_copy_done)
                commit_pending <= 1'b0;
            if (write_op) begin
                case (write_target)
                    TARGET_CONTROL: begin
                        control_reset     <= op_data[3:0];
                        flash_reset_pulse <= op_data[4];
                        force_fallback    <= op_data[8];
                    end
                    TARGET_FLOOR:    floor_value   <= op_data[15:0];
                    TARGET_CUTOFF:   if (!cutoff_zero) shadow_cutoff <= op_data[3:0];
                    TARGET_NOISE0:   noise0_value  <= op_data;
                    TARGET_NOISE1:   noise1_value  <= op_data;
                    TARGET_COMMIT:   if (op_data[0]) commit_pending <= 1'b1;
                    TARGET_MAC_HIGH: mac_high <= op_data[15:0];
                    TARGET_MAC_LOW:  mac_low  <= op_data;
                    default: ;
                endcase
            end
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            shadow_floor    <= 16'h0400;
            shadow_noise0   <= '0;
            shadow_noise1   <= '0;
            codebook_commit <= 1'b0;
        end else begin
            if (codebook_copy_done)
                codebook_commit <= 1'b0;
            if (frame_applied) begin
                shadow_floor  <= floor_value;
                shadow_noise0 <= noise0_value;
                shadow_noise1 <= noise1_value;
                if (commit_pending && !codebook_copy_done)
                    codebook_commit <= 1'b1;
            end
        end
    end

    // codebook staging copy
    ram_sdp #(.WIDTH(32), .DEPTH(2048)) codebook (
        .wr_clk(clk), .wr_en(codebook_strobe),
        .wr_addr(op_address[10:0]), .wr_data(op_data),
        .rd_clk(dp_clk), .rd_en(codebook_rd_en), .rd_addr(codebook_rd_addr),
        .rd_data(codebook_rd_data)
    );

    // response frame, bytes three cycles after their index
    logic [1:0]  byte_read;
    logic [10:0] byte_index [2];
    logic        byte_header;
    typedef enum logic [1:0] {
        PART_HEADER,
        PART_PAYLOAD,
        PART_PAD
    } byte_part_t;

    byte_part_t  byte_part;

    assign response_valid = send_busy;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            payload_end <= '0;
        else
            payload_end <= 11'(24 + 8 * 32'(count));
    end

    // header bytes
    logic [7:0] header_field [24];
    logic [7:0] header_byte;

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            header_field[b]     = send_source[8 * (5 - b) +: 8];
            header_field[6 + b] = send_own[8 * (5 - b) +: 8];
        end
        header_field[12] = ETHERTYPE[15:8];
        header_field[13] = ETHERTYPE[7:0];
        header_field[14] = MSG_REGISTER_RESPONSE;
        header_field[15] = send_flags;
        header_field[16] = send_sequence[15:8];
        header_field[17] = send_sequence[7:0];
        header_field[18] = send_target[15:8];
        header_field[19] = send_target[7:0];
        header_field[20] = send_carrier;
        header_field[21] = send_first;
        header_field[22] = send_count;
        header_field[23] = 8'h00;
    end

    header_select header (
        .clk, .field(header_field), .index_low(response_index[1:0]), .index_held(byte_index[0][4:2]),
        .header_byte
    );

    always_ff @(posedge clk) begin
        if (byte_header)
            byte_part <= PART_HEADER;
        else if (byte_index[0] < send_end)
            byte_part <= PART_PAYLOAD;
        else
            byte_part <= PART_PAD;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            byte_read     <= '0;
            byte_index[0] <= '0;
            byte_index[1] <= '0;
            byte_header   <= 1'b0;
            response_byte <= '0;
        end else begin
            byte_read     <= {byte_read[0], response_read};
            byte_index[0] <= response_index;
            byte_index[1] <= byte_index[0];
            byte_header   <= response_header;
            if (byte_read[1]) begin
                case (byte_part)
                    PART_HEADER:  response_byte <= header_byte;
                    PART_PAYLOAD: response_byte <= send_data[8 * (3 - 32'(byte_index[1][1:0])) +: 8];
                    default:      response_byte <= '0;
                endcase
            end
        end
    end
endmodule
