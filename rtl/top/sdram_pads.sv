module sdram_pads (
  input  logic        clk_sdram,
  input  logic        clk_sdram_shift,

  input  logic [12:0] sd_addr_o,
  input  logic [1:0]  sd_ba_o,
  input  logic        sd_cke_o,
  input  logic        sd_cs_n_o,
  input  logic        sd_ras_n_o,
  input  logic        sd_cas_n_o,
  input  logic        sd_we_n_o,
  input  logic [3:0]  sd_dqm_o,
  input  logic [31:0] sd_dq_o,
  input  logic        sd_dq_oe,
  output logic [31:0] sd_dq_i,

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

  // Every register below is packed into the I/O cell and takes its value at configuration, as
  // the bridge pins of the top level do.

  // sdram clocks
  for (genvar part = 0; part < 2; part++) begin : sdram_clock
    ODDRX1F output_ddr (
      .SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk[part]));
  end

  // sdram address and bank
  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : sdram_address
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_addr_o[bit_index]), .Q(sd_addr[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : sdram_bank
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_ba_o[bit_index]), .Q(sd_ba[bit_index]));
  end

  // sdram command, cke low and the rest deselected until the controller drives them
  OFS1P3DX cke_register (
    .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_cke_o), .Q(sd_cke));
  OFS1P3BX cs_register (
    .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_cs_n_o), .Q(sd_cs_n));
  OFS1P3BX ras_register (
    .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_ras_n_o), .Q(sd_ras_n));
  OFS1P3BX cas_register (
    .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_cas_n_o), .Q(sd_cas_n));
  OFS1P3BX we_register (
    .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_we_n_o), .Q(sd_we_n));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : sdram_mask
    OFS1P3BX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_dqm_o[bit_index]), .Q(sd_dqm[bit_index]));
  end

  // sdram data
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_data
    logic pin_in;
    logic drive;
    logic tristate;

    IFS1P3DX input_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(pin_in), .Q(sd_dq_i[bit_index]));
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_dq_o[bit_index]), .Q(drive));
    OFS1P3BX tristate_register (
      .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(~sd_dq_oe), .Q(tristate));
    BB pad (.I(drive), .T(tristate), .O(pin_in), .B(sd_dq[bit_index]));
  end

endmodule
