`timescale 1ns/1ps

module bridge_tx_tb #(
  parameter bit TX_ONE_IN_FLIGHT = 1'b1,
  parameter int CLEAN_WORDS = 6000,
  parameter int PACED_WORDS = 60000,
  parameter int BLIP_PER_MILLE = 40,
  parameter int LONG_PER_MILLE = 4,
  parameter int GAP_PERCENT = 3
);

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // a falling edge before the first clock, because the reset is asynchronous
  initial #1 rst_n = 1'b0;

  // card side of the i/o cells
  logic [31:0] data_i, data_o;
  logic [3:0]  be_o;
  logic        rxf_n_i, txe_n_i;
  logic        data_oe, rd_n_o, wr_n_o, oe_n_o, siwu_n_o;

  // i/o cell registers, which have no reset
  logic [31:0] pin_data = '0;
  logic        pin_data_oe = 1'b0;
  logic        pin_rd_n = 1'b1, pin_wr_n = 1'b1, pin_oe_n = 1'b1;
  wire  [31:0] bus;
  logic        chip_rxf_n, chip_txe_n;

  always_ff @(posedge clk) begin
    pin_data    <= data_o;
    pin_data_oe <= data_oe;
    pin_rd_n    <= rd_n_o;
    pin_wr_n    <= wr_n_o;
    pin_oe_n    <= oe_n_o;
    data_i      <= bus;
    rxf_n_i     <= chip_rxf_n;
    txe_n_i     <= chip_txe_n;
  end

  link_chip_model chip (
    .clk(clk), .rd_n(pin_rd_n), .wr_n(pin_wr_n), .oe_n(pin_oe_n),
    .card_data(pin_data), .card_data_oe(pin_data_oe),
    .bus(bus), .rxf_n(chip_rxf_n), .txe_n(chip_txe_n));

  // source
  logic        tx_valid, tx_ready, tx_empty, tx_dropped, tx_order_error;
  logic [31:0] tx_data;
  int          pushed = 0;
  int          push_limit = 0;
  bit          gap = 1'b0;
  int          gap_percent = 0;

  // distinct words, so that a duplicate or a skip shows in the data
  localparam logic [31:0] STRIDE = 32'h9E37_79B1;
  localparam logic [31:0] OFFSET = 32'h0F0F_1234;

  function automatic logic [31:0] word_value(int index);
    return 32'(index) * STRIDE + OFFSET;
  endfunction

  function automatic int unsigned word_index(logic [31:0] value);
    logic [31:0] inverse = STRIDE;
    logic [31:0] index;
    repeat (5) inverse = inverse * (32'd2 - STRIDE * inverse);
    index = (value - OFFSET) * inverse;
    return index;
  endfunction

  assign tx_valid = rst_n && pushed < push_limit && !gap;
  assign tx_data  = word_value(pushed);

  always @(posedge clk) begin
    if (tx_valid && tx_ready) pushed <= pushed + 1;
    gap <= gap_percent != 0 && $urandom_range(99) < gap_percent;
  end

  bridge_if #(.RX_DEPTH_LOG2(4), .TX_DEPTH_LOG2(4)) dut (
    .clk(clk), .rst_n(rst_n), .lost(1'b0),
    .bd_data_i(data_i), .bd_rxf_n_i(rxf_n_i), .bd_txe_n_i(txe_n_i),
    .bd_data_o(data_o), .bd_be_o(be_o), .bd_data_oe(data_oe),
    .bd_rd_n_o(rd_n_o), .bd_wr_n_o(wr_n_o), .bd_oe_n_o(oe_n_o), .bd_siwu_n_o(siwu_n_o),
    .rx_grant_valid(1'b0), .rx_grant_words('0), .rx_valid(), .rx_ready(1'b1), .rx_data(),
    .rx_count(), .rx_final(),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_empty(tx_empty),
    .tx_dropped(tx_dropped), .tx_order_error(tx_order_error), .tx_order_event(),
    .tx_stream(!TX_ONE_IN_FLIGHT));

  // receiver
  int      received = 0;
  int      errors = 0;
  longint  cycle = 0;
  longint  first_cycle = -1;
  longint  last_cycle = -1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    logic [31:0] word;
    while (chip.card_to_host.size() != 0) begin
      word = chip.card_to_host.pop_front();
      if (word !== word_value(received)) begin
        errors++;
        $display("ERROR word %0d taken by the chip is word %0d of the card (%h, expected %h)",
                 received, word_index(word), word, word_value(received));
        if (errors >= 10) $fatal(1, "FAIL bridge_tx_tb: transmit order lost");
      end
      if (first_cycle < 0) first_cycle = cycle;
      last_cycle = cycle;
      received++;
    end
    if (!pin_wr_n && (!pin_data_oe || !pin_oe_n)) begin
      errors++;
      $display("ERROR WR_N low while the card does not drive DATA");
      if (errors >= 10) $fatal(1, "FAIL bridge_tx_tb: bus driven wrongly");
    end
  end

  task automatic run_phase(string name, int words, int blip, int long_refusal, int gaps,
                           real min_rate);
    int start_received = received;
    int start_refusals = chip.refusals;
    int start_refused = chip.words_refused;
    longint deadline;
    real rate;

    first_cycle = -1;
    chip.tx_blip_per_mille = blip;
    chip.tx_long_per_mille = long_refusal;
    gap_percent = gaps;
    push_limit = pushed + words;

    deadline = cycle + 40 * longint'(words) + 1000;
    while ((received < push_limit || !tx_empty) && cycle < deadline && errors == 0) @(posedge clk);
    repeat (20) @(posedge clk);

    rate = real'(received - start_received) / real'(last_cycle - first_cycle + 1);
    $display("%s: %0d words sent, %0d received, %0d refusals, %0d words refused, %.3f words per clock",
             name, words, received - start_received, chip.refusals - start_refusals,
             chip.words_refused - start_refused, rate);

    if (received != push_limit) begin
      errors++;
      $display("ERROR %s: %0d words received, %0d sent", name, received - start_received, words);
    end
    if (rate < min_rate) begin
      errors++;
      $display("ERROR %s: %.3f words per clock, at least %.3f expected", name, rate, min_rate);
    end
  endtask

  int blip = BLIP_PER_MILLE;
  int long_refusal = LONG_PER_MILLE;
  int gaps = GAP_PERCENT;
  string mode = TX_ONE_IN_FLIGHT ? "one word in flight" : "streaming";

  initial begin
    void'($value$plusargs("chip_tx_blip=%d", blip));
    void'($value$plusargs("chip_tx_long=%d", long_refusal));
    void'($value$plusargs("gap_percent=%d", gaps));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_phase("clean", CLEAN_WORDS, 0, 0, 0, TX_ONE_IN_FLIGHT ? 0.33 : 0.95);
    if (errors == 0) run_phase("refusals", PACED_WORDS, blip, long_refusal, gaps, 0.0);

    if (tx_order_error) $display("bridge_if flagged a transmit order error");
    if (tx_dropped) begin
      errors++;
      $display("ERROR bridge_if dropped words without a loss");
    end
    if (errors != 0) begin
      $display("FAIL bridge_tx_tb with %s: %0d errors", mode, errors);
      $fatal(1);
    end
    $display("PASS bridge_tx_tb with %s: %0d words in order", mode, received);
    $finish;
  end

endmodule
