# Pins of a small routed design for the pin timing check

# Clocks at the pins
FREQUENCY PORT "clk125_osc" 125 MHz;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
FREQUENCY PORT "usb_clkout" 60 MHz;

# PLL and divider outputs
FREQUENCY NET "sdram_clk_pll" 100 MHz;
FREQUENCY NET "lvds_sclk" 150 MHz;
FREQUENCY NET "lvds_eclk" 300 MHz;

# Oscillator and RGMII receive
LOCATE COMP "clk125_osc" SITE "U16";
IOBUF PORT "clk125_osc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxc" SITE "F2";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "E2";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "H4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# LVDS output, one pair in each bank
LOCATE COMP "lvds_clk" SITE "J19";
IOBUF PORT "lvds_clk" IO_TYPE=LVDS PULLMODE=NONE;
LOCATE COMP "lvds_data[0]" SITE "C18";
IOBUF PORT "lvds_data[0]" IO_TYPE=LVDS PULLMODE=NONE;
LOCATE COMP "lvds_data[1]" SITE "L16";
IOBUF PORT "lvds_data[1]" IO_TYPE=LVDS PULLMODE=NONE;

# SDRAM
LOCATE COMP "sdram_clk" SITE "D11";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "E11";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
LOCATE COMP "sdram_dq[1]" SITE "B12";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# USB FIFO bridge
LOCATE COMP "usb_clkout" SITE "B11";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "usb_data[0]" SITE "R1";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[1]" SITE "T1";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "C11";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
