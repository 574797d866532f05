module phase_ctrl #(
  parameter int LEAD   = 8,
  parameter int SETTLE = 64
) (
  input  logic       clk,

  input  logic       start,
  input  logic [4:0] target,
  input  logic       sdram_ready,
  output logic [4:0] phase,
  output logic       busy,
  output logic       hold,

  output logic [1:0] pll_phase_sel,
  output logic       pll_phase_dir,
  output logic       pll_phase_step
);

  // the pll keeps its phase through every card and board reset, so nothing here has a reset.
  // every register takes its value at configuration, where position 0 is the build phase of CLKOS2
  typedef enum logic [2:0] {IDLE, LEAD_IN, DRAIN, SELECT, RAISE, LOWER, SETTLING, RECOVER} state_e;

  /* verilator lint_off PROCASSINIT */
  state_e     state = IDLE;
  logic [4:0] goal = '0;
  logic [6:0] count = '0;
  logic [4:0] position = '0;
  logic       running = 1'b0;
  logic       holding = 1'b0;
  logic       phase_dir = 1'b0;
  logic       phase_step = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // signed distance to the goal, taken the short way round the 32 positions
  logic [4:0] distance;
  assign distance = goal - position;

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          goal    <= target;
          count   <= '0;
          running <= 1'b1;
          state   <= LEAD_IN;
        end
      end

      // the parser sees the busy level through its synchronizer before the crossing closes
      LEAD_IN: begin
        count <= count + 1'b1;
        if (count == 7'(LEAD - 1)) begin
          holding <= 1'b1;
          state   <= DRAIN;
        end
      end

      DRAIN: begin
        if (!sdram_ready) state <= SELECT;
      end

      // direction settles a whole cycle before the step pulse. 0 delays CLKOS2, 1 advances it
      SELECT: begin
        if (distance == '0) begin
          holding <= 1'b0;
          state   <= RECOVER;
        end else begin
          phase_dir <= distance[4];
          state     <= RAISE;
        end
      end

      // the pll moves on the falling edge, the register on the rising one
      RAISE: begin
        phase_step <= 1'b1;
        position   <= phase_dir ? position - 1'b1 : position + 1'b1;
        state      <= LOWER;
      end

      LOWER: begin
        phase_step <= 1'b0;
        count      <= '0;
        state      <= SETTLING;
      end

      SETTLING: begin
        count <= count + 1'b1;
        if (count == 7'(SETTLE - 1)) state <= SELECT;
      end

      // the sdram domain runs its init after the hold falls
      default: begin
        if (sdram_ready) begin
          running <= 1'b0;
          state   <= IDLE;
        end
      end
    endcase
  end

  assign phase          = position;
  assign busy           = running;
  assign hold           = holding;
  assign pll_phase_sel  = 2'b01;
  assign pll_phase_dir  = phase_dir;
  assign pll_phase_step = phase_step;

endmodule
