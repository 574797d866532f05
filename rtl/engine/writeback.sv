module writeback #(
  parameter int BUFFER_WORDS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run_clear,
  input  logic halt,

  // from the output scaler
  input  logic burst_push,
  input  logic [24:0] burst_address,
  input  logic word_push,
  input  logic [31:0] word_data,
  output logic word_pop,

  // write-back stream and acks
  output logic wb_valid,
  input  logic wb_ready,
  output logic [32:0] wb_word,
  input  logic wb_ack_valid,
  input  logic wb_ack_err,

  output logic idle,
  output logic sdram_error
);

  localparam int WORD_BITS = $clog2(BUFFER_WORDS);
  localparam int BURSTS = BUFFER_WORDS / 8;
  localparam int BURST_BITS = $clog2(BURSTS);

  // burst addresses
  logic [24:0] addresses [BURSTS];
  logic [BURST_BITS-1:0] address_write, address_read;
  logic [BURST_BITS:0] address_count;

  // data words
  logic [31:0] words [BUFFER_WORDS];
  logic [WORD_BITS-1:0] word_write, word_read;
  logic [WORD_BITS:0] word_count;

  always_ff @(posedge clk) begin
    if (burst_push) addresses[address_write] <= burst_address;
    if (word_push) words[word_write] <= word_data;
  end

  // stream: header word, then eight data words
  logic sending;
  logic [2:0] sent;
  logic header_pop;
  logic advance;
  logic [11:0] unacked;

  assign advance = !wb_valid || wb_ready;
  assign header_pop = advance && !sending && !halt && address_count != '0 && word_count >= (WORD_BITS+1)'(8);
  assign word_pop = advance && sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_write <= '0;
      address_read <= '0;
      address_count <= '0;
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      sending <= 1'b0;
      sent <= '0;
      wb_valid <= 1'b0;
      wb_word <= '0;
    end else if (run_clear) begin
      address_write <= '0;
      address_read <= '0;
      address_count <= '0;
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      sending <= 1'b0;
      sent <= '0;
      wb_valid <= 1'b0;
    end else begin
      if (burst_push) address_write <= address_write + 1'b1;
      if (word_push) word_write <= word_write + 1'b1;
      address_count <= address_count + (BURST_BITS+1)'(burst_push) - (BURST_BITS+1)'(header_pop);
      word_count <= word_count + (WORD_BITS+1)'(word_push) - (WORD_BITS+1)'(word_pop);

      if (wb_valid && wb_ready) wb_valid <= 1'b0;
      if (header_pop) begin
        wb_valid <= 1'b1;
        wb_word <= {1'b1, 7'd0, addresses[address_read]};
        address_read <= address_read + 1'b1;
        sending <= 1'b1;
        sent <= '0;
      end else if (word_pop) begin
        wb_valid <= 1'b1;
        wb_word <= {1'b0, words[word_read]};
        word_read <= word_read + 1'b1;
        sent <= sent + 3'd1;
        if (sent == 3'd7) sending <= 1'b0;
      end
    end
  end

  // one ack per burst; the header is counted a cycle late, off the path from wb_ready, which is
  // safe because the ack follows the whole burst
  logic header_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
      unacked <= '0;
      sdram_error <= 1'b0;
    end else if (run_clear) begin
      header_sent <= 1'b0;
      unacked <= '0;
      sdram_error <= 1'b0;
    end else begin
      header_sent <= header_pop;
      case ({header_sent, wb_ack_valid})
        2'b10: unacked <= unacked + 12'd1;
        2'b01: unacked <= unacked - 12'd1;
        default: ;
      endcase
      sdram_error <= wb_ack_valid && wb_ack_err;
    end
  end

  // after an error the count of acks means nothing, since a controller reset loses the bursts
  // in flight and answers with one error ack
  assign idle = !sending && !wb_valid && !header_sent && (halt || (unacked == '0 && address_count == '0));

endmodule
