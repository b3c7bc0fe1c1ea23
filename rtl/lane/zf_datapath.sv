// Complex multiply-accumulate pipeline of the solver. Each term multiplies two
// 18-bit complex operands on four multipliers and adds the product into a 57-bit
// accumulator, optionally after shifting the sum left by 17 bits so that wide
// values can be fed in 17-bit pieces from the top down. The last term of an op
// sends the sum through a floor shift and a saturation or piece split into one
// of the result paths. Latency from a term to its memory write is ten cycles.
module zf_datapath
    import zf_pkg::*;
(
    input  logic               clk,
    input  logic               reset,

    // term, whose memory words arrive two cycles later
    input  term_t              term,
    input  logic [35:0]        work_a_data,
    input  logic [35:0]        work_b_data,
    input  logic [35:0]        channel_data,
    input  logic [31:0]        noise,

    // multiplier loan to the rsqrt
    input  logic               multiply_request,
    output logic               multiply_grant,
    input  logic [17:0]        multiply_a,
    input  logic [17:0]        multiply_b,
    output logic               product_valid,
    output logic [35:0]        product,

    // results
    output logic               write_valid,
    output logic [8:0]         write_address,
    output logic [35:0]        write_data,

    output logic               root_valid,
    output logic signed [39:0] root_value,
    output logic [4:0]         root_tag,

    output logic               gain_valid,
    output logic [2:0]         gain_index,
    output logic [18:0]        gain_value,

    output logic               weight_valid,
    output logic [31:0]        weight_data,
    output logic [7:0]         weight_tag,

    input  logic               column_clear,
    output logic [5:0]         column_size,

    output logic               busy
);
    // wait for the memory words
    term_t addressed;
    term_t read;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            addressed <= '0;
            read      <= '0;
        end else begin
            addressed <= term;
            read      <= addressed;
        end
    end

    // operand stage
    logic signed [17:0] a_real, a_imag, b_real, b_imag;
    logic [35:0]        a_word;

    assign a_word = read.a_channel ? channel_data : work_a_data;

    // A subtracted term negates operand A, so the accumulator only adds. No
    // operand ever holds -2^17, so the negation cannot overflow.
    logic signed [17:0] a_real_raw, a_imag_raw;
    logic               negate_real, negate_imag;

    assign negate_real = read.subtract;
    assign negate_imag = read.subtract ^ (read.a_mode == A_CONJUGATE);
    assign a_real      = negate_real ? -a_real_raw : a_real_raw;
    assign a_imag      = negate_imag ? -a_imag_raw : a_imag_raw;

    always_comb begin
        a_real_raw = $signed(a_word[35:18]);
        a_imag_raw = $signed(a_word[17:0]);
        case (read.a_mode)
            A_LOW: begin
                a_real_raw = {1'b0, a_word[34:18]};
                a_imag_raw = '0;
            end
            A_HIGH: begin
                a_real_raw = {17'd0, a_word[35]};
                a_imag_raw = '0;
            end
            A_CONSTANT: begin
                case (read.a_constant)
                    CONSTANT_TWO:     a_real_raw = 18'sd2;
                    CONSTANT_QUARTER: a_real_raw = 18'sd16384;
                    default:          a_real_raw = '0;
                endcase
                a_imag_raw = '0;
            end
            default: ;
        endcase

        b_real = $signed(work_b_data[35:18]);
        b_imag = $signed(work_b_data[17:0]);
        case (read.b_mode)
            B_CONJUGATE: b_imag = -$signed(work_b_data[17:0]);
            B_SPLIT: begin
                b_real = {1'b0, work_b_data[34:18]};
                b_imag = {17'd0, work_b_data[35]};
            end
            B_ONE: begin
                b_real = 18'sd1;
                b_imag = '0;
            end
            B_FOUR: begin
                b_real = 18'sd4;
                b_imag = '0;
            end
            default: ;
        endcase
    end

    // The rsqrt borrows the first multiplier in a cycle that carries no term.
    assign multiply_grant = multiply_request && !read.valid;

    step_t              operand;
    logic               operand_split;
    logic               operand_loan;
    logic signed [17:0] operand_a_real, operand_a_imag, operand_b_real, operand_b_imag;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            operand      <= '0;
            operand_loan <= 1'b0;
        end else begin
            operand      <= step_of(read);
            operand_loan <= multiply_grant;
        end
    end

    always_ff @(posedge clk) begin
        operand_split  <= read.b_mode == B_SPLIT;
        operand_a_real <= multiply_grant ? $signed(multiply_a) : a_real;
        operand_b_real <= multiply_grant ? $signed(multiply_b) : b_real;
        operand_a_imag <= a_imag;
        operand_b_imag <= b_imag;
    end

    // products
    step_t              multiplied;
    logic               multiplied_split;
    logic signed [35:0] product_rr, product_ii, product_ri, product_ir;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            multiplied    <= '0;
            product_valid <= 1'b0;
        end else begin
            multiplied    <= operand;
            product_valid <= operand_loan;
        end
    end

    always_ff @(posedge clk)
        multiplied_split <= operand_split;

    // Each product register is the multiplier's own output register: a
    // fabric register behind the block left its output routing and the
    // multiply in one dp_clk path of 9.2 ns in the lane.
    mult18 #(.STAGES(1)) multiplier_rr (
        .clk, .a(operand_a_real), .b(operand_b_real), .product(product_rr)
    );
    mult18 #(.STAGES(1)) multiplier_ii (
        .clk, .a(operand_a_imag), .b(operand_b_imag), .product(product_ii)
    );
    mult18 #(.STAGES(1)) multiplier_ri (
        .clk, .a(operand_a_real), .b(operand_b_imag), .product(product_ri)
    );
    mult18 #(.STAGES(1)) multiplier_ir (
        .clk, .a(operand_a_imag), .b(operand_b_real), .product(product_ir)
    );

    assign product = product_rr;

    // complex combine, or the two halves of a split real operand. A load
    // term takes the column buffer or the noise word here instead, and the
    // accumulator adds it to zero as the first term of its op.
    /* verilator lint_off UNUSEDSIGNAL */
    // load and entry have been used by now
    step_t              combined;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [37:0] other_real, other_imag, total_real, total_imag;
    logic signed [39:0] combined_real, combined_imag;
    logic [79:0]        buffer [8];
    logic [79:0]        buffer_word;

    assign buffer_word  = buffer[multiplied.entry];

    // One adder each for the real and the imaginary sum serves both forms.
    // A split operand adds the upper product shifted by 17, a complex one
    // subtracts ii as ~ii + 1.
    assign other_real   = multiplied_split ? 38'(product_ri) <<< 17 : ~38'(product_ii);
    assign other_imag   = multiplied_split ? 38'(product_ii) <<< 17 : 38'(product_ri);
    assign total_real   = 38'(product_rr) + other_real + 38'(!multiplied_split);
    assign total_imag   = 38'(product_ir) + other_imag;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            combined <= '0;
        else
            combined <= multiplied;
    end

    always_ff @(posedge clk) begin
        case (multiplied.load)
            LOAD_BUFFER: begin
                combined_real <= $signed(buffer_word[79:40]);
                combined_imag <= $signed(buffer_word[39:0]);
            end
            LOAD_NOISE: begin
                combined_real <= 40'(noise);
                combined_imag <= '0;
            end
            default: begin
                combined_real <= 40'(total_real);
                combined_imag <= 40'(total_imag);
            end
        endcase
    end

    // A shifted sum fits w signed bits when its size minus the shift is below w,
    // that is when its top magnitude bit lies below shift + w - 1. The limit is
    // only formed for w = 40, where it is 21 or more for the shifts in use.
    function automatic logic [5:0] limit(input logic signed [6:0] shift, input logic signed [6:0] width);
        logic signed [7:0] sum;
        sum = 8'(shift) + 8'(width);
        return sum < 0 ? 6'd0 : sum > 8'sd63 ? 6'd63 : 6'(sum);
    endfunction

    // accumulate
    localparam int SUM_BITS = 57;

    logic                       summed_valid;
    logic                       summed_last;
    logic [3:0]                 summed_format;
    logic [8:0]                 summed_address;
    logic [7:0]                 summed_tag;
    logic [5:0]                 summed_amount;
    logic [5:0]                 summed_limit40;
    logic signed [SUM_BITS-1:0] sum_real, sum_imag;
    logic signed [SUM_BITS-1:0] base_real, base_imag;
    logic signed [SUM_BITS-1:0] addend_real, addend_imag;

    always_comb begin
        if (combined.first) begin
            base_real = '0;
            base_imag = '0;
        end else if (combined.shift) begin
            base_real = sum_real <<< 17;
            base_imag = sum_imag <<< 17;
        end else begin
            base_real = sum_real;
            base_imag = sum_imag;
        end
        addend_real = SUM_BITS'(combined_real);
        addend_imag = SUM_BITS'(combined_imag);
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            summed_valid <= 1'b0;
            summed_last  <= 1'b0;
        end else begin
            summed_valid <= combined.valid;
            summed_last  <= combined.last;
        end
    end

    // The shift amount and the saturation limit are formed a stage early.
    always_ff @(posedge clk) begin
        summed_format  <= combined.post.format;
        summed_address <= combined.post.address;
        summed_tag     <= combined.post.tag;
        summed_amount  <= 6'(combined.post.shift + 7'sd18);
        summed_limit40 <= limit(combined.post.shift, 7'sd39);
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (!reset && combined.valid && combined.last
                && (combined.post.shift < -7'sd18 || combined.post.shift > 7'sd45))
            $error("result shift %0d outside -18 to 45", combined.post.shift);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

    always_ff @(posedge clk) begin
        if (combined.valid) begin
            sum_real <= base_real + addend_real;
            sum_imag <= base_imag + addend_imag;
        end
    end

    // floor shift and signed size
    // The bit length of the magnitude bits takes two stages: the first finds
    // the top bit within each 16-bit quarter, the second picks the quarter.
    function automatic logic [19:0] quarter_tops(input logic signed [SUM_BITS-1:0] value);
        logic [63:0] magnitude;
        logic [15:0] group_any;
        logic [1:0]  group_top [16];
        logic [3:0]  quarter_any;
        logic [15:0] quarter_top;
        logic [1:0]  top;
        magnitude = 64'(value ^ {SUM_BITS{value[SUM_BITS-1]}});
        for (int g = 0; g < 16; g++) begin
            group_any[g] = |magnitude[4*g +: 4];
            group_top[g] = magnitude[4*g+3] ? 2'd3 : magnitude[4*g+2] ? 2'd2 : magnitude[4*g+1] ? 2'd1 : 2'd0;
        end
        for (int q = 0; q < 4; q++) begin
            quarter_any[q] = |group_any[4*q +: 4];
            top = group_any[4*q+3] ? 2'd3 : group_any[4*q+2] ? 2'd2 : group_any[4*q+1] ? 2'd1 : 2'd0;
            quarter_top[4*q +: 4] = {top, group_top[4*q + int'(top)]};
        end
        return {quarter_any, quarter_top};
    endfunction

    function automatic logic [5:0] signed_size(input logic [19:0] tops);
        logic [1:0] quarter;
        quarter = tops[19] ? 2'd3 : tops[18] ? 2'd2 : tops[17] ? 2'd1 : 2'd0;
        return |tops[19:16] ? {quarter, tops[4*quarter +: 4]} + 6'd1 : 6'd0;
    endfunction

    // size > limit, that is top bit >= limit, compared in every quarter at once
    function automatic logic exceeds(input logic [19:0] tops, input logic [5:0] bound);
        logic [3:0] top_quarter;
        logic [3:0] reaches;
        top_quarter = {tops[19], tops[18] & !tops[19], tops[17] & !(|tops[19:18]), tops[16] & !(|tops[19:17])};
        for (int q = 0; q < 4; q++)
            reaches[q] = {2'(q), tops[4*q +: 4]} >= bound;
        return |(top_quarter & reaches);
    endfunction

    // The sum times 2^18, shifted right by 18 + shift, from 18 left to 45 right.
    // The steps run from the largest down, so that each stage carries only the
    // bits that the smaller steps can still bring into the 40-bit result. Yosys
    // builds a shift operator from the smallest step up at full width, which
    // took about 400 LUTs for each of the two lanes. The steps of 32 down to 4
    // follow the sum register and the steps of 2 and 1 the next one, so that
    // neither cycle carries six levels of select behind a wide fan-out.
    function automatic logic [42:0] coarse_shift(input logic signed [SUM_BITS-1:0] value,
                                                 input logic [5:2] amount);
        logic [102:0] widened;
        logic [70:0]  by32;
        logic [54:0]  by16;
        logic [46:0]  by8;
        widened      = {{(103 - SUM_BITS - 18){value[SUM_BITS-1]}}, value, 18'd0};
        by32         = amount[5] ? widened[32 +: 71] : widened[0 +: 71];
        by16         = amount[4] ? by32[16 +: 55] : by32[0 +: 55];
        by8          = amount[3] ? by16[8 +: 47] : by16[0 +: 47];
        coarse_shift = amount[2] ? by8[4 +: 43] : by8[0 +: 43];
    endfunction

    function automatic logic signed [39:0] fine_shift(input logic [42:0] by4, input logic [1:0] amount);
        logic [40:0] by2;
        by2        = amount[1] ? by4[2 +: 41] : by4[0 +: 41];
        fine_shift = amount[0] ? by2[40:1] : by2[39:0];
    endfunction

    logic [42:0] coarse_real, coarse_imag;
    logic [1:0]  fine_amount;

    logic               shifted;
    logic [3:0]         shifted_format;
    logic [8:0]         shifted_address;
    logic [7:0]         shifted_tag;
    logic signed [39:0] shifted_value_real, shifted_value_imag;
    logic [19:0]        tops_real, tops_imag;
    logic [5:0]         limit40;
    logic [5:0]         sized_real, sized_imag;

    logic               posted;
    logic [3:0]         post_format;
    logic [8:0]         post_address;
    logic [7:0]         post_tag;
    logic signed [39:0] shifted_real, shifted_imag;
    logic [5:0]         size_real, size_imag;
    logic               over16_real, over16_imag, over18_real, over18_imag, over19_real, over36_real;


    assign shifted_value_real = fine_shift(coarse_real, fine_amount);
    assign shifted_value_imag = fine_shift(coarse_imag, fine_amount);
    assign sized_real = signed_size(tops_real);
    assign sized_imag = signed_size(tops_imag);

    // Saturation flags. A shifted value that fits 40 bits is exact, so it
    // leaves w bits when its bits from w - 1 up differ from its sign. Beyond
    // 40 bits every width is left. We compare the size once, against
    // shift + 39, instead of once for every width. A sum of 0 or -1 never
    // saturates, as with the size compare. The size compare and the tests of
    // the shifted bits are registered apart and joined after the register,
    // so that the compare's carry chains and the OR trees of the bits do not
    // add up in one cycle.
    logic beyond_real, beyond_imag, any_real, any_imag;
    logic wide16_real, wide16_imag, wide18_real, wide18_imag, wide19_real, wide36_real;

    function automatic logic leaves(input logic signed [39:0] value, input int width);
        logic [39:0] magnitude;
        magnitude = value ^ {40{value[39]}};
        return (magnitude >> (width - 1)) != 0;
    endfunction

    assign over16_real = any_real && (beyond_real || wide16_real);
    assign over16_imag = any_imag && (beyond_imag || wide16_imag);
    assign over18_real = any_real && (beyond_real || wide18_real);
    assign over18_imag = any_imag && (beyond_imag || wide18_imag);
    assign over19_real = any_real && (beyond_real || wide19_real);
    assign over36_real = any_real && (beyond_real || wide36_real);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            shifted <= 1'b0;
            posted  <= 1'b0;
        end else begin
            shifted <= summed_valid && summed_last;
            posted  <= shifted;
        end
    end

    always_ff @(posedge clk) begin
        shifted_format     <= summed_format;
        shifted_address    <= summed_address;
        shifted_tag        <= summed_tag;
        limit40            <= summed_limit40;
        coarse_real        <= coarse_shift(sum_real, summed_amount[5:2]);
        coarse_imag        <= coarse_shift(sum_imag, summed_amount[5:2]);
        fine_amount        <= summed_amount[1:0];
        tops_real          <= quarter_tops(sum_real);
        tops_imag          <= quarter_tops(sum_imag);

        post_format  <= shifted_format;
        post_address <= shifted_address;
        post_tag     <= shifted_tag;
        shifted_real <= shifted_value_real;
        shifted_imag <= shifted_value_imag;
        size_real    <= sized_real;
        size_imag    <= sized_imag;
        beyond_real  <= exceeds(tops_real, limit40);
        beyond_imag  <= exceeds(tops_imag, limit40);
        any_real     <= |tops_real[19:16];
        any_imag     <= |tops_imag[19:16];
        wide16_real  <= leaves(shifted_value_real, 16);
        wide16_imag  <= leaves(shifted_value_imag, 16);
        wide18_real  <= leaves(shifted_value_real, 18);
        wide18_imag  <= leaves(shifted_value_imag, 18);
        wide19_real  <= leaves(shifted_value_real, 19);
        wide36_real  <= leaves(shifted_value_real, 36);
    end

    // block exponent of a combining column
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            column_size <= '0;
        else if (column_clear)
            column_size <= '0;
        else if (posted && post_format == FORMAT_BUFFER) begin
            if (size_real > column_size)
                column_size <= size_real > size_imag ? size_real : size_imag;
            else if (size_imag > column_size)
                column_size <= size_imag;
        end
    end

    // saturation and result paths
    function automatic logic [17:0] saturate18(input logic signed [39:0] value, input logic over);
        if (over)
            saturate18 = value < 0 ? -18'sd131071 : 18'sd131071;
        else
            saturate18 = value[17:0];
    endfunction

    function automatic logic [15:0] saturate16(input logic signed [39:0] value, input logic over);
        if (over)
            saturate16 = value < 0 ? -16'sd32767 : 16'sd32767;
        else
            saturate16 = value[15:0];
    endfunction

    logic [35:0] piece_low, piece_top;
    logic [35:0] next_piece;
    logic        piece_last;
    logic        pieces_left;
    logic [8:0]  pieces_address;

    assign piece_low = {1'b0, shifted_real[16:0], 1'b0, shifted_imag[16:0]};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_valid  <= 1'b0;
            root_valid   <= 1'b0;
            gain_valid   <= 1'b0;
            weight_valid <= 1'b0;
            pieces_left  <= 1'b0;
            piece_last   <= 1'b0;
        end else begin
            write_valid  <= 1'b0;
            root_valid   <= 1'b0;
            gain_valid   <= 1'b0;
            weight_valid <= 1'b0;
            if (pieces_left) begin
                write_valid <= 1'b1;
                pieces_left <= !piece_last;
                piece_last  <= 1'b1;
            end
            if (posted) begin
                case (post_format)
                    FORMAT_SATURATE, FORMAT_RAW, FORMAT_CLAMP:
                        write_valid <= 1'b1;
                    FORMAT_PIECES2, FORMAT_PIECES2_ROOT: begin
                        write_valid <= 1'b1;
                        pieces_left <= 1'b1;
                        piece_last  <= 1'b1;
                    end
                    FORMAT_PIECES3: begin
                        write_valid <= 1'b1;
                        pieces_left <= 1'b1;
                        piece_last  <= 1'b0;
                    end
                    FORMAT_GAIN:
                        gain_valid <= 1'b1;
                    FORMAT_WEIGHT:
                        weight_valid <= 1'b1;
                    default: ;
                endcase
                root_valid <= post_format inside {FORMAT_PIECES2_ROOT, FORMAT_ROOT, FORMAT_ROOT_LOADED};
            end
        end
    end

    // Pieces go to addresses 8 apart, the lowest first.
    always_ff @(posedge clk) begin
        if (pieces_left) begin
            write_address  <= pieces_address;
            write_data     <= next_piece;
            next_piece     <= piece_top;
            pieces_address <= pieces_address + 9'd8;
        end
        if (posted) begin
            write_address  <= post_address;
            pieces_address <= post_address + 9'd8;
            piece_top      <= {18'($signed(shifted_real[39:34])), 18'($signed(shifted_imag[39:34]))};
            if (post_format == FORMAT_PIECES3)
                next_piece <= {1'b0, shifted_real[33:17], 1'b0, shifted_imag[33:17]};
            else
                next_piece <= {shifted_real[34:17], shifted_imag[34:17]};
            case (post_format)
                FORMAT_SATURATE:
                    write_data <= {saturate18(shifted_real, over18_real), saturate18(shifted_imag, over18_imag)};
                FORMAT_RAW:
                    write_data <= {shifted_real[17:0], shifted_imag[17:0]};
                FORMAT_CLAMP:
                    write_data <= {over19_real ? 18'h3FFFF : shifted_real[17:0], 18'd0};
                default:
                    write_data <= piece_low;
            endcase

            root_tag <= post_tag[4:0];
            if (post_format == FORMAT_ROOT_LOADED)
                root_value <= over36_real ? 40'sd0 : 40'sd17179869184 - shifted_real;
            else
                root_value <= shifted_real;

            gain_index  <= post_tag[2:0];
            gain_value  <= shifted_real[18:0];
            weight_data <= {saturate16(shifted_real, over16_real), saturate16(shifted_imag, over16_imag)};
            weight_tag  <= post_tag;
        end
    end

    // column buffer, written before the block exponent is known
    always_ff @(posedge clk) begin
        if (posted && post_format == FORMAT_BUFFER)
            buffer[post_tag[2:0]] <= {shifted_real, shifted_imag};
    end

    assign busy = addressed.valid || read.valid || operand.valid || multiplied.valid || combined.valid || summed_valid
               || shifted || posted || pieces_left || write_valid || root_valid || gain_valid || weight_valid;
endmodule
