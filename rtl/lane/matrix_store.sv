// Matrix store of one lane: two halves of 1,536 x 36 bits, written by the
// correlation engine on dp_clk and read by the selector on sel_clk. A
// finished half is offered to the selector through a handshake crossing with
// its half, count, problem and growth floor, and comes back with the selector's release
// pulse. A selector reset drops the problems that it held or was offered and
// reports their halves on drop, so the channel store can free them too.
module matrix_store (
    input  logic        dp_clk,
    input  logic        dp_reset,
    input  logic        sel_clk,
    input  logic        sel_reset,

    // correlation engine (dp_clk)
    output logic [1:0]  half_free,
    input  logic        wr_en,
    input  logic        wr_half,
    input  logic [10:0] wr_addr,
    input  logic [35:0] wr_data,
    input  logic        done,
    input  logic        done_half,
    input  logic [5:0]  done_count,
    input  logic [4:0]  done_problem,
    input  logic [15:0] done_floor,
    output logic [1:0]  drop,

    // selector (sel_clk)
    output logic        problem_valid,
    input  logic        problem_ready,
    output logic        problem_half,
    output logic [5:0]  problem_count,
    output logic [4:0]  problem_id,
    output logic [15:0] problem_floor,
    input  logic        matrix_rd_en,
    input  logic        matrix_rd_half,
    input  logic [10:0] matrix_rd_addr,
    output logic [35:0] matrix_rd_data,
    input  logic        matrix_release
);
    typedef enum logic [1:0] {HALF_FREE, HALF_OFFER, HALF_SELECTOR} half_state_t;

    half_state_t state [2];
    logic        alive;
    logic [5:0]  count [2];
    logic [4:0]  problem [2];
    logic [15:0] floor [2];
    logic        offer_pointer;
    logic        release_pointer;
    logic        sel_in_reset;
    logic        offer_valid;
    logic        offer_ready;
    logic        released;

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sel_reset_sync (
        .clk(dp_clk), .reset(dp_reset), .d(sel_reset), .q(sel_in_reset)
    );

    // ownership on dp_clk
    logic offer_take;

    assign offer_valid = state[offer_pointer] == HALF_OFFER && !sel_in_reset;
    assign offer_take  = offer_valid && offer_ready;

    // half_free is registered, so the engine's take starts at a flip-flop. It
    // is a cycle late, which only delays a half freed by the selector, and the
    // engine itself passes over a half in the cycle that it reports done.
    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset)
            half_free <= '0;
        else
            for (int half = 0; half < 2; half++)
                half_free[half] <= alive && state[half] == HALF_FREE && !(done && done_half == 1'(half));
    end

    always_ff @(posedge dp_clk or posedge dp_reset) begin
        if (dp_reset) begin
            alive           <= 1'b0;
            state[0]        <= HALF_FREE;
            state[1]        <= HALF_FREE;
            offer_pointer   <= 1'b0;
            release_pointer <= 1'b0;
            drop            <= '0;
            for (int half = 0; half < 2; half++) begin
                count[half]   <= '0;
                problem[half] <= '0;
            end
        end else begin
            alive <= 1'b1;
            drop  <= '0;

            if (done) begin
                state[done_half]   <= HALF_OFFER;
                count[done_half]   <= done_count;
                problem[done_half] <= done_problem;
                if (state[~done_half] != HALF_OFFER)
                    offer_pointer <= done_half;
            end

            if (offer_take) begin
                state[offer_pointer] <= HALF_SELECTOR;
                offer_pointer        <= ~offer_pointer;
                if (state[~offer_pointer] != HALF_SELECTOR)
                    release_pointer <= offer_pointer;
            end

            if (released && state[release_pointer] == HALF_SELECTOR) begin
                state[release_pointer] <= HALF_FREE;
                release_pointer        <= ~release_pointer;
            end

            // Problems are dropped while the selector is held in reset,
            // including one that finishes meanwhile.
            if (sel_in_reset) begin
                for (int half = 0; half < 2; half++) begin
                    if (state[half] != HALF_FREE) begin
                        state[half] <= HALF_FREE;
                        drop[half]  <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge dp_clk) begin
        if (done)
            floor[done_half] <= done_floor;
    end

    // offer to the selector
    /* verilator lint_off PINCONNECTEMPTY */
    handshake_cross #(.WIDTH(28)) offer_cross (
        .src_clk(dp_clk), .src_reset(dp_reset), .src_reset_level(dp_reset),
        .src_valid(offer_valid),
        .src_ready(offer_ready),
        .src_data({floor[offer_pointer], offer_pointer, count[offer_pointer], problem[offer_pointer]}),
        .src_dropped(),
        .dst_clk(sel_clk), .dst_reset(sel_reset), .dst_reset_level(sel_reset),
        .dst_valid(problem_valid), .dst_ready(problem_ready),
        .dst_data({problem_floor, problem_half, problem_count, problem_id})
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // release from the selector
    // A release that belongs to a problem taken before a dp reset is
    // swallowed, because the dp side has already freed that half and may
    // have filled it again.
    logic       dp_in_reset;
    logic [1:0] outstanding;
    logic [1:0] stale;
    logic       release_forward;

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) dp_reset_sync (
        .clk(sel_clk), .reset(sel_reset), .d(dp_reset), .q(dp_in_reset)
    );

    always_ff @(posedge sel_clk or posedge sel_reset) begin
        if (sel_reset) begin
            outstanding     <= '0;
            stale           <= '0;
            release_forward <= 1'b0;
        end else begin
            release_forward <= matrix_release && outstanding != '0 && stale == '0 && !dp_in_reset;
            case ({problem_valid && problem_ready, matrix_release && outstanding != '0})
                2'b10:   outstanding <= outstanding + 1'b1;
                2'b01:   outstanding <= outstanding - 1'b1;
                default: outstanding <= outstanding;
            endcase
            if (dp_in_reset)
                stale <= outstanding - 2'(matrix_release && outstanding != '0);
            else if (matrix_release && stale != '0)
                stale <= stale - 1'b1;
        end
    end

    pulse_cross release_cross (
        .src_clk(sel_clk), .src_reset(sel_reset), .src_pulse(release_forward),
        .dst_clk(dp_clk), .dst_reset(dp_reset), .dst_pulse(released)
    );

    // memory halves
    logic [35:0] half_data [2];
    logic [1:0]  read_half_late;

    for (genvar half = 0; half < 2; half++) begin : halves
        ram_sdp #(.WIDTH(36), .DEPTH(1536), .OUTPUT_REGISTER(1)) half_memory (
            .wr_clk(dp_clk),
            .wr_en(wr_en && wr_half == 1'(half)),
            .wr_addr(wr_addr),
            .wr_data(wr_data),
            .rd_clk(sel_clk),
            .rd_en(matrix_rd_en && matrix_rd_half == 1'(half)),
            .rd_addr(matrix_rd_addr),
            .rd_data(half_data[half])
        );
    end

    always_ff @(posedge sel_clk)
        read_half_late <= {read_half_late[0], matrix_rd_half};

    assign matrix_rd_data = half_data[read_half_late[1]];
endmodule
