// Held word across clocks with valid/ready on both sides. The source word
// is captured on acceptance and held until the destination has taken it and
// the acknowledge toggle has come back, so the destination samples a stable
// word. While either side is in reset both sides drop the transfer in flight
// and the source is not ready. A reset moves its side's toggle back to zero,
// so each side must see the other's reset before it can see that toggle
// edge: the toggles pass three flops and the resets two. src_dropped pulses
// once when a destination reset clears a transfer whose acknowledge had not
// come back, which includes a word the destination took just before its
// reset. Each side's synchronizer takes the other side's reset from its
// _reset_level input, which carries the same signal as that reset but may
// come from an earlier net (tx_reset_level is tx_reset before its DCCA).
module handshake_cross #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_reset,
    input  logic             src_reset_level,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_dropped,

    input  logic             dst_clk,
    input  logic             dst_reset,
    input  logic             dst_reset_level,
    output logic             dst_valid,
    input  logic             dst_ready,
    output logic [WIDTH-1:0] dst_data
);
    logic             request_toggle;
    logic             acknowledge_toggle;
    logic             acknowledge_seen;
    logic             acknowledge_near;
    logic             busy;
    logic [WIDTH-1:0] held;
    logic             dst_in_reset_at_src;
    logic             src_in_reset_at_dst;
    logic             request_seen;
    logic             request_near;
    logic             request_last;
    logic             pending;

    // source side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) dst_reset_sync (
        .clk(src_clk), .reset(src_reset), .d(dst_reset_level), .q(dst_in_reset_at_src)
    );
    sync_bits #(.WIDTH(1)) acknowledge_sync (
        .clk(src_clk), .reset(src_reset), .d(acknowledge_toggle), .q(acknowledge_near)
    );

    always_ff @(posedge src_clk or posedge src_reset) begin
        if (src_reset)
            acknowledge_seen <= 1'b0;
        else
            acknowledge_seen <= acknowledge_near;
    end

    assign src_ready = !busy && !dst_in_reset_at_src;

    always_ff @(posedge src_clk or posedge src_reset) begin
        if (src_reset) begin
            request_toggle <= 1'b0;
            busy           <= 1'b0;
            held           <= '0;
            src_dropped    <= 1'b0;
        end else begin
            src_dropped <= 1'b0;
            if (dst_in_reset_at_src) begin
                request_toggle <= acknowledge_seen;
                busy           <= 1'b0;
                src_dropped    <= busy;
            end else if (src_valid && src_ready) begin
                held           <= src_data;
                request_toggle <= ~request_toggle;
                busy           <= 1'b1;
            end else if (busy && acknowledge_seen == request_toggle) begin
                busy <= 1'b0;
            end
        end
    end

    // destination side
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) src_reset_sync (
        .clk(dst_clk), .reset(dst_reset), .d(src_reset_level), .q(src_in_reset_at_dst)
    );
    sync_bits #(.WIDTH(1)) request_sync (
        .clk(dst_clk), .reset(dst_reset), .d(request_toggle), .q(request_near)
    );

    always_ff @(posedge dst_clk or posedge dst_reset) begin
        if (dst_reset)
            request_seen <= 1'b0;
        else
            request_seen <= request_near;
    end

    always_ff @(posedge dst_clk or posedge dst_reset) begin
        if (dst_reset) begin
            request_last       <= 1'b0;
            acknowledge_toggle <= 1'b0;
            pending            <= 1'b0;
            dst_data           <= '0;
        end else if (src_in_reset_at_dst) begin
            request_last       <= request_seen;
            acknowledge_toggle <= request_seen;
            pending            <= 1'b0;
        end else begin
            if (request_seen != request_last) begin
                request_last <= request_seen;
                pending      <= 1'b1;
                dst_data     <= held;
            end else if (pending && dst_ready) begin
                pending            <= 1'b0;
                acknowledge_toggle <= request_last;
            end
        end
    end

    assign dst_valid = pending;
endmodule
