module seed_table (
  input  logic        clk,
  input  logic [9:0]  index,
  output logic [16:0] seed
);

  // entry i holds (2^29 + q) / 2q for q = 2049 + 2i, filled at elaboration
  function automatic logic [16:0] seed_value(int entry);
    longint q;
    q = 64'(2049 + 2 * entry);
    return 17'(((64'd1 << 29) + q) / (2 * q));
  endfunction

  logic [16:0] rom [1024];

  initial begin
    for (int entry = 0; entry < 1024; entry++)
      rom[entry] = seed_value(entry);
  end

  always_ff @(posedge clk)
    seed <= rom[index];

endmodule
