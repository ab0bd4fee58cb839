# local oscillator and derived clocks
LOCATE COMP "osc_25m" SITE "A6";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_25m" 25 MHz;
FREQUENCY NET "u_shell.clk_tx" 125 MHz;
FREQUENCY NET "u_shell.clk_ctrl" 62.5 MHz;
FREQUENCY NET "u_shell.clk_mem" 133.33 MHz;
FREQUENCY NET "u_shell.clk_forward" 133.33 MHz;
FREQUENCY NET "u_shell.u_jtag.jtck" 25 MHz;

# adc channel a, bank 6
LOCATE COMP "adc_a_dco_p" SITE "H2";
LOCATE COMP "adc_a_data_p[0]" SITE "J4";
LOCATE COMP "adc_a_data_p[1]" SITE "J3";
LOCATE COMP "adc_a_data_p[2]" SITE "K2";
LOCATE COMP "adc_a_data_p[3]" SITE "H1";
LOCATE COMP "adc_a_data_p[4]" SITE "L4";
LOCATE COMP "adc_a_data_p[5]" SITE "M4";
LOCATE COMP "adc_a_data_p[6]" SITE "N4";
IOBUF PORT "adc_a_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_a_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_a_dco_p" 250 MHz;
FREQUENCY NET "u_shell.u_capture_a.eclk" 250 MHz;
FREQUENCY NET "u_shell.wclk_a" 125 MHz;

# adc channel b, bank 3
LOCATE COMP "adc_b_dco_p" SITE "L19";
LOCATE COMP "adc_b_data_p[0]" SITE "L16";
LOCATE COMP "adc_b_data_p[1]" SITE "L18";
LOCATE COMP "adc_b_data_p[2]" SITE "N16";
LOCATE COMP "adc_b_data_p[3]" SITE "N18";
LOCATE COMP "adc_b_data_p[4]" SITE "R16";
LOCATE COMP "adc_b_data_p[5]" SITE "N19";
LOCATE COMP "adc_b_data_p[6]" SITE "P19";
IOBUF PORT "adc_b_dco_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_b_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_b_dco_p" 250 MHz;
FREQUENCY NET "u_shell.u_capture_b.eclk" 250 MHz;
FREQUENCY NET "u_shell.wclk_b" 125 MHz;

# datapath and trigger clocks, pll on wclk_a
FREQUENCY NET "u_shell.clk_dp" 125 MHz;
FREQUENCY NET "u_shell.clk_trig" 62.5 MHz;

# adc serial port, bank 2
LOCATE COMP "adc_sclk" SITE "F19";
LOCATE COMP "adc_sdio" SITE "F20";
LOCATE COMP "adc_cs_n" SITE "G20";
IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "adc_sdio" IO_TYPE=LVCMOS33;
IOBUF PORT "adc_cs_n" IO_TYPE=LVCMOS33;

# sdram, banks 0 and 1
LOCATE COMP "sdram_dq[0]" SITE "B6";
LOCATE COMP "sdram_dq[1]" SITE "E6";
LOCATE COMP "sdram_dq[2]" SITE "D6";
LOCATE COMP "sdram_dq[3]" SITE "E7";
LOCATE COMP "sdram_dq[4]" SITE "D7";
LOCATE COMP "sdram_dq[5]" SITE "C6";
LOCATE COMP "sdram_dq[6]" SITE "C7";
LOCATE COMP "sdram_dq[7]" SITE "E8";
LOCATE COMP "sdram_dq[8]" SITE "D8";
LOCATE COMP "sdram_dq[9]" SITE "C8";
LOCATE COMP "sdram_dq[10]" SITE "B8";
LOCATE COMP "sdram_dq[11]" SITE "A7";
LOCATE COMP "sdram_dq[12]" SITE "A8";
LOCATE COMP "sdram_dq[13]" SITE "D9";
LOCATE COMP "sdram_dq[14]" SITE "E9";
LOCATE COMP "sdram_dq[15]" SITE "C9";
LOCATE COMP "sdram_dqm[0]" SITE "D10";
LOCATE COMP "sdram_dqm[1]" SITE "E10";
LOCATE COMP "sdram_addr[0]" SITE "B9";
LOCATE COMP "sdram_addr[1]" SITE "C10";
LOCATE COMP "sdram_addr[2]" SITE "A9";
LOCATE COMP "sdram_addr[3]" SITE "B10";
LOCATE COMP "sdram_addr[4]" SITE "A10";
LOCATE COMP "sdram_addr[5]" SITE "A11";
LOCATE COMP "sdram_addr[6]" SITE "B11";
LOCATE COMP "sdram_addr[7]" SITE "C11";
LOCATE COMP "sdram_clk" SITE "D11";
LOCATE COMP "sdram_cs_n" SITE "E11";
LOCATE COMP "sdram_ras_n" SITE "B12";
LOCATE COMP "sdram_cas_n" SITE "C12";
LOCATE COMP "sdram_we_n" SITE "D12";
LOCATE COMP "sdram_ba[0]" SITE "E12";
LOCATE COMP "sdram_ba[1]" SITE "A12";
LOCATE COMP "sdram_addr[8]" SITE "A13";
LOCATE COMP "sdram_addr[9]" SITE "B13";
LOCATE COMP "sdram_addr[10]" SITE "C13";
LOCATE COMP "sdram_addr[11]" SITE "D13";
LOCATE COMP "sdram_addr[12]" SITE "E13";
LOCATE COMP "sdram_dqm[2]" SITE "A14";
LOCATE COMP "sdram_dqm[3]" SITE "C14";
LOCATE COMP "sdram_dq[16]" SITE "D14";
LOCATE COMP "sdram_dq[17]" SITE "E14";
LOCATE COMP "sdram_dq[18]" SITE "A15";
LOCATE COMP "sdram_dq[19]" SITE "B15";
LOCATE COMP "sdram_dq[20]" SITE "C15";
LOCATE COMP "sdram_dq[21]" SITE "D15";
LOCATE COMP "sdram_dq[22]" SITE "E15";
LOCATE COMP "sdram_dq[23]" SITE "A16";
LOCATE COMP "sdram_dq[24]" SITE "B16";
LOCATE COMP "sdram_dq[25]" SITE "C16";
LOCATE COMP "sdram_dq[26]" SITE "D16";
LOCATE COMP "sdram_dq[27]" SITE "B17";
LOCATE COMP "sdram_dq[28]" SITE "C17";
LOCATE COMP "sdram_dq[29]" SITE "A17";
LOCATE COMP "sdram_dq[30]" SITE "B18";
LOCATE COMP "sdram_dq[31]" SITE "A18";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;

# rgmii and management, bank 7
LOCATE COMP "rgmii_rxc" SITE "F2";
LOCATE COMP "rgmii_rx_ctl" SITE "H5";
LOCATE COMP "rgmii_rxd[0]" SITE "E2";
LOCATE COMP "rgmii_rxd[1]" SITE "F3";
LOCATE COMP "rgmii_rxd[2]" SITE "G3";
LOCATE COMP "rgmii_rxd[3]" SITE "H3";
LOCATE COMP "rgmii_txc" SITE "C1";
LOCATE COMP "rgmii_tx_ctl" SITE "D1";
LOCATE COMP "rgmii_txd[0]" SITE "D2";
LOCATE COMP "rgmii_txd[1]" SITE "E1";
LOCATE COMP "rgmii_txd[2]" SITE "A2";
LOCATE COMP "rgmii_txd[3]" SITE "B1";
LOCATE COMP "mdc" SITE "C2";
LOCATE COMP "mdio" SITE "H4";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "mdc" IO_TYPE=LVCMOS33;
IOBUF PORT "mdio" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHz;
FREQUENCY NET "u_shell.clk_rx" 125 MHz;

# trigger, phy reset, reset in and status, bank 2
LOCATE COMP "trig_in" SITE "J19";
LOCATE COMP "trig_out" SITE "J20";
LOCATE COMP "phy_rst_n" SITE "E20";
LOCATE COMP "rst_in_n" SITE "D18";
LOCATE COMP "led[0]" SITE "E17";
LOCATE COMP "led[1]" SITE "E18";
LOCATE COMP "led[2]" SITE "F18";
LOCATE COMP "led[3]" SITE "F17";
IOBUF PORT "trig_in" IO_TYPE=LVCMOS33;
IOBUF PORT "trig_out" IO_TYPE=LVCMOS33;
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_in_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
