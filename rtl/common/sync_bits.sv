// Two-flop synchronizer for levels and Gray-coded words
module sync_bits #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);
    (* keep *) logic [WIDTH-1:0] meta;

    // Keep on the process, not only on the wire: otherwise synthesis merges
    // identical synchronizers of different lanes into one, which then sits
    // in one lane's region and drives the others across the die.
    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            meta <= RESET_VALUE;
            q    <= RESET_VALUE;
        end else begin
            meta <= d;
            q    <= meta;
        end
    end
endmodule
