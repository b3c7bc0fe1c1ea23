// RGMII transmit at 1000 Mb/s through ODDRX1F output registers
module rgmii_tx (
    input  logic       tx_clk,
    input  logic       tx_reset,
    input  logic [7:0] tx_data,
    input  logic       tx_valid,
    input  logic       tx_error,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl,
    output logic       rgmii_txc
);
    logic [7:0] data;
    logic       enable;
    logic       control_fall;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            data         <= '0;
            enable       <= 1'b0;
            control_fall <= 1'b0;
        end else begin
            data         <= tx_data;
            enable       <= tx_valid;
            control_fall <= tx_valid ^ tx_error;
        end
    end

    // Bits 3:0 and TX_EN go out with the rising edge, bits 7:4 and
    // TX_EN xor TX_ER with the falling edge
    for (genvar i = 0; i < 4; i++) begin : drive
        ODDRX1F ddr (.SCLK(tx_clk), .RST(1'b0), .D0(data[i]), .D1(data[i + 4]), .Q(rgmii_txd[i]));
    end
    ODDRX1F control (.SCLK(tx_clk), .RST(1'b0), .D0(enable), .D1(control_fall), .Q(rgmii_tx_ctl));

    // The forwarded clock is edge-aligned with the data, the PHY adds the delay
    ODDRX1F clock (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
endmodule
