module oropendola_top #(
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic        clk25,
  input  logic        board_rst_n,
  output logic [3:0]  led,
  output logic [3:0]  test_point,

  input  logic        bd_clk,
  inout  wire  [31:0] bd_data,
  inout  wire  [3:0]  bd_be,
  input  logic        bd_rxf_n,
  input  logic        bd_txe_n,
  output logic        bd_rd_n,
  output logic        bd_wr_n,
  output logic        bd_oe_n,
  output logic        bd_siwu_n,
  input  logic        bd_rst_n,

  output logic [1:0]  sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_addr,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // input delay on the bridge data and flags, about 25 ps per step, so 108 is about 2.7 ns at
  // configuration. the bridge clock reaches the input registers through the global network with
  // no pll, and without this delay they miss their hold time by up to 2 ns. all 34 delays move
  // together, stepped by the parser
  localparam int BRIDGE_INPUT_DELAY = int'(link_pkg::DELAY_BUILD_VALUE);

  logic clk_core;
  logic clk_sdram;
  logic clk_sdram_shift;
  logic clk_ctrl;
  logic clk_bridge;
  logic pll_lock;
  logic [1:0] pll_phase_sel;
  logic pll_phase_dir;
  logic pll_phase_step;

  // pll: 25 MHz in, 500 MHz vco
  // clk_sdram_shift runs two vco cycles (4.0 ns, 180 degrees) after clk_sdram at configuration,
  // and the dynamic phase inputs move it alone in eighths of a vco cycle
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(4),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(4),
    .CLKOS2_CPHASE(5),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(10),
    .CLKOS3_CPHASE(9),
    .CLKOS3_FPHASE(0),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("ENABLED")
  ) pll (
    .CLKI(clk25),
    .CLKFB(clk_core),
    .RST(1'b0),
    .STDBY(1'b0),
    .PHASESEL0(pll_phase_sel[0]),
    .PHASESEL1(pll_phase_sel[1]),
    .PHASEDIR(pll_phase_dir),
    .PHASESTEP(pll_phase_step),
    .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_core),
    .CLKOS(clk_sdram),
    .CLKOS2(clk_sdram_shift),
    .CLKOS3(clk_ctrl),
    .LOCK(pll_lock),
    /* verilator lint_off PINCONNECTEMPTY */
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign clk_bridge = bd_clk;

  // core side of the pins
  logic [31:0] bd_data_i;
  logic        bd_rxf_n_i;
  logic        bd_txe_n_i;
  logic [31:0] bd_data_o;
  logic [3:0]  bd_be_o;
  logic        bd_data_oe;
  logic        bd_rd_n_o;
  logic        bd_wr_n_o;
  logic        bd_oe_n_o;
  logic        bd_siwu_n_o;
  logic        bd_delay_move;
  logic        bd_delay_direction;

  logic [12:0] sd_addr_o;
  logic [1:0]  sd_ba_o;
  logic        sd_cke_o;
  logic        sd_cs_n_o;
  logic        sd_ras_n_o;
  logic        sd_cas_n_o;
  logic        sd_we_n_o;
  logic [3:0]  sd_dqm_o;
  logic [31:0] sd_dq_o;
  logic        sd_dq_oe;
  logic [31:0] sd_dq_i;

  card_core #(.BUILD_ID(BUILD_ID)) card (
    .clk_core(clk_core),
    .clk_sdram(clk_sdram),
    .clk_ctrl(clk_ctrl),
    .clk_bridge(clk_bridge),
    .pll_lock(pll_lock),
    .board_rst_n(board_rst_n),
    .bridge_rst_n(bd_rst_n),
    .bd_data_i(bd_data_i),
    .bd_rxf_n_i(bd_rxf_n_i),
    .bd_txe_n_i(bd_txe_n_i),
    .bd_data_o(bd_data_o),
    .bd_be_o(bd_be_o),
    .bd_data_oe(bd_data_oe),
    .bd_rd_n_o(bd_rd_n_o),
    .bd_wr_n_o(bd_wr_n_o),
    .bd_oe_n_o(bd_oe_n_o),
    .bd_siwu_n_o(bd_siwu_n_o),
    .bd_delay_move(bd_delay_move),
    .bd_delay_direction(bd_delay_direction),
    .pll_phase_sel(pll_phase_sel),
    .pll_phase_dir(pll_phase_dir),
    .pll_phase_step(pll_phase_step),
    .sd_addr(sd_addr_o),
    .sd_ba(sd_ba_o),
    .sd_cke(sd_cke_o),
    .sd_cs_n(sd_cs_n_o),
    .sd_ras_n(sd_ras_n_o),
    .sd_cas_n(sd_cas_n_o),
    .sd_we_n(sd_we_n_o),
    .sd_dqm(sd_dqm_o),
    .sd_dq_o(sd_dq_o),
    .sd_dq_oe(sd_dq_oe),
    .sd_dq_i(sd_dq_i),
    .led(led),
    .test_point(test_point)
  );

  // Every register below is packed into the I/O cell. The three registers of a bidirectional
  // pin share one clock and one set/reset net there, so none of them uses its set/reset input.
  // Each one takes its set or reset value at configuration instead: tristate registers start
  // at 1 (pin floating) and active-low strobes start inactive.

  // bridge data and byte enables
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : bridge_data
    logic pin_in;
    logic delayed;
    logic drive;
    logic tristate;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_INPUT_DELAY)) input_delay (
      .A(pin_in), .LOADN(1'b1), .MOVE(bd_delay_move), .DIRECTION(bd_delay_direction), .Z(delayed), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */
    IFS1P3DX input_register (
      .SCLK(clk_bridge), .SP(1'b1), .CD(1'b0), .D(delayed), .Q(bd_data_i[bit_index]));
    OFS1P3DX output_register (
      .SCLK(clk_bridge), .SP(1'b1), .CD(1'b0), .D(bd_data_o[bit_index]), .Q(drive));
    OFS1P3BX tristate_register (
      .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(~bd_data_oe), .Q(tristate));
    BB pad (.I(drive), .T(tristate), .O(pin_in), .B(bd_data[bit_index]));
  end

  // the chip drives BE while it sends, so these pins float with the data bus
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : bridge_byte_enable
    logic drive;
    logic tristate;

    OFS1P3BX output_register (
      .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_be_o[bit_index]), .Q(drive));
    OFS1P3BX tristate_register (
      .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(~bd_data_oe), .Q(tristate));
    // the received byte enables are ignored
    /* verilator lint_off PINCONNECTEMPTY */
    BB pad (.I(drive), .T(tristate), .O(), .B(bd_be[bit_index]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // bridge flags
  logic bd_rxf_n_delayed;
  logic bd_txe_n_delayed;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_INPUT_DELAY)) rxf_delay (
    .A(bd_rxf_n), .LOADN(1'b1), .MOVE(bd_delay_move), .DIRECTION(bd_delay_direction), .Z(bd_rxf_n_delayed),
    .CFLAG());
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_INPUT_DELAY)) txe_delay (
    .A(bd_txe_n), .LOADN(1'b1), .MOVE(bd_delay_move), .DIRECTION(bd_delay_direction), .Z(bd_txe_n_delayed),
    .CFLAG());
  /* verilator lint_on PINCONNECTEMPTY */
  IFS1P3BX rxf_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_rxf_n_delayed), .Q(bd_rxf_n_i));
  IFS1P3BX txe_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_txe_n_delayed), .Q(bd_txe_n_i));

  // bridge strobes
  OFS1P3BX rd_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_rd_n_o), .Q(bd_rd_n));
  OFS1P3BX wr_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_wr_n_o), .Q(bd_wr_n));
  OFS1P3BX oe_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_oe_n_o), .Q(bd_oe_n));
  OFS1P3BX siwu_register (
    .SCLK(clk_bridge), .SP(1'b1), .PD(1'b0), .D(bd_siwu_n_o), .Q(bd_siwu_n));

  sdram_pads memory_pads (
    .clk_sdram(clk_sdram), .clk_sdram_shift(clk_sdram_shift),
    .sd_addr_o(sd_addr_o), .sd_ba_o(sd_ba_o), .sd_cke_o(sd_cke_o), .sd_cs_n_o(sd_cs_n_o),
    .sd_ras_n_o(sd_ras_n_o), .sd_cas_n_o(sd_cas_n_o), .sd_we_n_o(sd_we_n_o), .sd_dqm_o(sd_dqm_o),
    .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_addr(sd_addr), .sd_dqm(sd_dqm), .sd_dq(sd_dq));

endmodule
