// Kept copies of a domain reset, asserted with it and released a cycle later
module reset_copies #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              reset,
    output logic [COPIES-1:0] copy
);
    // Each copy is a process of its own with keep, because synthesis merges
    // identical flops otherwise and one copy would again drive every unit.
    for (genvar c = 0; c < COPIES; c++) begin : gen_copy
        (* keep *) logic flop;

        (* keep *)
        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                flop <= 1'b1;
            else
                flop <= 1'b0;
        end

        assign copy[c] = flop;
    end
endmodule
