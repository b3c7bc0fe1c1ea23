# Scheduler-precoder image, LFE5U-85F-7 CABGA554

# Board oscillator
LOCATE COMP "clk25" SITE "W2";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;

# Core PLL outputs
FREQUENCY NET "dp_clk" 93.75 MHZ;
FREQUENCY NET "sel_clk" 75 MHZ;
FREQUENCY NET "tx_clk" 125 MHZ;

# RGMII receive
LOCATE COMP "rgmii_rxc" SITE "A12";
LOCATE COMP "rgmii_rx_ctl" SITE "E11";
LOCATE COMP "rgmii_rxd[0]" SITE "D11";
LOCATE COMP "rgmii_rxd[1]" SITE "C11";
LOCATE COMP "rgmii_rxd[2]" SITE "B11";
LOCATE COMP "rgmii_rxd[3]" SITE "A10";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# RGMII transmit
LOCATE COMP "rgmii_txc" SITE "C10";
LOCATE COMP "rgmii_tx_ctl" SITE "B10";
LOCATE COMP "rgmii_txd[0]" SITE "E10";
LOCATE COMP "rgmii_txd[1]" SITE "D10";
LOCATE COMP "rgmii_txd[2]" SITE "D9";
LOCATE COMP "rgmii_txd[3]" SITE "C9";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management
LOCATE COMP "phy_mdc" SITE "E8";
LOCATE COMP "phy_mdio" SITE "D8";
LOCATE COMP "phy_reset_n" SITE "B8";
LOCATE COMP "phy_int_n" SITE "C8";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Link 0, bank 7
LOCATE COMP "link0_data[0]" SITE "D4";
LOCATE COMP "link0_data[1]" SITE "D2";
LOCATE COMP "link0_clk" SITE "F2";
LOCATE COMP "link0_data[2]" SITE "F5";
LOCATE COMP "link0_data[3]" SITE "J6";
LOCATE COMP "link0_status" SITE "K5";
IOBUF PORT "link0_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link0_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link0_clk" IO_TYPE=LVDS;
IOBUF PORT "link0_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link0_data[3]" IO_TYPE=LVDS;
IOBUF PORT "link0_status" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY NET "eclk_left" 250 MHZ;
FREQUENCY NET "sclk_left" 125 MHZ;

# Link 1, bank 2
LOCATE COMP "link1_data[0]" SITE "D23";
LOCATE COMP "link1_data[1]" SITE "D25";
LOCATE COMP "link1_clk" SITE "F25";
LOCATE COMP "link1_data[2]" SITE "F22";
LOCATE COMP "link1_data[3]" SITE "J21";
LOCATE COMP "link1_status" SITE "K22";
IOBUF PORT "link1_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link1_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link1_clk" IO_TYPE=LVDS;
IOBUF PORT "link1_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link1_data[3]" IO_TYPE=LVDS;
IOBUF PORT "link1_status" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY NET "eclk_right" 250 MHZ;
FREQUENCY NET "sclk_right" 125 MHZ;

# Timing endpoint, bank 6
LOCATE COMP "tim_clk" SITE "H3";
LOCATE COMP "tim_pps_utc" SITE "K2";
IOBUF PORT "tim_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "tim_pps_utc" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "tim_clk" 125 MHZ;

# Boot flash, bank 8
LOCATE COMP "flash_cs_n" SITE "AA2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
LOCATE COMP "flash_wp_n" SITE "AF2";
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;

# Reset, reconfiguration and LEDs, bank 4
LOCATE COMP "board_reset_n" SITE "AA22";
LOCATE COMP "reconfig_n" SITE "AA23";
LOCATE COMP "led[0]" SITE "AB24";
LOCATE COMP "led[1]" SITE "AA24";
LOCATE COMP "led[2]" SITE "AB25";
LOCATE COMP "led[3]" SITE "AA25";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33 DRIVE=8 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
