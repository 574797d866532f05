module sdram_writeback_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [32:0] wb_word,
  output logic        wb_ack_valid,
  output logic        wb_ack_err,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [21:0] req_burst,

  input  logic [2:0]  wd_index,
  output logic [31:0] wd_data,
  input  logic        wd_done,

  output logic        format_error
);

  logic notice_pending;
  logic open;
  assign open = init_done && !notice_pending;

  // two burst slots, one filling while the other waits for the bus
  logic [31:0] buffer [16];
  logic [21:0] slot_burst [2];
  logic [1:0] slot_full, slot_queued;
  logic fill_slot, request_slot, drain_slot;
  logic [3:0] fill_count;

  logic take, is_header;
  assign wb_ready = open && !slot_full[fill_slot];
  assign take = wb_valid && wb_ready;
  assign is_header = wb_word[32];

  assign req_valid = slot_full[request_slot] && !slot_queued[request_slot];
  assign req_burst = slot_burst[request_slot];
  assign wd_data = buffer[{drain_slot, wd_index}];

  always_ff @(posedge clk)
    if (take && !is_header && fill_count != '0)
      buffer[{fill_slot, fill_count[2:0] - 3'd1}] <= wb_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_pending <= 1'b1;
      slot_full <= '0;
      slot_queued <= '0;
      slot_burst[0] <= '0;
      slot_burst[1] <= '0;
      fill_slot <= 1'b0;
      request_slot <= 1'b0;
      drain_slot <= 1'b0;
      fill_count <= '0;
      wb_ack_valid <= 1'b0;
      wb_ack_err <= 1'b0;
      format_error <= 1'b0;
    end else begin
      format_error <= 1'b0;

      // a header cuts short any partial burst, a data word without a header is dropped
      if (take) begin
        if (is_header) begin
          if (fill_count != '0 || wb_word[31:25] != '0 || wb_word[2:0] != '0) format_error <= 1'b1;
          slot_burst[fill_slot] <= wb_word[24:3];
          fill_count <= 4'd1;
        end else if (fill_count == '0) begin
          format_error <= 1'b1;
        end else if (fill_count == 4'd8) begin
          slot_full[fill_slot] <= 1'b1;
          fill_slot <= !fill_slot;
          fill_count <= '0;
        end else begin
          fill_count <= fill_count + 1'b1;
        end
      end

      if (req_grant) begin
        slot_queued[request_slot] <= 1'b1;
        request_slot <= !request_slot;
      end

      if (wd_done) begin
        slot_full[drain_slot] <= 1'b0;
        slot_queued[drain_slot] <= 1'b0;
        drain_slot <= !drain_slot;
      end

      wb_ack_valid <= wd_done;
      wb_ack_err <= 1'b0;
      if (init_done && notice_pending) begin
        notice_pending <= 1'b0;
        wb_ack_valid <= 1'b1;
        wb_ack_err <= 1'b1;
      end
    end
  end

endmodule
