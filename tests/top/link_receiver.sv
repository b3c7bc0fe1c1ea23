// Beamforming device's side of one weight link: deserializer, word
// alignment by sync hunt, frame parser with CRC and abort handling. Each data
// pair is sampled half a bit after every edge of the forwarded clock, and a
// word is four samples of each pair starting on a rising edge. Frames are
// handed to the bench through tb_pkg::link_frames.
`timescale 1ps/1fs
module link_receiver
    import tb_pkg::*;
#(
    parameter int LINK = 0
) (
    input logic       link_clk,
    input logic [3:0] link_data
);
    localparam logic [15:0] SYNC0 = 16'h1ACF;
    localparam logic [15:0] SYNC1 = 16'hFC1D;
    localparam logic [15:0] IDLE  = 16'h0000;
    localparam logic [15:0] ABORT = 16'h8000;
    localparam int MAX_LENGTH = 8192;

    typedef enum int {HUNT, HEADER, PAYLOAD, CRC_HIGH, CRC_LOW, BETWEEN, SYNC_SECOND} state_t;

    // clock measurement and loss
    realtime last_rise = 0;
    real     period = 4000.0;
    int      clock_stops = 0;
    bit      clock_running = 1'b0;

    // statistics for the bench
    int unsigned frames_good = 0;
    int unsigned frames_bad_crc = 0;
    int unsigned frames_aborted = 0;
    int unsigned unexpected_words = 0;
    int unsigned abort_words_between = 0;
    int unsigned idle_words = 0;
    int unsigned single_aborts = 0;

    // samples in time order, a rising sample first in each pair of entries
    logic [3:0] samples[4];
    int         sample_count = 0;
    logic [15:0] phase_word[2];
    logic [15:0] phase_previous[2];
    int          word_phase = 0;

    state_t      state = HUNT;
    bit          in_payload;
    logic [15:0] current_target;
    int          locked_phase = 0;
    int          header_index;
    int          payload_left;
    LinkFrame    frame;
    logic [31:0] crc_state;
    bit          abort_pending = 1'b0;

    function automatic void crc_word(input logic [15:0] word);
        crc_state = crc32_byte(crc_state, word[15:8]);
        crc_state = crc32_byte(crc_state, word[7:0]);
    endfunction

    task automatic start_frame();
        frame = new;
        frame.link = LINK;
        frame.sync_time = $realtime;
        frame.aborted = 1'b0;
        header_index = 0;
        crc_state = 32'hFFFFFFFF;
        state = HEADER;
    endtask

    task automatic deliver();
        link_frames[LINK].push_back(frame);
        ->link_frame_seen[LINK];
    endtask

    // what the bench may watch while a frame is coming in
    always @(state) in_payload = (state == PAYLOAD);

    task automatic take_word(input logic [15:0] word);
        case (state)
            HEADER: begin
                crc_word(word);
                case (header_index)
                    0: begin
                        frame.target = word;
                        current_target = word;
                    end
                    1: frame.sequence_number = word;
                    2: frame.flags = word;
                    default: frame.length = word;
                endcase
                header_index++;
                if (header_index == 4) begin
                    frame.header_time = $realtime;
                    payload_left = (frame.length > MAX_LENGTH) ? MAX_LENGTH : int'(frame.length);
                    state = (payload_left == 0) ? CRC_HIGH : PAYLOAD;
                end
            end
            PAYLOAD: begin
                if (word == ABORT) begin
                    frame.aborted = 1'b1;
                    frame.end_time = $realtime;
                    frames_aborted++;
                    abort_pending = 1'b1;
                    deliver();
                    state = BETWEEN;
                end else begin
                    crc_word(word);
                    frame.payload.push_back(word);
                    payload_left--;
                    if (payload_left == 0) begin
                        frame.last_payload_time = $realtime;
                        state = CRC_HIGH;
                    end
                end
            end
            CRC_HIGH: begin
                frame.crc_received[31:16] = word;
                state = CRC_LOW;
            end
            CRC_LOW: begin
                frame.crc_received[15:0] = word;
                frame.crc_computed = ~crc_state;
                frame.crc_good = (frame.crc_computed == frame.crc_received);
                frame.end_time = $realtime;
                if (frame.crc_good) frames_good++;
                else frames_bad_crc++;
                deliver();
                state = BETWEEN;
            end
            BETWEEN: begin
                if (abort_pending && word != ABORT) single_aborts++;
                abort_pending = 1'b0;
                if (word == SYNC0) state = SYNC_SECOND;
                else if (word == IDLE) idle_words++;
                else if (word == ABORT) abort_words_between++;
                else begin
                    unexpected_words++;
                    state = HUNT;
                end
            end
            SYNC_SECOND: begin
                if (word == SYNC1) start_frame();
                else if (word == SYNC0) state = SYNC_SECOND;
                else begin
                    unexpected_words++;
                    state = HUNT;
                end
            end
            default: ;
        endcase
    endtask

    task automatic take_sample(input logic [3:0] pins, input bit rising);
        logic [15:0] word;
        if (rising && sample_count % 2 != 0) sample_count = 0;
        samples[0] = samples[1];
        samples[1] = samples[2];
        samples[2] = samples[3];
        samples[3] = pins;
        sample_count++;
        if (rising || sample_count < 4) return;

        for (int d = 0; d < 4; d++)
            for (int t = 0; t < 4; t++)
                word[4*d + t] = samples[t][d];
        word_phase = 1 - word_phase;
        phase_previous[word_phase] = phase_word[word_phase];
        phase_word[word_phase] = word;

        if (state == HUNT) begin
            if (phase_previous[word_phase] == SYNC0 && word == SYNC1) begin
                locked_phase = word_phase;
                start_frame();
            end
        end else if (word_phase == locked_phase) begin
            take_word(word);
        end
    endtask

    always @(posedge link_clk) begin
        if (last_rise > 0 && $realtime - last_rise < 3.0 * period)
            period = $realtime - last_rise;
        last_rise = $realtime;
        clock_running = 1'b1;
        #(period / 4.0);
        take_sample(link_data, 1'b1);
    end

    always @(negedge link_clk) begin
        #(period / 4.0);
        take_sample(link_data, 1'b0);
    end

    // A stopped clock ends any frame in progress
    always begin
        #(10.0 * period);
        if (clock_running && $realtime - last_rise > 8.0 * period) begin
            clock_running = 1'b0;
            clock_stops++;
            if (state == HEADER || state == PAYLOAD || state == CRC_HIGH || state == CRC_LOW) begin
                frame.aborted = 1'b1;
                frame.end_time = $realtime;
                frames_aborted++;
                deliver();
            end
            state = HUNT;
            sample_count = 0;
        end
    end
endmodule
