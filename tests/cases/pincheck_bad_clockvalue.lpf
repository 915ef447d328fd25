# pincheck negative case: the core clock constrained faster than the specification gives
# expect: clk_core: FREQUENCY 100 MHz, the specification gives 90 MHz
# LFE5U-85F-8 CABGA554 pin and clock constraints for analyzer_top

# Board clocks
FREQUENCY PORT "osc_clk" 25 MHZ;
FREQUENCY PORT "lvds_clock" 250 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# Link clocks
FREQUENCY NET "eclk_l" 250 MHZ;
FREQUENCY NET "eclk_r" 250 MHZ;
FREQUENCY NET "sclk_l" 125 MHZ;
FREQUENCY NET "sclk_r" 125 MHZ;

# Core and mem clocks
FREQUENCY NET "clk_core" 100 MHZ;
FREQUENCY NET "clk_mem" 125 MHZ;

# Link, left side (bank 7 clock, bank 6 data and frame)
LOCATE COMP "lvds_clock" SITE "C2";
LOCATE COMP "lvds_x[0]" SITE "L2";
LOCATE COMP "lvds_x[1]" SITE "N1";
LOCATE COMP "lvds_x[2]" SITE "P4";
LOCATE COMP "lvds_x[3]" SITE "R4";
LOCATE COMP "lvds_x[4]" SITE "V4";
LOCATE COMP "lvds_x[5]" SITE "W4";
LOCATE COMP "lvds_x[6]" SITE "T3";
LOCATE COMP "lvds_x[7]" SITE "P2";
LOCATE COMP "lvds_frame" SITE "V1";
IOBUF PORT "lvds_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_x[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_frame" IO_TYPE=LVDS DIFFRESISTOR=100;

# Link, right side (bank 3)
LOCATE COMP "lvds_y[0]" SITE "L25";
LOCATE COMP "lvds_y[1]" SITE "N26";
LOCATE COMP "lvds_y[2]" SITE "P23";
LOCATE COMP "lvds_y[3]" SITE "R23";
LOCATE COMP "lvds_y[4]" SITE "V23";
LOCATE COMP "lvds_y[5]" SITE "W23";
LOCATE COMP "lvds_y[6]" SITE "T24";
LOCATE COMP "lvds_y[7]" SITE "P25";
IOBUF PORT "lvds_y[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_y[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# RGMII and PHY management (bank 2, 2.5 V shared with the right link)
LOCATE COMP "rgmii_txc" SITE "F22";
LOCATE COMP "rgmii_tx_ctl" SITE "F23";
LOCATE COMP "rgmii_txd[0]" SITE "H21";
LOCATE COMP "rgmii_txd[1]" SITE "J21";
LOCATE COMP "rgmii_txd[2]" SITE "K21";
LOCATE COMP "rgmii_txd[3]" SITE "H23";
LOCATE COMP "rgmii_rxc" SITE "K23";
LOCATE COMP "rgmii_rx_ctl" SITE "L23";
LOCATE COMP "rgmii_rxd[0]" SITE "N21";
LOCATE COMP "rgmii_rxd[1]" SITE "N22";
LOCATE COMP "rgmii_rxd[2]" SITE "K22";
LOCATE COMP "rgmii_rxd[3]" SITE "J23";
LOCATE COMP "mdc" SITE "L22";
LOCATE COMP "mdio" SITE "M21";
LOCATE COMP "phy_reset_n" SITE "M23";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# SDRAM data (bank 0)
LOCATE COMP "sdram_dq[0]" SITE "B4";
LOCATE COMP "sdram_dq[1]" SITE "A4";
LOCATE COMP "sdram_dq[2]" SITE "D5";
LOCATE COMP "sdram_dq[3]" SITE "C5";
LOCATE COMP "sdram_dq[4]" SITE "E6";
LOCATE COMP "sdram_dq[5]" SITE "D6";
LOCATE COMP "sdram_dq[6]" SITE "C6";
LOCATE COMP "sdram_dq[7]" SITE "B6";
LOCATE COMP "sdram_dq[8]" SITE "A5";
LOCATE COMP "sdram_dq[9]" SITE "A6";
LOCATE COMP "sdram_dq[10]" SITE "A8";
LOCATE COMP "sdram_dq[11]" SITE "A9";
LOCATE COMP "sdram_dq[12]" SITE "B8";
LOCATE COMP "sdram_dq[13]" SITE "C8";
LOCATE COMP "sdram_dq[14]" SITE "E8";
LOCATE COMP "sdram_dq[15]" SITE "D8";
LOCATE COMP "sdram_dqm[0]" SITE "D9";
LOCATE COMP "sdram_dqm[1]" SITE "C9";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SDRAM clock, command and address (bank 1)
LOCATE COMP "sdram_clk" SITE "B13";
LOCATE COMP "sdram_cke" SITE "A18";
LOCATE COMP "sdram_cs_n" SITE "E19";
LOCATE COMP "sdram_ras_n" SITE "D19";
LOCATE COMP "sdram_cas_n" SITE "C19";
LOCATE COMP "sdram_we_n" SITE "B19";
LOCATE COMP "sdram_ba[0]" SITE "C18";
LOCATE COMP "sdram_ba[1]" SITE "D18";
LOCATE COMP "sdram_a[0]" SITE "B14";
LOCATE COMP "sdram_a[1]" SITE "A14";
LOCATE COMP "sdram_a[2]" SITE "A15";
LOCATE COMP "sdram_a[3]" SITE "D16";
LOCATE COMP "sdram_a[4]" SITE "E16";
LOCATE COMP "sdram_a[5]" SITE "B16";
LOCATE COMP "sdram_a[6]" SITE "C16";
LOCATE COMP "sdram_a[7]" SITE "A16";
LOCATE COMP "sdram_a[8]" SITE "A17";
LOCATE COMP "sdram_a[9]" SITE "B17";
LOCATE COMP "sdram_a[10]" SITE "C17";
LOCATE COMP "sdram_a[11]" SITE "D17";
LOCATE COMP "sdram_a[12]" SITE "E17";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# Oscillator (bank 1, URC PLL input)
LOCATE COMP "osc_clk" SITE "A24";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;

# SPI configuration flash (bank 8); its clock is the dedicated CCLK pin through USRMCLK
LOCATE COMP "flash_cs_n" SITE "AA2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Reset, trigger, reboot and LEDs (bank 4)
LOCATE COMP "reset_n" SITE "AA22";
LOCATE COMP "trigger_in" SITE "AA23";
LOCATE COMP "trigger_out" SITE "AB24";
LOCATE COMP "reboot_n" SITE "AA24";
LOCATE COMP "led[0]" SITE "AB25";
LOCATE COMP "led[1]" SITE "AA25";
LOCATE COMP "led[2]" SITE "AE25";
LOCATE COMP "led[3]" SITE "AD25";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "trigger_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "trigger_out" IO_TYPE=LVCMOS33;
IOBUF PORT "reboot_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
