// Edge clock, divided clock and serializers of one link. ECLKSYNCB stops the
// edge clock while the CLKDIVF and the ODDRX2F cells leave reset, so that the
// divider and every serializer start on the same edge. The start-up runs on
// tx_clk, the link PLL's reference, and begins again whenever the PLL unlocks.
module link_phy #(
    parameter int SETTLE_CYCLES = 256
) (
    input  logic        pll_clock,
    input  logic        pll_lock,
    input  logic        tx_clk,
    input  logic        tx_reset,

    output logic        eclk,
    output logic        sclk,
    output logic        ready,

    input  logic [15:0] word,
    output logic        pair_clk,
    output logic [3:0]  pair_data
);
    localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + 1);

    // start-up sequence
    typedef enum logic [2:0] {WAIT_LOCK, SETTLE, STOP, RELEASE, START, RUN} start_t;

    start_t                start_state;
    logic                  lock_seen;
    logic [COUNT_BITS-1:0] count;
    logic                  eclk_stop;
    logic                  gear_reset;

    sync_bits #(.WIDTH(1)) lock_sync (
        .clk(tx_clk), .reset(tx_reset), .d(pll_lock), .q(lock_seen)
    );

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            start_state <= WAIT_LOCK;
            count       <= '0;
            eclk_stop   <= 1'b0;
            gear_reset  <= 1'b1;
            ready       <= 1'b0;
        end else if (!lock_seen) begin
            start_state <= WAIT_LOCK;
            count       <= '0;
            eclk_stop   <= 1'b0;
            gear_reset  <= 1'b1;
            ready       <= 1'b0;
        end else begin
            count <= count + 1'b1;
            case (start_state)
                WAIT_LOCK: begin
                    start_state <= SETTLE;
                    count       <= '0;
                end
                SETTLE:
                    if (count == COUNT_BITS'(SETTLE_CYCLES)) begin
                        start_state <= STOP;
                        eclk_stop   <= 1'b1;
                        count       <= '0;
                    end
                STOP:
                    if (count == COUNT_BITS'(4)) begin
                        start_state <= RELEASE;
                        gear_reset  <= 1'b0;
                        count       <= '0;
                    end
                RELEASE:
                    if (count == COUNT_BITS'(4)) begin
                        start_state <= START;
                        eclk_stop   <= 1'b0;
                        count       <= '0;
                    end
                START:
                    if (count == COUNT_BITS'(4)) begin
                        start_state <= RUN;
                        ready       <= 1'b1;
                    end
                default:
                    count <= count;
            endcase
        end
    end

    // clocks
    ECLKSYNCB edge_sync (.ECLKI(pll_clock), .STOP(eclk_stop), .ECLKO(eclk));

    CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) divider (
        .CLKI(eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(sclk)
    );

    // serializers, first bit in time on D0
    ODDRX2F #(.GSR("DISABLED")) clock_out (
        .SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(pair_clk)
    );

    for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
        ODDRX2F #(.GSR("DISABLED")) data_out (
            .SCLK(sclk), .ECLK(eclk), .RST(gear_reset),
            .D0(word[4 * pair]), .D1(word[4 * pair + 1]),
            .D2(word[4 * pair + 2]), .D3(word[4 * pair + 3]),
            .Q(pair_data[pair])
        );
    end
endmodule
