module crc32_word (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  // reflected polynomial, data bit 0 first; unrolls to one XOR network
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  always_comb begin
    next = crc ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      next = (next >> 1) ^ (next[0] ? POLYNOMIAL : 32'd0);
  end

endmodule
