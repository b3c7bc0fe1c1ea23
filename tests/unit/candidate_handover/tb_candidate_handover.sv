// Candidate buffer handover between request_parser and lane_array across lane
// resets, with the close of a slot swept around the end of the guard time
`timescale 1ps/1fs
module tb_candidate_handover #(
    parameter int GUARD_CYCLES = 400,
    parameter int TRIALS       = 40,
    parameter int PAIRS        = 80
);
    import mimo_pkg::*;

    logic rx_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic dp_clk = 1'b0;
    logic sel_clk = 1'b0;

    always #4000 rx_clk = ~rx_clk;
    always #4001 tx_clk = ~tx_clk;
    always #5333 dp_clk = ~dp_clk;
    always #6667 sel_clk = ~sel_clk;

    logic rx_request = 1'b1;
    logic tx_request = 1'b1;
    logic lane_request = 1'b1;
    logic rx_reset, tx_reset, dp_reset, sel_reset;

    reset_sync rx_sync (.clk(rx_clk), .async_reset(rx_request), .reset(rx_reset));
    reset_sync tx_sync (.clk(tx_clk), .async_reset(tx_request), .reset(tx_reset));
    reset_sync dp_sync (.clk(dp_clk), .async_reset(lane_request), .reset(dp_reset));
    reset_sync sel_sync (.clk(sel_clk), .async_reset(lane_request), .reset(sel_reset));

    // frame buffer with the ring's five-cycle read
    localparam int FRAME_WORDS = 32;
    localparam int QUEUE_DEPTH = 16;

    logic [15:0] queue [QUEUE_DEPTH][FRAME_WORDS];
    int          queue_head = 0;
    int          queue_tail = 0;
    logic        frame_valid;
    logic        frame_read;
    logic [9:0]  frame_address;
    logic [15:0] frame_data;
    logic        frame_release;
    logic [15:0] read_pipe [4];

    assign frame_valid = queue_head != queue_tail;

    always @(posedge rx_clk) begin
        read_pipe[0] <= frame_read && frame_valid && frame_address < FRAME_WORDS
                      ? queue[queue_head % QUEUE_DEPTH][frame_address] : 16'hDEAD;
        for (int i = 1; i < 4; i++)
            read_pipe[i] <= read_pipe[i - 1];
        frame_data <= read_pipe[3];
        if (frame_release && frame_valid)
            queue_head <= queue_head + 1;
    end

    // A zero-count request frame with its last-frame flag, padded to 64 bytes
    task automatic send_frame(input logic [15:0] target, input logic carrier);
        int slot = queue_tail % QUEUE_DEPTH;
        for (int w = 0; w < FRAME_WORDS; w++)
            queue[slot][w] = '0;
        queue[slot][3]  = 16'h0200;
        queue[slot][5]  = 16'h0099;
        queue[slot][7]  = {MSG_REQUEST, 8'h01};
        queue[slot][9]  = target;
        queue[slot][10] = {7'd0, carrier, 8'd0};
        queue[slot][11] = 16'h0000;
        queue_tail++;
    endtask

    logic [15:0] current_slot = 16'd100;

    logic        cand_wr_valid, cand_wr_buffer, cand_wr_carrier, cand_wr_info;
    logic [5:0]  cand_wr_index;
    logic [3:0]  cand_wr_subband;
    logic [2:0]  cand_wr_coef;
    logic [47:0] cand_wr_data;
    logic        cand_clear_valid, cand_clear_buffer;
    logic        slot_close_valid, slot_close_ready, slot_close_buffer, slot_close_dropped;
    logic [15:0] slot_close_target;
    logic        buffer_free_valid, buffer_free_id;
    logic        register_valid;
    logic [16:0] register_data;
    logic        source_valid;
    logic [47:0] source_address;
    logic        header_drop, late_request, refused_request, order_request;

    request_parser parser (
        .clk(rx_clk), .reset(rx_reset),
        .frame_valid, .frame_length(11'd64), .frame_read, .frame_address, .frame_data, .frame_release,
        .settings_valid(1'b1), .current_slot, .cutoff_lead(4'd2),
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .slot_close_valid, .slot_close_ready, .slot_close_buffer, .slot_close_target,
        .buffer_free_valid, .buffer_free_id, .lanes_reset(dp_reset),
        .register_valid, .register_ready(1'b1), .register_data,
        .source_valid, .source_address,
        .header_drop, .late_request, .refused_request, .order_request
    );

    logic        codebook_rd_en;
    logic [10:0] codebook_rd_addr;
    logic        codebook_copy_done;
    logic        weight_wr_en, weight_wr_link, weight_wr_buffer;
    logic [11:0] weight_wr_addr;
    logic [31:0] weight_wr_data;
    logic        slot_done_valid, slot_done_buffer;
    logic [15:0] slot_done_target;
    logic        buffer_return_valid = 1'b0;
    logic        buffer_return_id = 1'b0;
    logic        decision_valid;
    logic [32:0] decision_data;
    logic        lanes_in_reset;
    logic [1:0]  slots_lost;
    logic        slot_accepted_tx;

    lane_array #(.RESET_GUARD_CYCLES(GUARD_CYCLES)) lanes (
        .rx_clk, .rx_reset, .tx_clk, .tx_reset, .tx_reset_level(tx_reset), .dp_clk, .dp_reset,
        .sel_clk, .sel_reset,
        .cand_wr_valid, .cand_wr_buffer, .cand_wr_carrier, .cand_wr_index, .cand_wr_info,
        .cand_wr_subband, .cand_wr_coef, .cand_wr_data, .cand_clear_valid, .cand_clear_buffer,
        .slot_close_valid, .slot_close_ready, .slot_close_buffer, .slot_close_target,
        .slot_close_dropped, .buffer_free_valid, .buffer_free_id,
        .codebook_rd_en, .codebook_rd_addr, .codebook_rd_data(32'd0),
        .shadow_floor(16'h0400), .shadow_noise0(32'd0), .shadow_noise1(32'd0),
        .codebook_commit(1'b0), .codebook_copy_done,
        .weight_wr_en, .weight_wr_link, .weight_wr_buffer, .weight_wr_addr, .weight_wr_data,
        .slot_done_valid, .slot_done_ready(1'b1), .slot_done_target, .slot_done_buffer,
        .buffer_return_valid, .buffer_return_id,
        .decision_valid, .decision_ready(1'b1), .decision_data, .lanes_in_reset, .slots_lost,
        .slot_accepted_tx
    );

    // both framers give a weight buffer back a while after its slot is done
    always @(posedge tx_clk) begin
        buffer_return_valid <= 1'b0;
        if (slot_done_valid) begin
            fork
                automatic logic id = slot_done_buffer;
                begin
                    repeat (50) @(posedge tx_clk);
                    buffer_return_valid <= 1'b1;
                    buffer_return_id    <= id;
                    @(posedge tx_clk);
                    buffer_return_valid <= 1'b0;
                end
            join_none
        end
    end

    // The lanes may hold only a buffer that the receive side gave them. A
    // release clears the hold in the cycle it is sent and a lane reset
    // clears it at once, so the check needs no slack.
    int errors = 0;
    int starts = 0;
    int slots_done = 0;

    always @(posedge dp_clk) begin
        if (!dp_reset && !rx_reset) begin
            for (int b = 0; b < 2; b++) begin
                if (lanes.control.held[b] && int'(parser.buffer_state[b]) != 3) begin
                    if (errors < 10)
                        $display("error: at %0t the lanes hold candidate buffer %0d, which the receive side has in state %0d",
                                 $time, b, int'(parser.buffer_state[b]));
                    errors++;
                end
            end
        end
        if (lanes.control.lane_slot_start)
            starts++;
    end

    always @(posedge tx_clk)
        if (slot_done_valid)
            slots_done++;

    // every opened slot must find a free buffer
    int refused = 0;

    always @(posedge rx_clk)
        if (refused_request || late_request || header_drop || order_request)
            refused++;

    time guard_end;
    time close_taken;

    always @(posedge dp_clk)
        if (lanes.control.guard_done && !lanes.control.guard_done_last)
            guard_end = $time;

    always @(posedge rx_clk)
        if (slot_close_valid && slot_close_ready)
            close_taken = $time;

    initial begin
        logic [15:0] target;
        int          step;
        int          earliest = 0;
        int          latest = 0;
        int          starts_before;
        int          errors_before;
        int          offset;

        repeat (5) @(posedge tx_clk);
        tx_request = 1'b0;
        rx_request = 1'b0;
        lane_request = 1'b0;
        repeat (GUARD_CYCLES + 100) @(posedge dp_clk);

        target = current_slot + 16'd5;
        for (int trial = 0; trial < TRIALS; trial++) begin
            // lane reset from one tx_clk cycle, as CONTROL bit 1 gives it
            @(posedge tx_clk);
            #1 lane_request = 1'b1;
            @(posedge tx_clk);
            #1 lane_request = 1'b0;
            @(negedge dp_reset);

            // the slot opens during the guard time and closes around its end
            send_frame(target, 1'b0);
            step = (GUARD_CYCLES * 5333 * 2) / 8000 - 30 + trial;
            repeat (step) @(posedge rx_clk);
            starts_before = starts;
            errors_before = errors;
            send_frame(target, 1'b1);

            repeat (GUARD_CYCLES / 2) @(posedge dp_clk);
            if (starts == starts_before) begin
                $display("error: trial %0d, the lanes did not start slot %0d", trial, target);
                errors++;
            end
            if (close_taken >= guard_end)
                step = int'((close_taken - guard_end) / 10666);
            else
                step = -int'((guard_end - close_taken) / 10666);
            if (trial == 0)
                earliest = step;
            latest = step;
            if (errors != errors_before)
                $display("trial %0d: close taken %0d dp_clk cycles from the guard end, %0d error cycles",
                         trial, step, errors - errors_before);
            target++;
            current_slot++;
        end

        // An rx reset and a lane reset whose ends are swept across each
        // other in steps of 1 ns. Whichever order they end in, one side
        // must free the buffers, so the next slot opens and starts.
        for (int pair = 0; pair < PAIRS; pair++) begin
            offset = (pair - PAIRS / 2) * 1000;
            @(posedge tx_clk);
            #1;
            lane_request = 1'b1;
            rx_request   = 1'b1;
            fork
                begin
                    #8000 lane_request = 1'b0;
                end
                begin
                    #(20000 + offset) rx_request = 1'b0;
                end
            join
            wait (!dp_reset && !rx_reset);

            starts_before = starts;
            errors_before = errors;
            send_frame(target, 1'b0);
            send_frame(target, 1'b1);
            repeat (GUARD_CYCLES + 200) @(posedge dp_clk);
            if (starts == starts_before) begin
                $display("error: pair %0d, rx reset released %0d ps after the lane reset request, slot %0d not started",
                         pair, 20000 + offset, target);
                errors++;
            end else if (errors != errors_before) begin
                $display("pair %0d: %0d error cycles", pair, errors - errors_before);
            end
            target++;
            current_slot++;
        end

        repeat (20000) @(posedge dp_clk);
        if (refused != 0) begin
            $display("error: %0d request frames refused, late or dropped", refused);
            errors++;
        end
        $display("candidate_handover: %0d lane resets, closes taken %0d to %0d dp_clk cycles from the guard end, %0d rx and lane reset pairs, %0d starts, %0d slots done, %0d errors",
                 TRIALS, earliest, latest, PAIRS, starts, slots_done, errors);
        $display("candidate_handover: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        $finish;
    end
endmodule
