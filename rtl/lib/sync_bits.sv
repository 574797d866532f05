module sync_bits #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               SYNC_RESET  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] chain [STAGES];

  if (!SYNC_RESET) begin : g_async_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) chain[i] <= RESET_VALUE;
      end else begin
        chain[0] <= d;
        for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) chain[i] <= RESET_VALUE;
      end else begin
        chain[0] <= d;
        for (int i = 1; i < STAGES; i++) chain[i] <= chain[i-1];
      end
    end
  end

  assign q = chain[STAGES-1];

endmodule
