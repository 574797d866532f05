`timescale 1ns / 1ps

module bridge_host #(
  parameter int RX_DEPTH = 1024,
  parameter int TX_DEPTH = 1024,
  // the card's pin delay seen by the chip
  parameter real T_CARD_OUT = 3.0
) (
  output logic bd_clk,
  inout wire [31:0] bd_data,
  inout wire [3:0] bd_be,
  output logic bd_rxf_n,
  output logic bd_txe_n,
  input logic bd_rd_n,
  input logic bd_wr_n,
  input logic bd_oe_n,
  input logic bd_siwu_n,
  output logic bd_rst_n
);
  import tb_pkg::*;

  Host host = new;

  // the host clock is offset from the bridge clock so that the two never share an edge
  logic host_clk = 0;
  initial begin
    #2.5;
    forever #5 host_clk = ~host_clk;
  end

  // bridge clock, stopped after a falling edge so that the card never sees a runt pulse
  longint bridge_edges = 0;

  function automatic real half_period();
    real jitter = 0.0;
    if (host.clock_jitter != 0.0) jitter = host.clock_jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0) / 2.0;
    return host.clock_period / 2.0 * (1.0 + host.clock_ppm * 1.0e-6) + jitter;
  endfunction

  initial begin
    bd_clk = 0;
    forever begin
      if (host.stop_request) begin
        host.clock_stopped = 1;
        while (host.stop_request) #1;
        host.clock_stopped = 0;
      end
      #(half_period());
      bd_clk = 1;
      bridge_edges++;
      #(half_period());
      bd_clk = 0;
    end
  end

  // a short pulse is timed here to the picosecond, since reset_n only moves on the host clock
  logic reset_n_clocked = 0;
  logic short_reset_n = 1;
  always @(posedge host_clk) reset_n_clocked <= host.reset_n;
  assign bd_rst_n = reset_n_clocked && short_reset_n;

  initial forever begin
    real width;
    wait (host.short_reset_width > 0.0);
    width = host.short_reset_width;
    host.short_reset_width = 0.0;
    short_reset_n = 0;
    #(width);
    short_reset_n = 1;
  end

  // the card's outputs as the chip sees them
  logic rd_n_seen = 1, wr_n_seen = 1, oe_n_seen = 1;
  logic [31:0] data_seen;
  logic [3:0] be_seen;
  always @(bd_rd_n) rd_n_seen <= #(T_CARD_OUT) bd_rd_n;
  always @(bd_wr_n) wr_n_seen <= #(T_CARD_OUT) bd_wr_n;
  always @(bd_oe_n) oe_n_seen <= #(T_CARD_OUT) bd_oe_n;
  always @(bd_data) data_seen <= #(T_CARD_OUT) bd_data;
  always @(bd_be) be_seen <= #(T_CARD_OUT) bd_be;

  // The chip decides its outputs CHIP_DECIDE after its clock edge, its fastest clock to output.
  // At the card's input buffers a line that changes carries noise from the early figure to the
  // late one after the edge (the part's spread of clock to output, the trace and the buffer), and
  // its new level after that. The testbench sets both figures for a board model.
  localparam real CHIP_DECIDE = 1.0;

  logic chip_rxf_n = 1;
  logic chip_txe_n = 1;
  logic [31:0] chip_data = 32'h0;
  logic [3:0] chip_be = 4'h0;
  wire [31:0] data_at_card;

  board_delay #(.WIDTH(34), .LATE(8.57 - CHIP_DECIDE)) chip_outputs (
    .d({chip_rxf_n, chip_txe_n, chip_data}), .q({bd_rxf_n, bd_txe_n, data_at_card}));

  function automatic void set_output_timing(real early, real late);
    chip_outputs.noisy = 1;
    chip_outputs.early = early - CHIP_DECIDE;
    chip_outputs.late = late - CHIP_DECIDE;
  endfunction

  initial set_output_timing(2.37, 8.57);

  assign bd_data = oe_n_seen ? 32'bz : data_at_card;
  assign bd_be = oe_n_seen ? 4'bz : chip_be;

  logic [31:0] rx_fifo [$];
  logic [31:0] tx_fifo [$];

  function automatic int stretch(int rate, int low, int high);
    if (rate == 0 || $urandom_range(999) >= rate) return 0;
    return $urandom_range(high, low);
  endfunction

  // TXE_N refusals of one edge and longer ones, per thousand edges, set by the tests or by
  // +bridge_tx_blip= and +bridge_tx_long=
  int refusal_left = 0;
  int refusal_run = 0;
  longint tx_words = 0;

  initial begin
    void'($value$plusargs("bridge_tx_blip=%d", host.tx_blip_per_mille));
    void'($value$plusargs("bridge_tx_long=%d", host.tx_long_per_mille));
  end

  initial host.supervise();

  final begin
    if (host.refusals != 0)
      $display("bridge: %0d words to the host, %0d refusals, %0d words refused, shortest refusal %0d edges",
               tx_words, host.refusals, host.refused_words, host.shortest_refusal);
  end

  // pin side of the chip
  // the device's configuration values do not exist in simulation, so the first edges are not judged
  int settle_edges = 4;

  always @(posedge bd_clk) begin
    bit take, give, refuse;
    logic [31:0] word;
    logic [3:0] be;
    take = !rd_n_seen && !chip_rxf_n;
    give = !wr_n_seen && !chip_txe_n;
    word = data_seen;
    be = be_seen;

    if (settle_edges > 0) begin
      settle_edges--;
      give = 0;
    end else begin
      if (!rd_n_seen && oe_n_seen) tb_error("bridge: RD_N low while OE_N is high");
      if (!wr_n_seen && !oe_n_seen) tb_error("bridge: WR_N and OE_N low together, both sides drive DATA");
    end
    if (take) begin
      if (rx_fifo.size() == 0) tb_error("bridge: read from an empty receive FIFO");
      else void'(rx_fifo.pop_front());
      host.words_to_card++;
    end
    if (give) begin
      if (be !== 4'hF) tb_error($sformatf("bridge: BE %b on a transmitted word, all ones expected", be));
      if (tx_fifo.size() >= TX_DEPTH) tb_error("bridge: write into a full transmit FIFO");
      tx_fifo.push_back(host.chip_takes(word));
      host.words_from_card++;
      tx_words++;
      if (host.tx_budget > 0) host.tx_budget--;
    end
    if (!wr_n_seen && chip_txe_n && host.reset_n) host.refused_words++;

    if (host.rx_stall > 0) host.rx_stall--;
    else host.rx_stall = stretch(host.pacing.rx_rate, host.pacing.rx_min, host.pacing.rx_max);
    if (host.tx_stall > 0) host.tx_stall--;
    else host.tx_stall = stretch(host.pacing.tx_rate, host.pacing.tx_min, host.pacing.tx_max);
    if (refusal_left > 0) refusal_left--;
    else if (host.tx_long_per_mille != 0 && $urandom_range(999) < host.tx_long_per_mille)
      refusal_left = $urandom_range(host.tx_long_max, host.tx_long_min);
    else if (host.tx_blip_per_mille != 0 && $urandom_range(999) < host.tx_blip_per_mille)
      refusal_left = 1;

    #(CHIP_DECIDE);
    // the chip offers nothing while it holds the bridge reset
    chip_rxf_n = rx_fifo.size() == 0 || host.rx_stall > 0 || !host.reset_n;
    refuse = tx_fifo.size() >= TX_DEPTH || host.tx_stall > 0 || refusal_left > 0 || !host.reset_n ||
             host.tx_budget == 0;
    if (chip_txe_n && refusal_run > 0 && refusal_run < host.refusal_edges) refuse = 1;

    // length of every refusal while the link runs, the one cut by a reset not counted
    if (refuse && host.reset_n) begin
      if (!chip_txe_n) host.refusals++;
      refusal_run++;
    end else begin
      if (chip_txe_n && refusal_run > 0 && host.reset_n &&
          (host.shortest_refusal == 0 || refusal_run < host.shortest_refusal))
        host.shortest_refusal = refusal_run;
      refusal_run = 0;
    end
    chip_txe_n = refuse;
    chip_data = rx_fifo.size() > 0 ? rx_fifo[0] : 32'hDEAD0BAD;
    // received BE is ignored by the card, so it carries noise
    chip_be = 4'($urandom);
  end

  // usb side, one word each way per host clock
  always @(posedge host_clk) begin
    if (host.feed_stall > 0) host.feed_stall--;
    else host.feed_stall = stretch(host.pacing.feed_rate, host.pacing.feed_min, host.pacing.feed_max);
    if (host.drain_stall > 0) host.drain_stall--;
    else host.drain_stall = stretch(host.pacing.drain_rate, host.pacing.drain_min, host.pacing.drain_max);

    // a chip that empties its FIFOs shows it at once, without waiting for a bridge clock edge
    if (host.flush_request) begin
      rx_fifo = {};
      tx_fifo = {};
      chip_rxf_n = 1;
      chip_txe_n = 1;
      host.flush_request = 0;
    end
    if (!host.feed_hold && host.feed_budget != 0 && host.feed_stall == 0 && host.outgoing.size() > 0 &&
        rx_fifo.size() < RX_DEPTH) begin
      rx_fifo.push_back(host.outgoing.pop_front());
      host.words_fed++;
      if (host.feed_budget > 0) host.feed_budget--;
    end
    host.chip_rx_words = rx_fifo.size();
    if (host.drain_stall == 0 && tx_fifo.size() > 0) host.consume(tx_fifo.pop_front());
  end

endmodule
