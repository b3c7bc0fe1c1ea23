// Term and post-processing encodings shared by the solver's sequencer and datapath
package zf_pkg;
    // operand A
    localparam logic [2:0] A_COMPLEX   = 3'd0;
    localparam logic [2:0] A_CONJUGATE = 3'd1;
    localparam logic [2:0] A_LOW       = 3'd2;   // bits 16:0 of an unsigned real word
    localparam logic [2:0] A_HIGH      = 3'd3;   // bit 17 of an unsigned real word
    localparam logic [2:0] A_CONSTANT  = 3'd4;

    localparam logic [1:0] CONSTANT_ZERO    = 2'd0;
    localparam logic [1:0] CONSTANT_TWO     = 2'd1;
    localparam logic [1:0] CONSTANT_QUARTER = 2'd2;   // 2^14

    // operand B
    localparam logic [2:0] B_COMPLEX   = 3'd0;
    localparam logic [2:0] B_CONJUGATE = 3'd1;
    localparam logic [2:0] B_SPLIT     = 3'd2;   // unsigned real up to 2^18 - 1
    localparam logic [2:0] B_ONE       = 3'd3;
    localparam logic [2:0] B_FOUR      = 3'd4;

    // accumulator load instead of a product
    localparam logic [1:0] LOAD_NONE   = 2'd0;
    localparam logic [1:0] LOAD_BUFFER = 2'd1;
    localparam logic [1:0] LOAD_NOISE  = 2'd2;

    // result formats
    localparam logic [3:0] FORMAT_SATURATE     = 4'd0;   // sat18 on both lanes
    localparam logic [3:0] FORMAT_RAW          = 4'd1;   // low 18 bits of both lanes
    localparam logic [3:0] FORMAT_CLAMP        = 4'd2;   // real, clamped to 2^18 - 1
    localparam logic [3:0] FORMAT_PIECES2      = 4'd3;
    localparam logic [3:0] FORMAT_PIECES3      = 4'd4;
    localparam logic [3:0] FORMAT_PIECES2_ROOT = 4'd5;   // two pieces and an rsqrt job
    localparam logic [3:0] FORMAT_ROOT         = 4'd6;   // rsqrt job of the real lane
    localparam logic [3:0] FORMAT_ROOT_LOADED  = 4'd7;   // rsqrt job of 2^34 minus the real lane
    localparam logic [3:0] FORMAT_BUFFER       = 4'd8;   // column buffer for the block exponent
    localparam logic [3:0] FORMAT_GAIN         = 4'd9;
    localparam logic [3:0] FORMAT_WEIGHT       = 4'd10;  // sat16 to the weight queue

    // rsqrt results, also the scalar row of the work memory they land in
    localparam logic [1:0] ROOT_Y     = 2'd0;
    localparam logic [1:0] ROOT_U     = 2'd1;
    localparam logic [1:0] ROOT_V     = 2'd2;
    localparam logic [1:0] ROOT_KAPPA = 2'd3;

    typedef struct packed {
        logic signed [6:0] shift;
        logic [3:0]        format;
        logic [8:0]        address;
        logic [7:0]        tag;
    } post_t;

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       shift;
        logic       subtract;
        logic [1:0] load;
        logic [2:0] a_mode;
        logic [1:0] a_constant;
        logic       a_channel;
        logic [8:0] a_address;
        logic [2:0] b_mode;
        logic [8:0] b_address;
        post_t      post;
    } term_t;

    // what a term still needs after its operands are read
    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       shift;
        logic [1:0] load;
        logic [2:0] entry;
        post_t      post;
    } step_t;

    // A step drops the operand fields of its term.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic step_t step_of(input term_t term);
        step_t step;
        step.valid    = term.valid;
        step.first    = term.first;
        step.last     = term.last;
        step.shift    = term.shift;
        step.load     = term.load;
        step.entry    = term.a_address[2:0];
        step.post     = term.post;
        return step;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */
endpackage
