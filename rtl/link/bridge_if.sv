module bridge_if #(
  parameter int RX_DEPTH_LOG2 = 4,
  parameter int TX_DEPTH_LOG2 = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lost,

  input  logic [31:0]            bd_data_i,
  input  logic                   bd_rxf_n_i,
  input  logic                   bd_txe_n_i,
  output logic [31:0]            bd_data_o,
  output logic [3:0]             bd_be_o,
  output logic                   bd_data_oe,
  output logic                   bd_rd_n_o,
  output logic                   bd_wr_n_o,
  output logic                   bd_oe_n_o,
  output logic                   bd_siwu_n_o,

  input  logic                   rx_grant_valid,
  input  logic [16:0]            rx_grant_words,
  output logic                   rx_valid,
  input  logic                   rx_ready,
  output logic [31:0]            rx_data,
  output logic [RX_DEPTH_LOG2:0] rx_count,
  output logic                   rx_final,

  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [31:0]            tx_data,
  output logic                   tx_empty,
  output logic                   tx_dropped,
  output logic                   tx_order_error,
  output logic                   tx_order_event,
  // one word per edge with replay; low keeps one word on the pins at a time, a third of the rate,
  // for a chip that may lift TXE_N for one edge. it may change only while the store is empty
  input  logic                   tx_stream,

  // the input delay moves only while no strobe or transmit word is in flight
  input  logic                   rx_pause = 1'b0,
  output logic                   rx_idle
);

  localparam int RX_DEPTH = 1 << RX_DEPTH_LOG2;
  localparam int TX_DEPTH = 1 << TX_DEPTH_LOG2;
  localparam int TX_PTR   = TX_DEPTH_LOG2 + 1;

  typedef enum logic [1:0] {BUS_IDLE, BUS_RX, BUS_TX} bus_mode_e;

  bus_mode_e   mode;
  logic        oe_n_q, oe_pin, rd_n_q, wr_n_q, data_oe_q;
  logic [31:0] data_q;

  // a pin sampled by the chip at edge e was set here at edge e-2, and what the chip did at edge e
  // is seen here in the cycle after it. the pipelines below follow the output registers, so the
  // word resolved now belongs to the strobe in rd_d2 or wr_d2
  logic rd_d1, rd_d2, wr_d1, wr_d2;

  // pins that were on the bus before the loss resolve one cycle after lost rises, and anything
  // resolved after that belongs to whatever the chip does once its clock is back
  logic lost_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lost_seen <= 1'b0;
    else        lost_seen <= lost;
  end

  // strobes are gated at once because the output registers hold their last value across a clock stop
  assign bd_rd_n_o   = rd_n_q | lost;
  assign bd_wr_n_o   = wr_n_q | lost;
  assign bd_oe_n_o   = !oe_pin | lost;
  assign bd_data_o   = data_q;
  assign bd_data_oe  = data_oe_q;
  assign bd_be_o     = 4'hF;
  assign bd_siwu_n_o = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_d1 <= 1'b1;
      rd_d2 <= 1'b1;
      wr_d1 <= 1'b1;
      wr_d2 <= 1'b1;
    end else begin
      rd_d1 <= bd_rd_n_o;
      rd_d2 <= rd_d1;
      wr_d1 <= bd_wr_n_o;
      wr_d2 <= wr_d1;
    end
  end

  // receive
  logic [17:0]          budget;
  logic                 budget_left;
  logic                 rx_taken, rx_refused, rx_push, rx_issue, rx_pop;
  logic [RX_DEPTH_LOG2:0] rx_reserved;

  // space is reserved before every read strobe, so the receive fifo never refuses a word
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 rx_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 tx_pending;

  assign rx_taken    = !rd_d2 && !bd_rxf_n_i;
  assign rx_refused  = !rd_d2 && bd_rxf_n_i;
  assign rx_push     = rx_taken && !lost_seen;
  assign rx_pop      = rx_valid && rx_ready;
  assign rx_issue    = (mode == BUS_RX) && !oe_n_q && !lost && !rx_pause && !tx_pending && budget_left
                       && (rx_reserved < (RX_DEPTH_LOG2 + 1)'(RX_DEPTH - 1));
  assign rx_final    = lost && bd_rd_n_o && rd_d1 && rd_d2;

  fifo_sync #(.WIDTH(32), .DEPTH_LOG2(RX_DEPTH_LOG2)) u_rx_fifo (
    .clk(clk), .rst_n(rst_n),
    .in_valid(rx_push), .in_ready(rx_in_ready), .in_data(bd_data_i),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data), .count(rx_count));

  // a slot is reserved for every read strobe from issue until its word is popped or fails to
  // come, and slots are given back a cycle late, which only errs on the safe side
  logic [1:0] rx_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reserved <= '0;
      rx_release  <= '0;
    end else begin
      rx_release  <= 2'(!rd_d2 && !rx_push) + 2'(rx_pop);
      rx_reserved <= rx_reserved + (RX_DEPTH_LOG2 + 1)'(rx_issue) - (RX_DEPTH_LOG2 + 1)'(rx_release);
    end
  end

  // grants and refused strobes reach the budget a cycle late, as two registered steps, one for a
  // cycle with a read strobe and one without. each new budget is a single carry chain from
  // registers, and rx_issue, which carries lost, only selects between them. the budget's zero
  // test is registered beside the adders, not after them
  logic        refused_q, grant_valid_q;
  logic [17:0] grant_step, step_kept, step_spent, budget_kept, budget_spent, budget_next;

  assign grant_step   = rx_grant_valid ? 18'(rx_grant_words) : 18'd0;
  assign budget_kept  = budget + step_kept;
  assign budget_spent = budget + step_spent;
  assign budget_next  = rx_issue ? budget_spent : budget_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget        <= '0;
      budget_left   <= 1'b0;
      refused_q     <= 1'b0;
      grant_valid_q <= 1'b0;
      step_kept     <= '0;
      step_spent    <= '0;
      rd_n_q        <= 1'b1;
    end else begin
      refused_q     <= rx_refused;
      grant_valid_q <= rx_grant_valid && (rx_grant_words != '0);
      step_kept     <= grant_step + 18'(rx_refused);
      step_spent    <= grant_step - 18'(!rx_refused);
      budget        <= budget_next;
      budget_left   <= grant_valid_q || refused_q || (|budget[17:1]) || (budget[0] && !rx_issue);
      rd_n_q        <= !rx_issue;
    end
  end

  // transmit queue with replay of refused words
  logic [31:0]       tx_store [TX_DEPTH];
  logic [TX_PTR-1:0] tx_write, tx_confirm, tx_drive, drive_next;
  logic [TX_PTR-1:0] index_q, index_d1, index_d2;
  logic              live_q, live_d1, live_d2;
  logic              tx_push, tx_accepted, tx_rewind, tx_drive_now;

  assign tx_pending   = tx_write != tx_confirm;

  // ready and empty are registered and err on the safe side: one queue slot stays unused, and
  // empty shows a cycle late
  logic tx_space, tx_empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_space   <= 1'b1;
      tx_empty_q <= 1'b1;
    end else begin
      tx_space   <= (tx_write - tx_confirm) < TX_PTR'(TX_DEPTH - 1);
      tx_empty_q <= !tx_push && !tx_pending && !live_q && !live_d1 && !live_d2;
    end
  end

  assign tx_ready     = lost_seen || tx_space;
  assign tx_empty     = tx_empty_q;
  assign tx_push      = tx_valid && tx_ready && !lost_seen;
  assign tx_accepted  = !wr_d2 && !bd_txe_n_i && !lost_seen;
  assign tx_rewind    = !wr_d2 && live_d2 && bd_txe_n_i && !lost_seen;
  assign drive_next   = tx_rewind ? index_d2 : tx_drive;
  // a refusal is seen three edges after its word was on the pins, when two more words are out.
  // that is safe only while TXE_N, once high, stays high for five edges and every burst starts
  // with a probe word sent alone. a probe follows a refusal and any three edges without a word,
  // and streaming resumes once the chip has taken it
  logic probing, start_probe;

  assign start_probe  = tx_rewind || (bd_wr_n_o && wr_d1 && wr_d2);
  assign tx_drive_now = (mode == BUS_TX) && data_oe_q && !lost && !rx_pause && (drive_next != tx_write)
                        && (!(probing || !tx_stream) || tx_rewind || (!live_q && !live_d1));

  always_ff @(posedge clk) begin
    if (tx_push) tx_store[tx_write[TX_DEPTH_LOG2-1:0]] <= tx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_write       <= '0;
      tx_confirm     <= '0;
      tx_drive       <= '0;
      index_q        <= '0;
      index_d1       <= '0;
      index_d2       <= '0;
      live_q         <= 1'b0;
      live_d1        <= 1'b0;
      live_d2        <= 1'b0;
      wr_n_q         <= 1'b1;
      probing        <= 1'b0;
      data_q         <= '0;
      tx_dropped     <= 1'b0;
      tx_order_error <= 1'b0;
      tx_order_event <= 1'b0;
    end else if (lost_seen) begin
      tx_order_event <= 1'b0;
      // after a loss nothing more is sent, and whatever was not confirmed is lost
      if (tx_pending || live_q || live_d1 || live_d2 || tx_valid) tx_dropped <= 1'b1;
      tx_confirm <= tx_write;
      tx_drive   <= tx_write;
      live_q     <= 1'b0;
      live_d1    <= 1'b0;
      live_d2    <= 1'b0;
      wr_n_q     <= 1'b1;
      probing    <= 1'b0;
    end else begin
      if (tx_push) tx_write <= tx_write + 1'b1;

      if (tx_drive_now && start_probe) probing <= 1'b1;
      else if (tx_accepted && live_d2) probing <= 1'b0;

      // a word driven after a refused one must itself have been refused, or the chip has them out of order
      if (tx_accepted && live_d2)  tx_confirm <= index_d2 + 1'b1;
      if (tx_accepted && !live_d2) tx_order_error <= 1'b1;
      tx_order_event <= tx_accepted && !live_d2;

      index_d1 <= index_q;
      index_d2 <= index_d1;
      live_d1  <= live_q && !tx_rewind;
      live_d2  <= live_d1 && !tx_rewind;

      if (tx_drive_now) begin
        data_q   <= tx_store[drive_next[TX_DEPTH_LOG2-1:0]];
        wr_n_q   <= 1'b0;
        index_q  <= drive_next;
        live_q   <= 1'b1;
        tx_drive <= drive_next + 1'b1;
      end else begin
        wr_n_q   <= 1'b1;
        live_q   <= 1'b0;
        tx_drive <= drive_next;
      end
    end
  end

  // bus direction, with one idle cycle between the chip driving and the card driving
  logic rx_busy, tx_busy;

  assign rx_busy = !bd_rd_n_o || !rd_d1 || !rd_d2;
  assign tx_busy = tx_pending || live_q || live_d1 || live_d2;

  // output enable, with an inverted copy for the pin. a single flop lets synthesis share the gate
  // beside the pad with rx_issue, which is then routed out to the pad and back. the copy is held
  // inverted because synthesis merges two flops with the same input, keep or not
  logic oe_n_next;

  always_comb begin
    oe_n_next = oe_n_q;
    if (mode == BUS_IDLE && !lost && !tx_pending && budget_left) oe_n_next = 1'b0;
    if (mode == BUS_RX && (tx_pending || lost) && !rx_busy)      oe_n_next = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oe_n_q <= 1'b1;
      oe_pin <= 1'b0;
    end else begin
      oe_n_q <= oe_n_next;
      oe_pin <= !oe_n_next;
    end
  end

  // idle is taken from a cycle in which the pause already held back every new strobe and word,
  // so once it is seen nothing more is sampled until the pause falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rx_idle <= 1'b0;
    else        rx_idle <= rx_pause && !rx_busy && !live_q && !live_d1 && !live_d2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= BUS_IDLE;
      data_oe_q <= 1'b0;
    end else begin
      case (mode)
        BUS_IDLE: begin
          if (!lost && tx_pending) begin
            mode      <= BUS_TX;
            data_oe_q <= 1'b1;
          end else if (!lost && budget_left) begin
            mode <= BUS_RX;
          end
        end
        BUS_RX: begin
          if ((tx_pending || lost) && !rx_busy) begin
            mode <= BUS_IDLE;
          end
        end
        default: begin
          if ((!tx_busy && budget_left) || lost) begin
            mode      <= BUS_IDLE;
            data_oe_q <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
