module sdram_dma_read #(
  parameter int DEPTH_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [24:0] start_addr,
  input  logic [16:0] start_len,
  input  logic [3:0]  start_number = 4'd0,
  output logic        busy,
  // an sdram error ends this transfer
  input  logic        fault = 1'b0,
  // the link gave up on this command
  input  logic        abort_request = 1'b0,

  output logic        dma_rdata_valid,
  input  logic        dma_rdata_ready,
  output logic [31:0] dma_rdata,

  output logic        done_valid,
  output logic [1:0]  done_status,
  output logic [16:0] done_count,
  output logic [3:0]  done_number,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [21:0] req_burst,

  input  logic        rd_valid,
  input  logic [2:0]  rd_index,
  input  logic [31:0] rd_data,
  input  logic        rd_last
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [16:0] delivered;

  // after a fault nothing more is requested or delivered. bursts in flight still return and are
  // dropped with the buffered words, so none of them reaches the next command
  logic fault_due, failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fault_due <= 1'b0;
    else        fault_due <= fault && (busy ? !failed : start);
  end

  // an abort ends the transfer as a fault does, with status 1
  logic abort_held, aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) abort_held <= 1'b0;
    else        abort_held <= abort_request;
  end

  // output buffer
  logic [31:0] fifo [DEPTH];
  logic [DEPTH_LOG2-1:0] fifo_write, fifo_read;
  logic [DEPTH_LOG2:0] fifo_count;
  logic pop;

  // issue side
  logic [21:0] issue_burst;
  logic [2:0] issue_offset;
  logic [16:0] issue_left;
  logic [3:0] burst_words;
  logic [DEPTH_LOG2:0] space;
  logic room, words_left, granted;

  // bursts still returning, so that the tail of the last burst never reaches the next command
  logic [3:0] bursts_out;

  // words and room are registered, so the cycle after a grant asks for nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_words <= '0;
      room <= 1'b0;
      words_left <= 1'b0;
      granted <= 1'b0;
    end else begin
      burst_words <= (issue_left < 17'(4'd8 - {1'b0, issue_offset})) ? issue_left[3:0]
                                                                     : 4'd8 - {1'b0, issue_offset};
      room <= space >= (DEPTH_LOG2 + 1)'(8);
      words_left <= issue_left != '0;
      granted <= req_grant;
    end
  end

  assign req_valid = busy && words_left && room && !granted && !failed && !fault_due;
  assign req_burst = issue_burst;

  // return side, words outside the range are dropped
  logic [2:0] return_skip;
  logic [16:0] return_left;
  logic keep;
  assign keep = rd_valid && rd_index >= return_skip && return_left != '0;


  // every valid cycle is a transfer; the room flag is taken a cycle late, so it must fall while
  // there is still room for two more words
  logic room_downstream;
  assign dma_rdata_valid = fifo_count != '0 && room_downstream && !failed;
  assign dma_rdata = fifo[fifo_read];
  assign pop = dma_rdata_valid || (failed && fifo_count != '0);

  always_ff @(posedge clk) if (keep) fifo[fifo_write] <= rd_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) room_downstream <= 1'b0;
    else room_downstream <= dma_rdata_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      delivered <= '0;
      failed <= 1'b0;
      issue_burst <= '0;
      issue_offset <= '0;
      issue_left <= '0;
      space <= (DEPTH_LOG2 + 1)'(DEPTH);
      bursts_out <= '0;
      return_skip <= '0;
      return_left <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      done_valid <= 1'b0;
      done_status <= '0;
      done_count <= '0;
      done_number <= '0;
      aborted <= 1'b0;
    end else begin
      done_valid <= 1'b0;

      if (start && !busy) begin
        busy <= 1'b1;
        delivered <= '0;
        failed <= 1'b0;
        aborted <= 1'b0;
        done_number <= start_number;
        issue_burst <= start_addr[24:3];
        issue_offset <= start_addr[2:0];
        issue_left <= start_len;
        return_skip <= start_addr[2:0];
        return_left <= start_len;
      end

      if (req_grant) begin
        issue_burst <= issue_burst + 1'b1;
        issue_offset <= '0;
        issue_left <= issue_left - 17'(burst_words);
      end
      if (dma_rdata_valid) delivered <= delivered + 1'b1;

      if (fault_due && busy) begin
        failed <= 1'b1;
        issue_left <= '0;
      end

      if (abort_held && busy && !failed && !fault_due) begin
        failed <= 1'b1;
        aborted <= 1'b1;
        issue_left <= '0;
      end

      // buffer places not yet promised: a grant promises its words, a pop frees one
      space <= space - (req_grant ? (DEPTH_LOG2 + 1)'(burst_words) : '0) + (DEPTH_LOG2 + 1)'(pop);
      bursts_out <= bursts_out + 4'(req_grant) - 4'(rd_last);

      if (keep) begin
        fifo_write <= fifo_write + 1'b1;
        return_left <= return_left - 1'b1;
      end
      if (rd_last) return_skip <= '0;
      if (pop) fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + (DEPTH_LOG2 + 1)'(keep) - (DEPTH_LOG2 + 1)'(pop);

      if (busy && fifo_count == '0 && bursts_out == '0 && !start
          && (failed || (issue_left == '0 && return_left == '0))) begin
        busy <= 1'b0;
        done_valid <= 1'b1;
        done_status <= aborted ? 2'd1 : (failed || fault_due) ? 2'd2 : 2'd0;
        done_count <= delivered;
      end
    end
  end

endmodule
