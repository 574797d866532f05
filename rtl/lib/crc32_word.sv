module crc32_word (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  // reflected polynomial, data bit 0 first
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // the crc ^ data bits that an output bit is the parity of
  function automatic logic [31:0] output_mask(input logic [4:0] output_bit);
    logic [31:0] mask, column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = 32'd1 << input_bit;
      for (int step = 0; step < 32; step++)
        column = (column >> 1) ^ (column[0] ? POLYNOMIAL : 32'd0);
      mask[input_bit] = column[output_bit];
    end
    return mask;
  endfunction

  logic [31:0] mixed;

  assign mixed = crc ^ data;

  // one parity per output bit. the unrolled shift loop gives the same function, but its shared xor
  // chains map to about eleven levels of LUTs and muxes, where separate parities map to three
  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_bit
    localparam logic [31:0] MASK = output_mask(output_bit);

    assign next[output_bit] = ^(mixed & MASK);
  end

endmodule
