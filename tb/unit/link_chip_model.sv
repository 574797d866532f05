`timescale 1ns/1ps

// FT601-style 245 synchronous FIFO stand-in, seen from the card's pins
module link_chip_model #(
  parameter int TX_CAPACITY = 64,
  parameter int TX_BLIP_PER_MILLE = 0,
  parameter int TX_LONG_PER_MILLE = 0
) (
  input  logic        clk,
  input  logic        rd_n,
  input  logic        wr_n,
  input  logic        oe_n,
  input  logic [31:0] card_data,
  input  logic        card_data_oe,
  output logic [31:0] bus,
  output logic        rxf_n,
  output logic        txe_n
);

  logic [31:0] host_to_card [$];
  logic [31:0] card_to_host [$];

  // pacing knobs
  int rx_gap_percent = 0;
  int tx_stall_percent = 0;
  int tx_stall_min = 5;
  int contention = 0;
  int taken = 0;
  int sent = 0;

  // refusals of one edge, and longer ones, on top of the stalls above
  int tx_blip_per_mille = TX_BLIP_PER_MILLE;
  int tx_long_per_mille = TX_LONG_PER_MILLE;
  int tx_long_min = 2;
  int tx_long_max = 40;
  int refusals = 0;
  int words_refused = 0;

  initial begin
    void'($value$plusargs("chip_tx_blip=%d", tx_blip_per_mille));
    void'($value$plusargs("chip_tx_long=%d", tx_long_per_mille));
    void'($value$plusargs("chip_tx_long_min=%d", tx_long_min));
    void'($value$plusargs("chip_tx_long_max=%d", tx_long_max));
  end

  logic [31:0] head;
  int          tx_stall_left = 0;
  bit          rx_gap = 0;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
    head  = '0;
  end

  always_comb begin
    if (!oe_n && card_data_oe) bus = 'x;
    else if (!oe_n)            bus = head;
    else if (card_data_oe)     bus = card_data;
    else                       bus = 'z;
  end

  always @(posedge clk) begin
    if (!oe_n && card_data_oe) contention++;

    if (!rd_n && !rxf_n) begin
      void'(host_to_card.pop_front());
      taken++;
    end
    if (!wr_n && !txe_n) begin
      card_to_host.push_back(card_data);
      sent++;
    end
    if (!wr_n && txe_n) words_refused++;

    rx_gap = ($urandom_range(0, 99) < rx_gap_percent);
    rxf_n <= (host_to_card.size() == 0) || rx_gap;
    head  <= (host_to_card.size() != 0) ? host_to_card[0] : 32'hDEAD_BEEF;

    // once the chip refuses, TXE_N stays high for at least tx_stall_min edges, full or not
    if (tx_stall_left > 0) begin
      tx_stall_left--;
    end else if (card_to_host.size() >= TX_CAPACITY || $urandom_range(0, 99) < tx_stall_percent) begin
      tx_stall_left = tx_stall_min + $urandom_range(0, 4);
    end else if (tx_long_per_mille != 0 && $urandom_range(0, 999) < tx_long_per_mille) begin
      tx_stall_left = $urandom_range(tx_long_max, tx_long_min);
    end else if (tx_blip_per_mille != 0 && $urandom_range(0, 999) < tx_blip_per_mille) begin
      tx_stall_left = 1;
    end
    if (tx_stall_left > 0 && !txe_n) refusals++;
    txe_n <= (tx_stall_left > 0);
  end

  // a new session after the clock has stopped
  function automatic void flush();
    host_to_card.delete();
    card_to_host.delete();
  endfunction

endmodule
