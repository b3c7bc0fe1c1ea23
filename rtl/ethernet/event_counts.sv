// Small saturating event counts, handed to another clock as one word. Each
// field is cleared when its value is accepted by the crossing, so nothing
// is counted twice and a reset on either side loses at most the counts in
// flight.
module event_counts #(
    parameter int EVENTS = 7
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic [EVENTS-1:0]     event_pulse,
    output logic                  send_valid,
    input  logic                  send_ready,
    output logic [4*EVENTS-1:0]   send_counts
);
    logic [3:0] pending [EVENTS];

    for (genvar i = 0; i < EVENTS; i++) begin : field
        assign send_counts[4 * i +: 4] = pending[i];

        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                pending[i] <= '0;
            else if (send_valid && send_ready)
                pending[i] <= 4'(event_pulse[i]);
            else if (event_pulse[i] && pending[i] != 4'hF)
                pending[i] <= pending[i] + 1'b1;
        end
    end

    assign send_valid = send_counts != '0;
endmodule
