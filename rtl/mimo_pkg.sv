// Shared sizes and formats
package mimo_pkg;
    localparam int CARRIERS            = 2;
    localparam int SUBBANDS            = 14;
    localparam int PROBLEMS            = 28;
    localparam int LANES               = 4;
    localparam int PROBLEMS_PER_LANE   = 7;
    localparam int CANDIDATES          = 48;
    localparam int PORTS               = 32;
    localparam int LINK_PORTS          = 16;
    localparam int LAYERS              = 8;
    localparam int BEAMS               = 128;
    localparam int BEAMS_PER_CANDIDATE = 4;
    localparam int COEFFICIENTS        = 8;

    localparam int CHANNEL_BITS        = 17;
    localparam int MATRIX_BITS         = 18;
    localparam int MATRIX_SHIFT        = 22;
    localparam int EXPONENT_BITS       = 5;
    localparam int WEIGHT_BITS         = 16;

    localparam int MATRIX_ENTRIES      = CANDIDATES * (CANDIDATES + 1) / 2;
    localparam int MATRIX_INFO_BASE    = MATRIX_ENTRIES;
    localparam int SLOT_WORDS          = PROBLEMS * LAYERS * LINK_PORTS;
    localparam int DECISION_WORDS      = 17;

    localparam logic [15:0] ETHERTYPE  = 16'h88B5;
    localparam logic [7:0]  MSG_REQUEST          = 8'h01;
    localparam logic [7:0]  MSG_REGISTER         = 8'h02;
    localparam logic [7:0]  MSG_DECISIONS        = 8'h81;
    localparam logic [7:0]  MSG_REGISTER_RESPONSE = 8'h82;

    localparam logic [15:0] LINK_SYNC0  = 16'h1ACF;
    localparam logic [15:0] LINK_SYNC1  = 16'hFC1D;
    localparam logic [15:0] LINK_IDLE   = 16'h0000;
    localparam logic [15:0] LINK_ABORT  = 16'h8000;
    localparam int          SLOT_PAYLOAD_WORDS     = 2 * SLOT_WORDS;
    localparam int          FALLBACK_PAYLOAD_WORDS = 2 * LINK_PORTS;

    localparam int FLAG_FALLBACK  = 0;
    localparam int FLAG_REFERENCE = 1;
    localparam int FLAG_CANCEL    = 2;

    localparam int TIM_CYCLES_PER_SLOT = 125_000;
    localparam int SLOTS_PER_SECOND    = 1_000;

    localparam logic [1:0] FRAME_SLOT     = 2'd0;
    localparam logic [1:0] FRAME_FALLBACK = 2'd1;
    localparam logic [1:0] FRAME_ABORT    = 2'd2;

    // upper-triangle address of entry (i, j), i <= j
    function automatic logic [10:0] matrix_address(input logic [5:0] i, input logic [5:0] j);
        int unsigned row;
        int unsigned column;
        row    = 32'(i);
        column = 32'(j);
        return 11'(row * CANDIDATES - (row * (row - 1)) / 2 + (column - row));
    endfunction
endpackage
