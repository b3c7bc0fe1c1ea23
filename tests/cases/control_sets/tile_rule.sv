// One flip-flop per control-set variant, each differing from the first in one setting
module tile_rule (
    input  logic       clk,
    input  logic       other_clk,
    input  logic [1:0] reset,
    input  logic [1:0] enable,
    input  logic [9:0] data,
    output logic [9:0] stages
);
    always_ff @(posedge clk or posedge reset[0]) if (reset[0]) stages[0] <= 1'b0; else if (enable[0]) stages[0] <= data[0];
    always_ff @(posedge clk or posedge reset[0]) if (reset[0]) stages[1] <= 1'b0; else if (enable[1]) stages[1] <= data[1];
    always_ff @(posedge clk or posedge reset[1]) if (reset[1]) stages[2] <= 1'b0; else if (enable[0]) stages[2] <= data[2];
    always_ff @(posedge other_clk or posedge reset[0]) if (reset[0]) stages[3] <= 1'b0; else if (enable[0]) stages[3] <= data[3];
    always_ff @(posedge clk) if (enable[0]) stages[4] <= data[4];
    always_ff @(posedge clk) if (reset[0]) stages[5] <= 1'b0; else if (enable[0]) stages[5] <= data[5];
    always_ff @(negedge clk or posedge reset[0]) if (reset[0]) stages[6] <= 1'b0; else if (enable[0]) stages[6] <= data[6];
    always_ff @(posedge clk or posedge reset[0]) if (reset[0]) stages[7] <= 1'b1; else if (enable[0]) stages[7] <= data[7];
    always_ff @(posedge clk or posedge reset[0]) if (reset[0]) stages[8] <= 1'b0; else stages[8] <= data[8];
    always_ff @(posedge clk or posedge reset[0]) if (reset[0]) stages[9] <= 1'b0; else if (!enable[0]) stages[9] <= data[9];
endmodule
