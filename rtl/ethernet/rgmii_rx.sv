// RGMII receive at 1000 Mb/s through IDDRX1F input registers
module rgmii_rx (
    input  logic       rx_clk,
    input  logic       rx_reset,
    input  logic [3:0] rgmii_rxd,
    input  logic       rgmii_rx_ctl,
    output logic [7:0] rx_data,
    output logic       rx_valid,
    output logic       rx_error
);
    logic [4:0] pins;
    logic [4:0] rise;
    logic [4:0] fall;

    assign pins = {rgmii_rx_ctl, rgmii_rxd};

    // The PHY delays RXC by a quarter period, so both edges sample mid-bit.
    // Q0 holds the rising-edge bit (first in time), Q1 the falling-edge bit.
    for (genvar i = 0; i < 5; i++) begin : capture
        IDDRX1F ddr (.D(pins[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end

    // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling
    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            rx_data  <= '0;
            rx_valid <= 1'b0;
            rx_error <= 1'b0;
        end else begin
            rx_data  <= {fall[3:0], rise[3:0]};
            rx_valid <= rise[4];
            rx_error <= rise[4] ^ fall[4];
        end
    end
endmodule
