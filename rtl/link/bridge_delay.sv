module bridge_delay
  import link_pkg::*;
#(
  // an unconfirmed value is reverted after 2**TRIAL_BOUND_LOG2 bridge cycles
  parameter int TRIAL_BOUND_LOG2 = 21
) (
  input  logic        clk,
  input  logic        rst_n,

  // registers 0x30 to 0x33, answered by the parser
  input  logic [1:0]  reg_index,
  input  logic        reg_write,
  input  logic [31:0] reg_data,
  output logic [3:0]  reg_status,
  output logic [31:0] reg_value,
  input  logic        reg_apply,
  input  logic        reg_hold,

  // a written value moves once its response has left, and the search moves between word counts
  input  logic        move_start,
  output logic        move_pending,
  output logic        busy,
  input  logic        search_start,
  input  logic        search_step,
  input  logic        search_pass,
  output logic        search_active,
  output logic        search_found_now,

  output logic        rx_pause,
  input  logic        rx_idle,
  output logic        delay_move,
  output logic        delay_direction,
  output logic        delay_loss,
  output logic        revert_event
);

  // settings with no reset at all. they take these values at configuration and keep the
  // delay element's position through every card, board and bridge reset
  /* verilator lint_off PROCASSINIT */
  logic [6:0] current = DELAY_BUILD_VALUE;
  logic [6:0] confirmed = DELAY_BUILD_VALUE;
  logic       trial = 1'b0;
  logic       search_trial = 1'b0;
  logic       searched = 1'b0;
  logic       search_found = 1'b0;
  logic       low_open = 1'b0;
  logic       high_open = 1'b0;
  logic [6:0] search_low = '0;
  logic [6:0] search_high = '0;
  /* verilator lint_on PROCASSINIT */

  // move engine
  localparam logic [2:0] M_IDLE   = 3'd0;
  localparam logic [2:0] M_PAUSE  = 3'd1;
  localparam logic [2:0] M_RISE   = 3'd2;
  localparam logic [2:0] M_FALL   = 3'd3;
  localparam logic [2:0] M_SETTLE = 3'd4;
  localparam logic [2:0] M_CHOOSE = 3'd5;
  localparam logic [2:0] M_RECORD = 3'd6;

  logic [2:0] mode;
  logic [6:0] target, pending_target;
  logic [2:0] settle_count;
  logic       fresh, host_move, search_final, step_now;

  // the controller takes its reset through a synchronizer of its own and resets synchronously.
  // an asynchronous reset could cut MOVE to a runt, or land between the step of the element and
  // the step of current, and the two would never agree again
  logic       reset_flag;
  logic [1:0] reset_seen;
  logic       in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_flag <= 1'b1;
    else        reset_flag <= 1'b0;
  end

  always_ff @(posedge clk) reset_seen <= {reset_seen[0], reset_flag};

  assign in_reset = reset_seen[1];

  // commands from the parser are registered first for the same reason, so that an asynchronous
  // reset of the parser can only take or drop a command, never write a setting in part
  logic       confirm_q, value_q, start_q, search_start_q, step_q, pass_q, hold_q;
  logic [6:0] value_data_q;

  assign step_now = (mode == M_RISE) && !in_reset;
  assign busy     = in_reset || fresh || (mode != M_IDLE) || start_q || search_start_q || step_q;

  // search
  logic [6:0] search_value, run_low, best_low, best_high;
  logic [7:0] best_length, run_length;
  logic       run_active, best_found;

  // choice from the longest passing run: an end that reached 0 or 127 is open, and the value is
  // then set the budget's margin away from the closed end
  logic       best_low_open, best_high_open;
  logic [6:0] chosen;
  logic [7:0] middle_sum;

  assign best_low_open  = best_low == 7'd0;
  assign best_high_open = best_high == 7'd127;
  assign middle_sum     = {1'b0, best_low} + {1'b0, best_high};

  always_comb begin
    if (best_low_open && best_high_open) chosen = 7'd63;
    else if (best_low_open)              chosen = (best_high >= 7'(DELAY_MARGIN_STEPS)) ? best_high - 7'(DELAY_MARGIN_STEPS) : 7'd0;
    else if (best_high_open)             chosen = (best_low <= 7'(127 - DELAY_MARGIN_STEPS)) ? best_low + 7'(DELAY_MARGIN_STEPS) : 7'd127;
    else                                 chosen = 7'(middle_sum >> 1);
  end

  // trial bound, counted in bridge cycles only
  logic [TRIAL_BOUND_LOG2:0] trial_count;
  logic                      trial_due;

`ifdef PLANT_TRIAL_NO_REVERT
  assign trial_due = 1'b0;
`else
  assign trial_due = trial_count[TRIAL_BOUND_LOG2];
`endif

  // register answers
  always_comb begin
    reg_status = STATUS_OK;
    reg_value  = '0;
    case (reg_index)
      REG_BRIDGE_DELAY[1:0]: begin
        if (reg_write && reg_data[31:7] != '0) reg_status = STATUS_BAD_ADDRESS;
        reg_value = {25'd0, current};
      end
      REG_BRIDGE_DELAY_CONFIRM[1:0]: begin
        if (!reg_write || reg_data != {25'd0, current}) reg_status = STATUS_BAD_ADDRESS;
        else if (!trial || delay_loss)                  reg_status = STATUS_REFUSED;
      end
      REG_BRIDGE_DELAY_CONFIRMED[1:0]: begin
        if (reg_write) reg_status = STATUS_BAD_ADDRESS;
        reg_value = {25'd0, confirmed};
      end
      REG_BRIDGE_DELAY_STATE[1:0]: begin
        if (reg_write) reg_status = STATUS_BAD_ADDRESS;
        reg_value[BIT_DELAY_TRIAL]        = trial;
        reg_value[BIT_DELAY_SEARCH_TRIAL] = search_trial;
        reg_value[BIT_DELAY_MOVING]       = move_pending || (mode != M_IDLE);
        reg_value[BIT_DELAY_SEARCH_LOW +: 7]  = search_low;
        reg_value[BIT_DELAY_SEARCH_HIGH +: 7] = search_high;
        reg_value[BIT_DELAY_LOW_OPEN]     = low_open;
        reg_value[BIT_DELAY_HIGH_OPEN]    = high_open;
        reg_value[BIT_DELAY_SEARCH_FOUND] = search_found;
        reg_value[BIT_DELAY_SEARCHED]     = searched;
      end
    endcase
  end

  logic restart_revert, revert_due, move_end, choose;

  assign restart_revert = fresh && !in_reset && revert_due;
  assign move_end       = (mode == M_SETTLE) && settle_count == 3'd7 && !in_reset;
  assign choose         = (mode == M_CHOOSE) && !in_reset;

  // kept settings
  always_ff @(posedge clk) begin
    if (step_now) current <= delay_direction ? current - 1'b1 : current + 1'b1;

    if (confirm_q) begin
      confirmed    <= current;
      trial        <= 1'b0;
      search_trial <= 1'b0;
    end else if (restart_revert) begin
      trial        <= 1'b0;
      search_trial <= 1'b0;
    end else if (move_end && host_move) begin
      trial        <= 1'b1;
      search_trial <= 1'b0;
    end else if (move_end && search_final && best_found) begin
      trial        <= 1'b1;
      search_trial <= 1'b1;
    end

    if (choose) begin
      searched     <= 1'b1;
      search_found <= best_found;
      search_low   <= best_found ? best_low : 7'd0;
      search_high  <= best_found ? best_high : 7'd0;
      low_open     <= best_found && best_low_open;
      high_open    <= best_found && best_high_open;
    end
  end

  always_ff @(posedge clk) begin
    confirm_q      <= !in_reset && reg_apply && reg_write && reg_index == REG_BRIDGE_DELAY_CONFIRM[1:0];
    value_q        <= !in_reset && reg_apply && reg_write && reg_index == REG_BRIDGE_DELAY[1:0];
    value_data_q   <= reg_data[6:0];
    start_q        <= !in_reset && move_start && move_pending;
    search_start_q <= !in_reset && search_start;
    step_q         <= !in_reset && search_step;
    pass_q         <= search_pass;
    hold_q         <= reg_hold;
    revert_due     <= trial || current != confirmed;

    if (in_reset) begin
      fresh           <= 1'b1;
      mode            <= M_IDLE;
      target          <= '0;
      pending_target  <= '0;
      move_pending    <= 1'b0;
      host_move       <= 1'b0;
      search_final    <= 1'b0;
      settle_count    <= '0;
      rx_pause        <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_loss      <= 1'b0;
      revert_event    <= 1'b0;
      trial_count     <= '0;
      search_active   <= 1'b0;
      search_value    <= '0;
      run_active      <= 1'b0;
      run_length      <= '0;
      run_low         <= '0;
      best_low        <= '0;
      best_high       <= '0;
      best_length     <= '0;
      best_found      <= 1'b0;
    end else begin
      fresh        <= 1'b0;
      revert_event <= 1'b0;
      delay_move   <= 1'b0;

      if (value_q) begin
        move_pending   <= 1'b1;
        pending_target <= value_data_q;
      end

      // commands come only while the engine is idle, because the parser waits for busy to fall
      // before it gives the next one. a trial cut by a loss is reverted on the first cycle out of
      // reset, before the parser takes its start-up data, and a search cut short is moved back
      // the same way, without the event
      case (mode)
        M_IDLE: begin
          if (restart_revert) begin
            target       <= confirmed;
            mode         <= M_PAUSE;
            revert_event <= trial;
          end else if (start_q) begin
            move_pending <= 1'b0;
            host_move    <= 1'b1;
            target       <= pending_target;
            mode         <= M_PAUSE;
          end else if (search_start_q) begin
            search_active <= 1'b1;
            search_value  <= '0;
            run_active    <= 1'b0;
            run_length    <= '0;
            best_length   <= '0;
            best_found    <= 1'b0;
            target        <= '0;
            mode          <= M_PAUSE;
          end else if (step_q && search_active) begin
            run_active <= pass_q;
            run_length <= !pass_q ? 8'd0 : run_active ? run_length + 1'b1 : 8'd1;
            if (pass_q && !run_active) run_low <= search_value;
            mode <= M_RECORD;
          end
        end

        // the run that includes this value is compared with the longest one a cycle after the
        // step, and a tie keeps the lower run
        M_RECORD: begin
          if (run_active && run_length > best_length) begin
            best_low    <= run_low;
            best_high   <= search_value;
            best_length <= run_length;
            best_found  <= 1'b1;
          end
          if (search_value == 7'd127) begin
            mode <= M_CHOOSE;
          end else begin
            search_value <= search_value + 1'b1;
            target       <= search_value + 1'b1;
            mode         <= M_PAUSE;
          end
        end

        M_CHOOSE: begin
          target       <= best_found ? chosen : confirmed;
          search_final <= 1'b1;
          mode         <= M_PAUSE;
        end

        // direction is set here, a cycle before the first rise of MOVE
        M_PAUSE: begin
          rx_pause <= 1'b1;
          if (rx_idle) begin
            delay_direction <= target < current;
            settle_count    <= '0;
            mode            <= (target == current) ? M_SETTLE : M_RISE;
          end
        end

        M_RISE: begin
          delay_move <= 1'b1;
          mode       <= M_FALL;
        end

        M_FALL: begin
          settle_count <= '0;
          mode         <= (target == current) ? M_SETTLE : M_RISE;
        end

        M_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (move_end) begin
            rx_pause     <= 1'b0;
            host_move    <= 1'b0;
            search_final <= 1'b0;
            mode         <= M_IDLE;
            if (search_final) search_active <= 1'b0;
          end
        end

        default: ;
      endcase

      // the trial runs from the end of its move. the bound waits while a register transfer is
      // answered, so a confirm and the bound never meet
      if (move_end) trial_count <= '0;
      else if (trial && mode == M_IDLE && !delay_loss && !reg_hold && !hold_q && !trial_due) trial_count <= trial_count + 1'b1;
      if (trial && trial_due && !reg_hold && !hold_q) delay_loss <= 1'b1;
    end
  end

  assign search_found_now = best_found;

endmodule
