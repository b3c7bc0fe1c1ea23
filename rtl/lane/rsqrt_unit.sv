// Reciprocal square root of the specification, rsqrt(x) ~ y1 * 2^(a - 33).
// We find the top bit of x, align it to z >> 16, read the seed and run the
// Newton step as three products on one multiplier. One request is taken at
// a time and its result appears LATENCY cycles after it was accepted.
module rsqrt_unit #(
    parameter int WIDTH = 40,
    parameter SEED_FILE = "rtl/rsqrt_seed.mem"
) (
    input  logic              clk,
    input  logic              reset,

    input  logic              in_valid,
    output logic              in_ready,
    input  logic [WIDTH-1:0]  x,

    output logic              out_valid,
    output logic [16:0]       y1,
    output logic signed [5:0] a
);
    localparam int LATENCY = 12;
    localparam int PADDED = 64;

    if (WIDTH < 1 || WIDTH > PADDED) begin : width_check
        $error("rsqrt_unit supports WIDTH 1 to 64");
    end

    // Leading zeros of a nonzero 64-bit word. The count of an all-zero half
    // is only used when the other half is zero too, so merges need no adder.
    /* verilator lint_off VARHIDDEN */
    function automatic logic [5:0] leading_zeros(input logic [PADDED-1:0] value);
        logic [6:0] count [PADDED];
        logic       any   [PADDED];
        for (int i = 0; i < PADDED; i++) begin
            any[i]   = value[i];
            count[i] = 7'(!value[i]);
        end
        for (int size = 2; size <= PADDED; size *= 2) begin
            for (int node = 0; node < PADDED / size; node++) begin
                logic       high_any;
                logic [6:0] high_count;
                logic [6:0] low_count;
                high_any   = any[2 * node + 1];
                high_count = count[2 * node + 1];
                low_count  = count[2 * node];
                any[node]   = high_any | any[2 * node];
                count[node] = high_any ? high_count : 7'(size / 2) | low_count;
            end
        end
        return count[0][5:0];
    endfunction
    /* verilator lint_on VARHIDDEN */

    (* rom_style = "block" *) logic [16:0] seed [96];
    initial $readmemh(SEED_FILE, seed);

    logic [LATENCY-3:0] stage;
    logic               in_valid_held;
    logic [WIDTH-1:0]   x_held;
    logic [5:0]         zeros;
    logic [17:0]        zt;
    logic [6:0]         seed_index;
    logic [16:0]        y0;
    logic [16:0]        square;
    logic [18:0]        t;
    logic signed [17:0] operand_a, operand_b;
    logic signed [35:0] product;

    assign in_ready = !reset && stage == '0 && !in_valid_held;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage         <= '0;
            in_valid_held <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            in_valid_held <= in_valid && in_ready;
            stage         <= {stage[LATENCY-4:0], in_valid_held};
            out_valid     <= stage[LATENCY-3];
        end
    end

    // Accept and normalize
    always_ff @(posedge clk) begin
        if (in_valid && in_ready)
            x_held <= x;
        if (in_valid_held)
            zeros <= leading_zeros(PADDED'(x_held));
    end

    // z has its top bit at 33 when b is odd and at 32 when b is even, so z >> 16
    // is the top 18 or 17 bits of x, and a = floor((33 - b) / 2) = 16 - floor(b / 2).
    logic [5:0]  top_bit;
    logic [17:0] aligned;
    assign top_bit = 6'(PADDED - 1) - zeros;
    assign aligned = 18'((PADDED'(x_held) << zeros) >> (PADDED - 18));

    always_ff @(posedge clk) begin
        if (stage[0]) begin
            zt <= top_bit[0] ? aligned : {1'b0, aligned[17:1]};
            a  <= 6'sd16 - signed'({1'b0, top_bit[5:1]});
        end
    end

    // Seed
    assign seed_index = zt[17:11] - 7'd32;

    always_ff @(posedge clk) begin
        if (stage[1])
            y0 <= seed[seed_index];
    end

    // Newton step: y0 * y0, then sq * (z >> 16), then y0 * (h - 2^17). Every
    // operand fits 18 signed bits: z >> 16 is split at bit 17, and h stays
    // within 1,008 of 2^17, with h - 2^17 = (2^17 - t) >> 1.
    always_ff @(posedge clk) begin
        product <= operand_a * operand_b;

        if (stage[2]) begin
            operand_a <= signed'({1'b0, y0});
            operand_b <= signed'({1'b0, y0});
        end
        if (stage[4]) begin
            square    <= 17'(product >>> 17);
            operand_a <= signed'({1'b0, 17'(product >>> 17)});
            operand_b <= signed'({1'b0, zt[16:0]});
        end
        if (stage[6])
            t <= 19'((product + (zt[17] ? 36'(square) << 17 : 36'sd0)) >>> 16);
        if (stage[7]) begin
            operand_a <= signed'({1'b0, y0});
            operand_b <= 18'((20'sd131072 - signed'({1'b0, t})) >>> 1);
        end
    end

    // Over every z the sum stays at or below 131,060, so min(2^17, ...) never
    // acts and y1 is taken as 17 bits.
    always_ff @(posedge clk) begin
        if (stage[9])
            y1 <= y0 + 17'(product >>> 17);
    end
endmodule
