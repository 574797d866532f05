module fifo_sync #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [WIDTH-1:0]    out_data,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    store [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;
  logic                push, fetch, stored;

  // the output is a register, so a consumer's decode never starts at the lut ram read
  assign stored    = write_pointer != read_pointer;
  assign in_ready  = write_pointer != {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign push      = in_valid && in_ready;
  assign fetch     = stored && (!out_valid || out_ready);
  assign count     = (write_pointer - read_pointer) + (DEPTH_LOG2 + 1)'(out_valid);

  always_ff @(posedge clk) begin
    if (push) store[write_pointer[DEPTH_LOG2-1:0]] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (fetch) out_data <= store[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (push)  write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      if (fetch)          out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end
  end

endmodule
