`timescale 1ns / 1ps

// the layout is the one that yosys assumes when it maps memories: an 18-bit word holds two 9-bit
// words, a 9-bit word two 4-bit words and a ninth bit, and so on down to 1 bit, and a 36-bit word
// of the pseudo dual-port mode is two 18-bit words
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam logic [319:0] INITIAL_VALUES [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg [17:0] data_out_a = 18'd0;
  reg [17:0] data_out_b = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  reg [17:0] words [1024];

  initial
    for (int index = 0; index < 1024; index++) words[index] = INITIAL_VALUES[index / 16][(index % 16) * 20 +: 18];

  initial
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || (DATA_WIDTH_A == 36 && WRITEMODE_A != "NORMAL"))
      $fatal(1, "%m: DP16KD output register or 36-bit write mode not modelled");

  // bit position of a narrow word inside its 18-bit word
  function automatic int offset(input int width, input logic [13:0] address);
    case (width)
      9: return 9 * address[3];
      4: return 9 * address[3] + 4 * address[2];
      2: return 9 * address[3] + 4 * address[2] + 2 * address[1];
      1: return 9 * address[3] + 4 * address[2] + 2 * address[1] + address[0];
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] read_word(input int width, input logic [13:0] address, input logic [17:0] word);
    logic [17:0] value;
    value = word >> offset(width, address);
    if (width < 18) value &= (18'd1 << width) - 18'd1;
    return value;
  endfunction

  // byte enables sit on the low address bits in the 18-bit mode
  function automatic logic [17:0] write_word(input int width, input logic [13:0] address, input logic [17:0] word,
                                             input logic [17:0] data);
    logic [17:0] mask;
    if (width == 18) mask = {{9{address[1]}}, {9{address[0]}}};
    else mask = ((18'd1 << width) - 18'd1) << offset(width, address);
    return (word & ~mask) | ((data << offset(width, address)) & mask);
  endfunction

  function automatic bit selected(input logic [39:0] decode, input logic [2:0] select);
    return select == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_a = CEA && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
  wire enable_b = CEB && selected(CSDECODE_B, {CSB2, CSB1, CSB0});
  wire reset_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;

  if (DATA_WIDTH_A == 36) begin : pseudo_dual_port
    // a writes 36 bits with its byte enables on ADA[3:0], b reads 18 or 36 bits
    wire [9:0] write_low = {address_a[13:5], 1'b0};
    wire [9:0] write_high = {address_a[13:5], 1'b1};
    wire [17:0] mask_low = {{9{address_a[1]}}, {9{address_a[0]}}};
    wire [17:0] mask_high = {{9{address_a[3]}}, {9{address_a[2]}}};

    always @(posedge clock_a)
      if (enable_a && WEA) begin
        words[write_low] <= (words[write_low] & ~mask_low) | (data_in_a & mask_low);
        words[write_high] <= (words[write_high] & ~mask_high) | (data_in_b & mask_high);
      end

    always @(posedge clock_b or posedge reset_b)
      if (reset_b || RSTB) begin
        data_out_a <= 18'd0;
        data_out_b <= 18'd0;
      end else if (enable_b) begin
        if (DATA_WIDTH_B == 36) begin
          data_out_a <= words[{address_b[13:5], 1'b0}];
          data_out_b <= words[{address_b[13:5], 1'b1}];
        end else begin
          data_out_b <= read_word(DATA_WIDTH_B, address_b, words[address_b[13:4]]);
        end
      end
  end else begin : true_dual_port
    wire [17:0] old_a = words[address_a[13:4]];
    wire [17:0] new_a = write_word(DATA_WIDTH_A, address_a, old_a, data_in_a);
    wire [17:0] old_b = words[address_b[13:4]];
    wire [17:0] new_b = write_word(DATA_WIDTH_B, address_b, old_b, data_in_b);

    always @(posedge clock_a)
      if (enable_a && WEA) words[address_a[13:4]] <= new_a;

    always @(posedge clock_b)
      if (enable_b && WEB) words[address_b[13:4]] <= new_b;

    // a synchronous reset is never given with a write, so it may take priority here
    always @(posedge clock_a or posedge reset_a)
      if (reset_a || RSTA) data_out_a <= 18'd0;
      else if (enable_a && !WEA) data_out_a <= read_word(DATA_WIDTH_A, address_a, old_a);
      else if (enable_a && WRITEMODE_A == "WRITETHROUGH") data_out_a <= read_word(DATA_WIDTH_A, address_a, new_a);
      else if (enable_a && WRITEMODE_A == "READBEFOREWRITE") data_out_a <= read_word(DATA_WIDTH_A, address_a, old_a);

    always @(posedge clock_b or posedge reset_b)
      if (reset_b || RSTB) data_out_b <= 18'd0;
      else if (enable_b && !WEB) data_out_b <= read_word(DATA_WIDTH_B, address_b, old_b);
      else if (enable_b && WRITEMODE_B == "WRITETHROUGH") data_out_b <= read_word(DATA_WIDTH_B, address_b, new_b);
      else if (enable_b && WRITEMODE_B == "READBEFOREWRITE") data_out_b <= read_word(DATA_WIDTH_B, address_b, old_b);
  end

endmodule
