// Flip-flop chain whose resets and enables are shared round robin
module shift_chain #(
    parameter int LENGTH  = 64,
    parameter int RESETS  = 1,
    parameter int ENABLES = 1
) (
    input  logic               clk,
    input  logic [RESETS-1:0]  reset,
    input  logic [ENABLES-1:0] enable,
    input  logic               data_in,
    output logic               data_out
);
    logic [LENGTH-1:0] stages;

    for (genvar index = 0; index < LENGTH; index++) begin : gen_stage
        always_ff @(posedge clk or posedge reset[index % RESETS])
            if (reset[index % RESETS]) stages[index] <= 1'b0;
            else if (enable[index % ENABLES]) stages[index] <= index == 0 ? data_in : stages[index - 1];
    end

    assign data_out = stages[LENGTH-1];
endmodule
