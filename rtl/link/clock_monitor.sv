module clock_monitor #(
  parameter int LOSS_CYCLES  = 64,
  parameter int BACK_CHANGES = 16,
  parameter int MIN_INTERVAL = 2,
  parameter int MAX_INTERVAL = 8
) (
  input  logic clk_bridge,
  output logic toggle,

  input  logic clk_ctrl,
  input  logic rst_ctrl_n,
  output logic present,
  output logic lost_pulse
);

  // toggle every eighth bridge edge. these flops have no reset, only their power-up value, so the
  // toggle keeps running through a clock-loss reset of the bridge domain and the return is seen
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divide = '0;
  logic       flag   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_bridge) begin
    divide <= divide + 1'b1;
    if (divide == 3'd7) flag <= !flag;
  end

  assign toggle = flag;

  // ctrl side
  logic       flag_at_ctrl, flag_seen, change;
  logic [6:0] quiet;
  logic [4:0] clean;
  logic       interval_clean;

  typedef enum logic [1:0] {CLOCK_ABSENT, CLOCK_PRESENT, CLOCK_LOST} clock_state_e;
  clock_state_e state;

  sync_bits u_flag (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(flag), .q(flag_at_ctrl));

  assign change         = flag_at_ctrl != flag_seen;
  assign interval_clean = (quiet >= 7'(MIN_INTERVAL - 1)) && (quiet <= 7'(MAX_INTERVAL - 1));
  assign present        = (state == CLOCK_PRESENT);

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      flag_seen  <= 1'b0;
      quiet      <= '0;
      clean      <= '0;
      state      <= CLOCK_ABSENT;
      lost_pulse <= 1'b0;
    end else begin
      flag_seen  <= flag_at_ctrl;
      lost_pulse <= 1'b0;

      if (change)            quiet <= '0;
      else if (quiet != '1)  quiet <= quiet + 1'b1;

      case (state)
        CLOCK_PRESENT: begin
          if (!change && quiet == 7'(LOSS_CYCLES - 1)) begin
            state      <= CLOCK_LOST;
            lost_pulse <= 1'b1;
            clean      <= '0;
          end
        end
        default: begin
          // back after a run of changes at the expected spacing
          if (change && interval_clean) begin
            if (clean == 5'(BACK_CHANGES - 1)) begin
              state <= CLOCK_PRESENT;
              clean <= '0;
            end else begin
              clean <= clean + 1'b1;
            end
          end else if (change || quiet > 7'(MAX_INTERVAL - 1)) begin
            clean <= '0;
          end
        end
      endcase
    end
  end

endmodule
