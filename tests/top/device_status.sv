// Status pair of one beamforming device: idle high, start bit, 16 bits LSB first, stop bit
`timescale 1ps/1fs
module device_status #(
    parameter real BIT_PS = 1_000_000.0
) (
    output logic status
);
    initial status = 1'b1;

    // A clear good_stop sends a low stop bit, which the image must count as a framing error
    task automatic send_word(input logic [15:0] word, input bit good_stop);
        status = 1'b0;
        #(BIT_PS);
        for (int i = 0; i < 16; i++) begin
            status = word[i];
            #(BIT_PS);
        end
        status = good_stop;
        #(BIT_PS);
        status = 1'b1;
        #(3.0 * BIT_PS);
    endtask
endmodule
