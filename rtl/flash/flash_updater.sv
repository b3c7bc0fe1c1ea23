// Boot flash updater behind the register window at 0x0100. It erases,
// programs and reads the SPI NOR flash in mode 0 at tx_clk / 4, one SPI
// command at a time, and reads the operational region back through a CRC-32
// before it will pull reconfig_n. Commands run in the background while the
// register port keeps answering, and the decode refuses anything that could
// write the fallback region or reload an image that has not been checked.
// Built into the fallback image, it also checks the operational image
// against its start record after a reset and reloads it if it matches.
// Each byte on the line takes 32 cycles, so the next byte to send and the
// tests of the byte just received are prepared in registered stages, and the
// page buffer is read through the EBR's output register.
module flash_updater
    import crc32_pkg::*;
#(
    parameter int GAP_CYCLES             = 16,
    // the part's longest page program (5 ms) and sector erase (3 s)
    parameter int PROGRAM_TIMEOUT_CYCLES = 625_000,
    parameter int ERASE_TIMEOUT_CYCLES   = 375_000_000,
    parameter bit START_CHECK            = 1'b0,
    parameter int START_HOLD_CYCLES      = 625_000_000
) (
    input  logic        tx_clk,
    input  logic        tx_reset,
    input  logic        flash_reset,
    input  logic        fallback_active,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [3:0]  reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic [1:0]  reg_status,

    output logic        flash_clock,
    output logic        flash_clock_tristate,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_wp_n,
    output logic        flash_hold_n,
    output logic        reload_request
);
    localparam logic [3:0] REG_ADDRESS  = 4'h0;
    localparam logic [3:0] REG_DATA     = 4'h1;
    localparam logic [3:0] REG_COMMAND  = 4'h2;
    localparam logic [3:0] REG_STATUS   = 4'h3;
    localparam logic [3:0] REG_LENGTH   = 4'h4;
    localparam logic [3:0] REG_CRC      = 4'h5;
    localparam logic [3:0] REG_RESULT   = 4'h6;
    localparam logic [3:0] REG_TIMEOUTS = 4'h7;

    localparam logic [3:0] COMMAND_RECOVER = 4'd0;
    localparam logic [3:0] COMMAND_ERASE   = 4'd1;
    localparam logic [3:0] COMMAND_PROGRAM = 4'd2;
    localparam logic [3:0] COMMAND_READ    = 4'd3;
    localparam logic [3:0] COMMAND_CHECK   = 4'd4;
    localparam logic [3:0] COMMAND_RELOAD  = 4'd5;
    localparam logic [3:0] COMMAND_RECORD  = 4'd6;

    localparam logic [1:0] STATUS_DONE     = 2'd0;
    localparam logic [1:0] STATUS_REFUSED  = 2'd1;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

    localparam logic [7:0] SPI_WRITE_ENABLE = 8'h06;
    localparam logic [7:0] SPI_READ_STATUS  = 8'h05;
    localparam logic [7:0] SPI_READ         = 8'h03;
    localparam logic [7:0] SPI_PAGE_PROGRAM = 8'h02;
    localparam logic [7:0] SPI_SECTOR_ERASE = 8'hD8;

    localparam logic [23:0] REGION_BASE  = 24'h40_0000;
    localparam logic [23:0] REGION_BYTES = 24'h40_0000;
    localparam logic [23:0] RECORD_BASE  = 24'h7F_FF00;
    localparam logic [31:0] RECORD_MAGIC = 32'h424F_4F54;
    localparam logic [23:0] IMAGE_LIMIT  = RECORD_BASE - REGION_BASE;
    localparam int          PAGE_WORDS   = 64;
    localparam int          GAP_BITS     = $clog2(GAP_CYCLES + 1);
    localparam int          POLL_BITS    = $clog2(ERASE_TIMEOUT_CYCLES + 1);
    localparam int          HOLD_BITS    = $clog2(START_HOLD_CYCLES + 1);

    // The poll and hold counters start at 2^N minus their bound and count
    // up, so their top bit is the expiry flag, exact in every cycle.
    localparam logic [POLL_BITS:0] POLL_START_PROGRAM = (POLL_BITS + 1)'(2 ** POLL_BITS - PROGRAM_TIMEOUT_CYCLES);
    localparam logic [POLL_BITS:0] POLL_START_ERASE   = (POLL_BITS + 1)'(2 ** POLL_BITS - ERASE_TIMEOUT_CYCLES);
    localparam logic [HOLD_BITS:0] HOLD_START         = (HOLD_BITS + 1)'(2 ** HOLD_BITS - START_HOLD_CYCLES);

    typedef enum logic [2:0] {IDLE, TRANSFER, GAP, HOLDING, RELOADING} state_t;
    typedef enum logic [1:0] {STEP_ENABLE, STEP_MAIN, STEP_POLL} step_t;

    logic reset;
    assign reset = tx_reset || flash_reset;

    // registers
    logic [23:0] flash_address;
    logic [31:0] flash_data;
    logic [23:0] check_length;
    logic [31:0] expected_crc;
    logic [31:0] check_result;
    logic        check_match, check_done;
    logic [6:0]  page_count;
    logic [15:0] refused_commands;
    logic        timed_out;
    logic [15:0] timeouts;

    // sequencer and SPI shifter
    state_t        state;
    step_t         step;
    logic [3:0]    operation;
    logic [6:0]    program_words;
    logic [23:0]   byte_index;
    logic [1:0]    phase;
    logic [2:0]    bit_index;
    logic [7:0]    shift_out;
    logic [7:0]    shift_in;
    logic          step_pending;
    logic [31:0]   read_word;
    logic [31:0]   crc;
    logic          flash_busy;
    logic [POLL_BITS:0] poll_count;
    logic [GAP_BITS-1:0] gap_count;
    logic          gap_end;
    logic          cs_n, clock_out, clock_enabled, reload;

    // start record check
    logic                 starting, record_valid, hold_done;
    logic [HOLD_BITS:0]   start_count;

    assign hold_done = start_count[HOLD_BITS];

    // busy is state != IDLE, kept as a flop of its own because every
    // register write and command test reads it
    logic busy;

    // Command tests, registered a cycle after the registers they read,
    // which is in time because the bus strobes at most every second cycle.
    // length_allowed is written with check_length instead, because the end
    // of a start record check clears that in a cycle of its own.
    logic in_region, erase_allowed, program_allowed, page_full, length_allowed;
    logic fallback_seen;

    assign in_region    = flash_address[23:22] == REGION_BASE[23:22];

    always_ff @(posedge tx_clk) begin
        erase_allowed   <= in_region && flash_address[15:0] == '0;
        program_allowed <= in_region && flash_address[7:0] == '0 && page_count != '0;
        page_full       <= page_count == 7'(PAGE_WORDS);
    end

    // fallback state from the link sequencer, landed here
    always_ff @(posedge tx_clk)
        fallback_seen <= fallback_active;

    function automatic logic length_fits(input logic [23:0] length);
        return length != '0 && length <= REGION_BYTES;
    endfunction

    // register decode
    logic        command_allowed, refuse, unmapped;
    logic [31:0] read_value;
    logic [3:0]  command_code;

    assign command_code = reg_write_data[3:0];

    always_comb begin
        case (command_code)
            COMMAND_ERASE:   command_allowed = erase_allowed;
            COMMAND_PROGRAM: command_allowed = program_allowed;
            COMMAND_READ:    command_allowed = 1'b1;
            COMMAND_CHECK:   command_allowed = length_allowed;
            COMMAND_RELOAD:  command_allowed = check_match && fallback_seen;
            default:         command_allowed = 1'b0;
        endcase
    end

    always_comb begin
        refuse   = 1'b0;
        unmapped = 1'b0;
        case (reg_address)
            REG_ADDRESS, REG_LENGTH, REG_CRC:     refuse = reg_write && busy;
            REG_DATA:                             refuse = reg_write && (busy || page_full);
            REG_COMMAND:                          refuse = reg_write && (busy || !command_allowed);
            REG_STATUS, REG_RESULT, REG_TIMEOUTS: refuse = reg_write;
            default:                              unmapped = 1'b1;
        endcase
    end

    always_comb begin
        case (reg_address)
            REG_ADDRESS:  read_value = {8'd0, flash_address};
            REG_DATA:     read_value = flash_data;
            REG_STATUS:   read_value = {refused_commands, 1'b0, page_count, 2'd0, starting, timed_out,
                                        page_count == 7'(PAGE_WORDS), check_done, check_match, busy};
            REG_LENGTH:   read_value = {8'd0, check_length};
            REG_CRC:      read_value = expected_crc;
            REG_RESULT:   read_value = check_result;
            REG_TIMEOUTS: read_value = {16'd0, timeouts};
            default:      read_value = '0;
        endcase
    end

    // Writes are decoded from the strobe directly rather than through the
    // answer's case, which keeps them at the same depth as the answer.
    logic write_strobe, address_write, length_write, crc_write, command_start, data_append;

    assign write_strobe  = reg_valid && reg_write;
    assign address_write = write_strobe && reg_address == REG_ADDRESS && !busy;
    assign length_write  = write_strobe && reg_address == REG_LENGTH && !busy;
    assign crc_write     = write_strobe && reg_address == REG_CRC && !busy;
    assign command_start = write_strobe && reg_address == REG_COMMAND && !busy && command_allowed;
    assign data_append   = write_strobe && reg_address == REG_DATA && !busy && !page_full;

    // page buffer, written a cycle after the strobe and read through the
    // EBR's output register, two cycles after its address
    logic        page_write;
    logic [5:0]  page_write_address;
    logic [31:0] page_write_word;
    logic [5:0]  page_read_address;
    logic [31:0] page_word;

    ebr_sdp #(.WIDTH(32), .DEPTH(PAGE_WORDS)) page (
        .wr_clk(tx_clk), .wr_en(page_write), .wr_addr(page_write_address), .wr_data(page_write_word),
        .rd_clk(tx_clk), .rd_en(1'b1), .rd_addr(page_read_address), .rd_data(page_word)
    );

    // transfer contents
    logic [7:0]  opcode;
    logic [23:0] command_address;
    logic [23:0] last_byte, program_last, check_last;

    always_ff @(posedge tx_clk) begin
        program_last <= 24'd3 + {15'd0, program_words, 2'b00};
        check_last   <= 24'd3 + check_length;
    end

    always_comb begin
        case (step)
            STEP_ENABLE: opcode = SPI_WRITE_ENABLE;
            STEP_POLL:   opcode = SPI_READ_STATUS;
            default:
                case (operation)
                    COMMAND_ERASE:   opcode = SPI_SECTOR_ERASE;
                    COMMAND_PROGRAM: opcode = SPI_PAGE_PROGRAM;
                    default:         opcode = SPI_READ;
                endcase
        endcase

        case (operation)
            COMMAND_CHECK:  command_address = REGION_BASE;
            COMMAND_RECORD: command_address = RECORD_BASE;
            default:        command_address = flash_address;
        endcase

        case (step)
            STEP_ENABLE: last_byte = 24'd0;
            STEP_POLL:   last_byte = 24'd1;
            default:
                case (operation)
                    COMMAND_ERASE:   last_byte = 24'd3;
                    COMMAND_PROGRAM: last_byte = program_last;
                    COMMAND_READ:    last_byte = 24'd7;
                    COMMAND_RECORD:  last_byte = 24'd15;
                    default:         last_byte = check_last;
                endcase
        endcase
    end

    // Byte stages. Everything below and the last byte above follow
    // byte_index, step, operation and the lengths, which hold for the 32
    // cycles of a byte, so each stage may lag them by a few cycles: the next
    // byte is ready five cycles after byte_index moves, and the tests of a
    // received byte settle long before its gap ends.
    logic [23:0] last_index;
    logic        final_byte;
    logic [23:0] transfer_address;
    logic        address_next;
    logic [1:0]  address_select;
    logic [1:0]  page_lane;
    logic [7:0]  page_byte;
    logic [7:0]  next_byte;
    logic        main_step, main_program, main_word, main_check, main_record, poll_step;
    logic        index_payload, index_status, index_magic, index_length, index_crc;

    always_ff @(posedge tx_clk) begin
        last_index       <= last_byte;
        final_byte       <= byte_index == last_index;
        transfer_address <= command_address;

        main_step    <= step == STEP_MAIN;
        main_program <= step == STEP_MAIN && operation == COMMAND_PROGRAM;
        main_word    <= step == STEP_MAIN && (operation == COMMAND_READ || operation == COMMAND_RECORD);
        main_check   <= step == STEP_MAIN && operation == COMMAND_CHECK;
        main_record  <= step == STEP_MAIN && operation == COMMAND_RECORD;
        poll_step    <= step == STEP_POLL;

        // bytes 1 to 3 are the address, then the page from bits 31:24 down
        address_next      <= byte_index < 24'd3;
        address_select    <= byte_index[1:0];
        page_lane         <= ~(byte_index[1:0] + 2'd1);
        page_read_address <= 6'((byte_index[7:0] - 8'd3) >> 2);
        page_byte         <= page_word[{page_lane, 3'b000} +: 8];

        if (!main_step)
            next_byte <= 8'h00;
        else if (address_next)
            case (address_select)
                2'd0:    next_byte <= transfer_address[23:16];
                2'd1:    next_byte <= transfer_address[15:8];
                default: next_byte <= transfer_address[7:0];
            endcase
        else if (main_program)
            next_byte <= page_byte;
        else
            next_byte <= 8'h00;

        index_payload <= byte_index >= 24'd4;
        index_status  <= byte_index == 24'd1;
        index_magic   <= byte_index == 24'd7;
        index_length  <= byte_index == 24'd11;
        index_crc     <= byte_index == 24'd15;
    end

    // received byte and record field tests, a cycle after the byte
    logic        bit_end, byte_end;
    logic        take_word, take_crc, take_status;
    logic [2:0]  record_field, record_apply;
    logic        magic_match, length_good, crc_match;
    logic [31:0] record_word;

    assign record_word = {read_word[23:0], shift_in};

    always_ff @(posedge tx_clk) begin
        magic_match <= record_word == RECORD_MAGIC;
        length_good <= record_word[31:24] == '0 && record_word[23:0] != '0 && record_word[23:0] <= IMAGE_LIMIT;
        crc_match   <= ~crc == expected_crc;
    end

    // What the end of the gap will do when no SPI command is pending, from
    // values that settle in the first cycles of the gap and then hold. Only
    // the poll bound is taken at the gap end itself.
    logic act_enable, act_poll_start, act_read, act_check, act_record_good, act_record_bad;
    logic act_hold, act_start_fail, act_poll, act_recover, act_main_end, act_main_finish;
    logic poll_expired, poll_again, poll_finish, finish;

    always_ff @(posedge tx_clk) begin
        act_enable      <= step == STEP_ENABLE;
        act_poll_start  <= step == STEP_MAIN && (operation == COMMAND_ERASE || operation == COMMAND_PROGRAM);
        act_read        <= step == STEP_MAIN && operation == COMMAND_READ;
        act_check       <= step == STEP_MAIN && operation == COMMAND_CHECK;
        act_record_good <= step == STEP_MAIN && operation == COMMAND_RECORD && record_valid;
        act_record_bad  <= step == STEP_MAIN && operation == COMMAND_RECORD && !record_valid;
        act_hold        <= step == STEP_MAIN && operation == COMMAND_CHECK && starting && crc_match;
        act_start_fail  <= step == STEP_MAIN && operation == COMMAND_CHECK && starting && !crc_match;
        act_main_end    <= step == STEP_MAIN && operation != COMMAND_ERASE && operation != COMMAND_PROGRAM;
        act_main_finish <= step == STEP_MAIN && operation != COMMAND_ERASE && operation != COMMAND_PROGRAM
                           && !(operation == COMMAND_RECORD && record_valid)
                           && !(operation == COMMAND_CHECK && starting && crc_match);
        act_poll        <= step == STEP_POLL;
        act_recover     <= starting && operation == COMMAND_RECOVER;
    end

    assign poll_expired = poll_count[POLL_BITS];
    assign poll_again   = flash_busy && !poll_expired;
    assign poll_finish  = act_poll && !poll_again && !act_recover;
    assign finish       = act_main_finish || poll_finish;

    logic       command_taken;
    logic [3:0] taken_code;
    logic       taken_reload, taken_erase, taken_program, taken_check, crc_restart;

    assign crc_restart = command_taken && taken_check || gap_end && !step_pending && act_record_good;

    always_ff @(posedge tx_clk) begin
        if (reset || crc_restart)
            crc <= CRC32_INIT;
        else if (take_crc)
            crc <= crc32_byte(crc, shift_in);
    end

    // register port and sequencer
    always_ff @(posedge tx_clk) begin
        if (reset) begin
            reg_read_data    <= '0;
            reg_status       <= reg_valid ? STATUS_REFUSED : STATUS_DONE;
            flash_address    <= '0;
            flash_data       <= '0;
            check_length     <= '0;
            length_allowed   <= 1'b0;
            expected_crc     <= '0;
            check_result     <= '0;
            check_match      <= 1'b0;
            check_done       <= 1'b0;
            page_count       <= '0;
            page_write       <= 1'b0;
            page_write_address <= '0;
            page_write_word  <= '0;
            refused_commands <= '0;
            timed_out        <= 1'b0;
            timeouts         <= '0;
            command_taken    <= 1'b0;
            taken_code       <= '0;
            taken_reload     <= 1'b0;
            taken_erase      <= 1'b0;
            taken_program    <= 1'b0;
            taken_check      <= 1'b0;
            // A reset starts with status reads until the part is idle, as an
            // erase or program that the reset cut goes on inside the part.
            state            <= GAP;
            busy             <= 1'b1;
            step             <= STEP_POLL;
            step_pending     <= 1'b1;
            operation        <= COMMAND_RECOVER;
            program_words    <= '0;
            byte_index       <= '0;
            phase            <= '0;
            bit_index        <= '0;
            bit_end          <= 1'b0;
            byte_end         <= 1'b0;
            shift_out        <= '0;
            shift_in         <= '0;
            take_word        <= 1'b0;
            take_crc         <= 1'b0;
            take_status      <= 1'b0;
            record_field     <= '0;
            record_apply     <= '0;
            read_word        <= '0;
            flash_busy       <= 1'b0;
            poll_count       <= POLL_START_ERASE;
            gap_count        <= '0;
            gap_end          <= 1'b0;
            cs_n             <= 1'b1;
            clock_out        <= 1'b0;
            clock_enabled    <= 1'b0;
            reload           <= 1'b0;
            // only a tx_clk reset starts the record check, a flash reset ends it
            starting         <= START_CHECK && !flash_reset;
            record_valid     <= 1'b0;
            start_count      <= HOLD_START;
        end else begin
            // register operations
            reg_read_data <= reg_valid && !reg_write ? read_value : '0;
            if (!reg_valid)
                reg_status <= STATUS_DONE;
            else if (unmapped)
                reg_status <= STATUS_UNMAPPED;
            else if (refuse)
                reg_status <= STATUS_REFUSED;
            else
                reg_status <= STATUS_DONE;
            if (write_strobe && reg_address == REG_COMMAND && (busy || !command_allowed))
                refused_commands <= refused_commands + 1'b1;

            if (address_write)
                flash_address <= reg_write_data[23:0];
            if (length_write) begin
                check_length   <= reg_write_data[23:0];
                length_allowed <= length_fits(reg_write_data[23:0]);
            end
            if (crc_write)
                expected_crc <= reg_write_data;

            page_write         <= data_append;
            page_write_address <= page_count[5:0];
            page_write_word    <= reg_write_data;
            if (data_append)
                page_count <= page_count + 1'b1;

            // An accepted command starts in the next cycle, with its gap one
            // cycle shorter, so chip select falls in the same cycle as if it
            // had started at the strobe.
            command_taken <= command_start;
            taken_code    <= command_code;
            taken_reload  <= command_code == COMMAND_RELOAD;
            taken_erase   <= command_code == COMMAND_ERASE;
            taken_program <= command_code == COMMAND_PROGRAM;
            taken_check   <= command_code == COMMAND_CHECK;
            if (command_taken) begin
                operation <= taken_code;
                timed_out <= 1'b0;
                busy      <= 1'b1;
                if (taken_reload) begin
                    state  <= RELOADING;
                    reload <= 1'b1;
                end else begin
                    state         <= GAP;
                    gap_count     <= GAP_BITS'(1);
                    step_pending  <= 1'b1;
                    clock_enabled <= 1'b1;
                    step          <= taken_erase || taken_program ? STEP_ENABLE : STEP_MAIN;
                end
                if (taken_erase || taken_program)
                    check_match <= 1'b0;
                if (taken_program) begin
                    program_words <= page_count;
                    page_count    <= '0;
                end
                if (taken_check) begin
                    check_match <= 1'b0;
                    check_done  <= 1'b0;
                end
            end

            // SPI bits, four tx_clk cycles each, clock high in the last two.
            // MISO is taken in the middle of the high phase, 24 ns after the
            // falling edge that launched the bit, and not on the edge that
            // drops the clock, where the part's next bit would race it.
            bit_end  <= state == TRANSFER && phase == 2'd2;
            byte_end <= state == TRANSFER && phase == 2'd2 && bit_index == 3'd7;
            if (state == TRANSFER) begin
                phase     <= phase + 1'b1;
                clock_out <= phase == 2'd1 || phase == 2'd2;
                if (phase == 2'd2)
                    shift_in <= {shift_in[6:0], flash_miso};
            end
            if (bit_end) begin
                bit_index <= bit_index + 1'b1;
                if (!byte_end) begin
                    shift_out <= {shift_out[6:0], 1'b0};
                end else if (final_byte) begin
                    state     <= GAP;
                    gap_count <= '0;
                end else begin
                    byte_index <= byte_index + 1'b1;
                    shift_out  <= next_byte;
                end
            end

            // received bytes
            take_word    <= byte_end && main_word && index_payload;
            take_crc     <= byte_end && main_check && index_payload;
            take_status  <= byte_end && poll_step && index_status;
            record_field <= byte_end && main_record ? {index_magic, index_length, index_crc} : 3'b000;
            record_apply <= record_field;

            if (take_word)
                read_word <= {read_word[23:0], shift_in};
            if (take_status)
                flash_busy <= shift_in[0];

            // start record: magic, length and CRC, a word every four bytes
            if (record_apply[2])
                record_valid <= magic_match;
            if (record_apply[1]) begin
                record_valid   <= record_valid && length_good;
                check_length   <= read_word[23:0];
                length_allowed <= length_fits(read_word[23:0]);
            end
            if (record_apply[0])
                expected_crc <= read_word;

            if (START_CHECK && !hold_done)
                start_count <= start_count + 1'b1;

            // A busy part is polled for at most its longest erase or program.
            if (step == STEP_POLL && state != IDLE && !poll_expired)
                poll_count <= poll_count + 1'b1;

            // Chip select is high between SPI commands. The gap ends in the
            // cycle after the count reaches its end, and again in the next
            // cycle when the end only moved on to the next step.
            gap_end <= state == GAP && gap_count == GAP_BITS'(GAP_CYCLES - 1)
                       || gap_end && !step_pending && !finish && !act_hold;
            if (state == GAP) begin
                cs_n      <= 1'b1;
                shift_out <= '0;
                clock_out <= 1'b0;
                if (gap_count != GAP_BITS'(GAP_CYCLES))
                    gap_count <= gap_count + 1'b1;
            end

            // next SPI command
            if (gap_end && step_pending) begin
                state         <= TRANSFER;
                step_pending  <= 1'b0;
                clock_enabled <= 1'b1;
                cs_n          <= 1'b0;
                byte_index    <= '0;
                bit_index     <= '0;
                phase         <= '0;
                shift_out     <= opcode;
            end

            // or the end of this one
            if (gap_end && !step_pending) begin
                if (act_enable) begin
                    step         <= STEP_MAIN;
                    step_pending <= 1'b1;
                end
                if (act_poll_start) begin
                    step         <= STEP_POLL;
                    step_pending <= 1'b1;
                    poll_count   <= operation == COMMAND_PROGRAM ? POLL_START_PROGRAM : POLL_START_ERASE;
                end
                if (act_read)
                    flash_data <= read_word;
                if (act_check) begin
                    check_result <= ~crc;
                    check_match  <= crc_match;
                    check_done   <= 1'b1;
                end

                // start record read, then its CHECK and the wait to reload
                if (act_record_good) begin
                    operation    <= COMMAND_CHECK;
                    step_pending <= 1'b1;
                end
                if (act_record_bad) begin
                    starting       <= 1'b0;
                    check_length   <= '0;
                    length_allowed <= 1'b0;
                    expected_crc   <= '0;
                end
                if (act_hold)
                    state <= HOLDING;
                if (act_start_fail)
                    starting <= 1'b0;

                // status reads until the part is idle
                if (act_poll) begin
                    if (poll_again) begin
                        step_pending <= 1'b1;
                    end else if (act_recover) begin
                        step         <= STEP_MAIN;
                        operation    <= COMMAND_RECORD;
                        step_pending <= 1'b1;
                    end
                    if (flash_busy && poll_expired) begin
                        timed_out   <= 1'b1;
                        timeouts    <= timeouts + 1'b1;
                        check_match <= 1'b0;
                    end
                end

                // the clock is released for a cycle before the CHECK that
                // follows a start record, too
                if (finish) begin
                    state <= IDLE;
                    busy  <= 1'b0;
                end
                if (act_main_end || poll_finish)
                    clock_enabled <= 1'b0;
            end

            // The reload after a matching start record waits for the hold,
            // which gives the DU time to reach the image and keep it.
            if (state == HOLDING && hold_done && fallback_seen) begin
                state    <= RELOADING;
                reload   <= 1'b1;
                starting <= 1'b0;
            end
        end
    end

    // A domain reset releases the pins at once, even with tx_clk stopped.
    assign flash_cs_n           = cs_n || tx_reset;
    assign flash_clock          = clock_out && !tx_reset;
    assign flash_clock_tristate = !clock_enabled || tx_reset;
    assign flash_mosi           = shift_out[7] && !tx_reset;
    assign flash_wp_n           = 1'b1;
    assign flash_hold_n         = 1'b1;
    assign reload_request       = reload && !tx_reset;
endmodule
