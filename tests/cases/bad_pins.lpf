# LFE5U-85F-8BG381, every bank at 3.3 V
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 3.3 V;

# board oscillator
# nextpnr derives clk_core, clk_sdram, clk_sdram_shift and clk_ctrl from this through the pll
LOCATE COMP "clk25" SITE "U16";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;

# bridge clock
LOCATE COMP "bd_clk" SITE "H2";
IOBUF PORT "bd_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "bd_clk" 100 MHZ;

# bridge control
LOCATE COMP "bd_rxf_n" SITE "G3";
LOCATE COMP "bd_txe_n" SITE "F3";
LOCATE COMP "bd_rd_n" SITE "E2";
LOCATE COMP "bd_wr_n" SITE "H4";
LOCATE COMP "bd_oe_n" SITE "G5";
LOCATE COMP "bd_siwu_n" SITE "G2";
LOCATE COMP "bd_rst_n" SITE "F1";
IOBUF PORT "bd_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "bd_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "bd_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# bridge byte enables
LOCATE COMP "bd_be[0]" SITE "H5";
LOCATE COMP "bd_be[1]" SITE "H3";
LOCATE COMP "bd_be[2]" SITE "J4";
LOCATE COMP "bd_be[3]" SITE "J5";
IOBUF PORT "bd_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_be[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_be[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# bridge data, bank 7
LOCATE COMP "bd_data[0]" SITE "C1";
LOCATE COMP "bd_data[1]" SITE "D1";
LOCATE COMP "bd_data[2]" SITE "D2";
LOCATE COMP "bd_data[3]" SITE "E1";
LOCATE COMP "bd_data[4]" SITE "A2";
LOCATE COMP "bd_data[5]" SITE "T18";
LOCATE COMP "bd_data[6]" SITE "B2";
LOCATE COMP "bd_data[7]" SITE "C2";
LOCATE COMP "bd_data[8]" SITE "F4";
LOCATE COMP "bd_data[9]" SITE "E3";
LOCATE COMP "bd_data[10]" SITE "E5";
LOCATE COMP "bd_data[11]" SITE "F5";
LOCATE COMP "bd_data[12]" SITE "E4";
LOCATE COMP "bd_data[13]" SITE "D5";
LOCATE COMP "bd_data[14]" SITE "C3";
LOCATE COMP "bd_data[15]" SITE "D3";

# bridge data, bank 6
LOCATE COMP "bd_data[16]" SITE "J3";
LOCATE COMP "bd_data[17]" SITE "K3";
LOCATE COMP "bd_data[18]" SITE "K2";
LOCATE COMP "bd_data[19]" SITE "J1";
LOCATE COMP "bd_data[20]" SITE "H1";
LOCATE COMP "bd_data[21]" SITE "K1";
LOCATE COMP "bd_data[22]" SITE "K4";
LOCATE COMP "bd_data[23]" SITE "K5";
LOCATE COMP "bd_data[24]" SITE "L4";
LOCATE COMP "bd_data[25]" SITE "L5";
LOCATE COMP "bd_data[26]" SITE "M5";
LOCATE COMP "bd_data[27]" SITE "M4";
LOCATE COMP "bd_data[28]" SITE "N5";
LOCATE COMP "bd_data[29]" SITE "N4";
LOCATE COMP "bd_data[30]" SITE "P5";
LOCATE COMP "bd_data[31]" SITE "N3";
IOBUF PORT "bd_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "bd_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram clocks, one per part, from oddrx1f on clk_sdram_shift
LOCATE COMP "sd_clk[0]" SITE "K16";
LOCATE COMP "sd_clk[1]" SITE "M17";
IOBUF PORT "sd_clk[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_clk[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram address, bank 2
LOCATE COMP "sd_addr[0]" SITE "J19";
LOCATE COMP "sd_addr[1]" SITE "K19";
LOCATE COMP "sd_addr[2]" SITE "J20";
LOCATE COMP "sd_addr[3]" SITE "K20";
LOCATE COMP "sd_addr[4]" SITE "G19";
LOCATE COMP "sd_addr[5]" SITE "H20";
LOCATE COMP "sd_addr[6]" SITE "J18";
LOCATE COMP "sd_addr[7]" SITE "K18";
LOCATE COMP "sd_addr[8]" SITE "E20";
LOCATE COMP "sd_addr[9]" SITE "F19";
LOCATE COMP "sd_addr[10]" SITE "F20";
LOCATE COMP "sd_addr[11]" SITE "G20";
LOCATE COMP "sd_addr[12]" SITE "C20";
IOBUF PORT "sd_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram bank and command, bank 3
LOCATE COMP "sd_ba[0]" SITE "L20";
LOCATE COMP "sd_ba[1]" SITE "M20";
LOCATE COMP "sd_cs_n" SITE "L19";
LOCATE COMP "sd_ras_n" SITE "M19";
LOCATE COMP "sd_cas_n" SITE "L16";
LOCATE COMP "sd_we_n" SITE "L17";
LOCATE COMP "sd_cke" SITE "L18";
IOBUF PORT "sd_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram part 0, bank 2
LOCATE COMP "sd_dqm[0]" SITE "K17";
LOCATE COMP "sd_dqm[1]" SITE "D19";
LOCATE COMP "sd_dq[0]" SITE "H18";
LOCATE COMP "sd_dq[1]" SITE "H17";
LOCATE COMP "sd_dq[2]" SITE "J17";
LOCATE COMP "sd_dq[3]" SITE "J16";
LOCATE COMP "sd_dq[4]" SITE "F17";
LOCATE COMP "sd_dq[5]" SITE "G18";
LOCATE COMP "sd_dq[6]" SITE "G16";
LOCATE COMP "sd_dq[7]" SITE "H16";
LOCATE COMP "sd_dq[8]" SITE "D18";
LOCATE COMP "sd_dq[9]" SITE "E17";
LOCATE COMP "sd_dq[10]" SITE "E18";
LOCATE COMP "sd_dq[11]" SITE "F18";
LOCATE COMP "sd_dq[12]" SITE "C18";
LOCATE COMP "sd_dq[13]" SITE "D17";
LOCATE COMP "sd_dq[14]" SITE "E16";
LOCATE COMP "sd_dq[15]" SITE "F16";
IOBUF PORT "sd_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sdram part 1, bank 3
LOCATE COMP "sd_dqm[2]" SITE "M18";
LOCATE COMP "sd_dqm[3]" SITE "N16";
LOCATE COMP "sd_dq[16]" SITE "N18";
LOCATE COMP "sd_dq[17]" SITE "P17";
LOCATE COMP "sd_dq[18]" SITE "N17";
LOCATE COMP "sd_dq[19]" SITE "P16";
LOCATE COMP "sd_dq[20]" SITE "R16";
LOCATE COMP "sd_dq[21]" SITE "R17";
LOCATE COMP "sd_dq[22]" SITE "T16";
LOCATE COMP "sd_dq[23]" SITE "N19";
LOCATE COMP "sd_dq[24]" SITE "N20";
LOCATE COMP "sd_dq[25]" SITE "P19";
LOCATE COMP "sd_dq[26]" SITE "P18";
LOCATE COMP "sd_dq[27]" SITE "P20";
LOCATE COMP "sd_dq[28]" SITE "R20";
LOCATE COMP "sd_dq[29]" SITE "T20";
LOCATE COMP "sd_dq[30]" SITE "U20";
LOCATE COMP "sd_dq[31]" SITE "T19";
IOBUF PORT "sd_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sd_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# board reset
LOCATE COMP "board_rst_n" SITE "A12";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# status leds
LOCATE COMP "led[0]" SITE "A13";
LOCATE COMP "led[1]" SITE "B13";
LOCATE COMP "led[2]" SITE "C13";
LOCATE COMP "led[3]" SITE "D13";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# test header
LOCATE COMP "test_point[0]" SITE "E6";
LOCATE COMP "test_point[1]" SITE "D6";
LOCATE COMP "test_point[2]" SITE "E7";
LOCATE COMP "test_point[3]" SITE "D7";
IOBUF PORT "test_point[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "test_point[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "test_point[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "test_point[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
