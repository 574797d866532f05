module reset_sync #(
  parameter int STAGES      = 2,
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // the chain powers up asserted, so a domain whose clock has not started yet stays in reset
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  if (!SYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) chain <= '0;
      else           chain <= {chain[STAGES-2:0], 1'b1};
    end
  end else begin : g_sync_assert
    // a reset from a domain that is not this one's own must reach registers here at a clock edge,
    // because the rest of this domain keeps running. the catch flop holds a pulse of any width
    // until the chain has seen it
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic caught = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) caught <= 1'b0;
      else           caught <= 1'b1;
    end

    always_ff @(posedge clk) chain <= {chain[STAGES-2:0], caught};
  end

  assign rst_n_out = chain[STAGES-1];

endmodule
