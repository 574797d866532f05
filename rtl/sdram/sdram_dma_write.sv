module sdram_dma_write #(
  parameter int SLOT_BITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [24:0] start_addr,
  input  logic [16:0] start_len,
  input  logic [3:0]  start_number = 4'd0,
  output logic        busy,

  input  logic        dma_wdata_valid,
  output logic        dma_wdata_ready,
  input  logic [31:0] dma_wdata,
  input  logic        link_lost,
  // the link gave up on this command
  input  logic        abort_request = 1'b0,
  // the sdram side can no longer write this transfer
  input  logic        fault = 1'b0,

  output logic        done_valid,
  output logic [1:0]  done_status,
  output logic [16:0] done_count,
  output logic [3:0]  done_number,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [21:0] req_burst,
  output logic [7:0]  req_mask,

  input  logic [2:0]  wd_index,
  output logic [31:0] wd_data,
  input  logic        wd_done
);

  typedef enum logic [1:0] {IDLE, COLLECT, DRAIN} state_t;
  state_t state;

  localparam int SLOTS = 1 << SLOT_BITS;

  logic [31:0] buffer [8 * SLOTS];
  logic [21:0] slot_burst [SLOTS];
  logic [7:0] slot_mask [SLOTS];
  logic [SLOTS-1:0] slot_full, slot_queued;
  logic [SLOT_BITS-1:0] fill_slot, request_slot, drain_slot;

  logic [21:0] fill_burst;
  logic [2:0] fill_position;
  logic [7:0] fill_mask;
  logic [16:0] remaining, taken;
  logic aborted;

  // after a fault the rest of the payload is taken and dropped, so the write crossing is empty
  // when the completion goes out. the registered fault closes the open burst, and the port is shut
  // in that cycle
  logic fault_due, failed;

  // an abort from the link stops the intake a cycle later, whatever the crossing still holds
  logic abort_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) abort_held <= 1'b0;
    else        abort_held <= abort_request;
  end

  // fill_full and last_word are registered copies of slot_full[fill_slot] and remaining == 1,
  // which keep the slot mux and the 17-bit compare out of the loop through take
  logic take, close_burst, abort, fill_advance;
  logic fill_full, last_word;
  assign dma_wdata_ready = state == COLLECT && !fault_due && !abort_held && (failed || !fill_full);
  assign take = dma_wdata_valid && dma_wdata_ready;
  assign close_burst = take && !failed && (fill_position == 3'd7 || last_word);

  // the bridge clock has stopped for over a microsecond before link_lost rises, so an empty fifo
  // is final and the abort may act a cycle after it was seen. the register keeps the fifo's
  // output off the paths into the slot state
  logic lost_and_dry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lost_and_dry <= 1'b0;
    else        lost_and_dry <= link_lost && !dma_wdata_valid;
  end

  assign abort = state == COLLECT && (lost_and_dry || abort_held);
  assign fill_advance = state == COLLECT
                        && (close_burst || ((fault_due || (abort && !take)) && fill_mask != '1));

  // both copies are reloaded in every cycle from the next state of what they follow, never held,
  // so each one depends on no earlier value of its own
  logic [SLOT_BITS-1:0] next_slot;

  assign next_slot = fill_slot + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_full <= 1'b0;
      last_word <= 1'b0;
    end else begin
      if (fill_advance) fill_full <= slot_full[next_slot] && !(wd_done && drain_slot == next_slot);
      else              fill_full <= slot_full[fill_slot] && !(wd_done && drain_slot == fill_slot);

      if (state == IDLE && start) last_word <= start_len == 17'd1;
      else if (take)              last_word <= remaining == 17'd2;
      else                        last_word <= remaining == 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fault_due <= 1'b0;
    else        fault_due <= fault && busy && !failed && !fault_due;
  end

  assign busy = state != IDLE;
  assign req_valid = slot_full[request_slot] && !slot_queued[request_slot];
  assign req_burst = slot_burst[request_slot];
  assign req_mask = slot_mask[request_slot];
  assign wd_data = buffer[{drain_slot, wd_index}];

  always_ff @(posedge clk) if (take && !failed) buffer[{fill_slot, fill_position}] <= dma_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_full <= '0;
      slot_queued <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_burst[i] <= '0;
        slot_mask[i] <= '0;
      end
      fill_slot <= '0;
      request_slot <= '0;
      drain_slot <= '0;
      fill_burst <= '0;
      fill_position <= '0;
      fill_mask <= '1;
      remaining <= '0;
      taken <= '0;
      aborted <= 1'b0;
      failed <= 1'b0;
      done_valid <= 1'b0;
      done_status <= '0;
      done_count <= '0;
      done_number <= '0;
    end else begin
      done_valid <= 1'b0;

      unique case (state)
        IDLE: if (start) begin
          state <= state_t'(start_len == '0 ? DRAIN : COLLECT);
          fill_burst <= start_addr[24:3];
          fill_position <= start_addr[2:0];
          fill_mask <= '1;
          remaining <= start_len;
          taken <= '0;
          aborted <= 1'b0;
          // a fault standing at the start, such as a late refresh, fails the write before its
          // first word, so none is written
          failed <= fault;
          done_number <= start_number;
        end

        COLLECT: begin
          if (fault_due || (abort && !take)) begin
            // write what was collected, the rest of the burst stays masked. the mask is closed
            // so that an abort while a failed write drains does not write the burst again
            if (fill_mask != '1) begin
              slot_full[fill_slot] <= 1'b1;
              slot_burst[fill_slot] <= fill_burst;
              slot_mask[fill_slot] <= fill_mask;
              fill_slot <= fill_slot + 1'b1;
              fill_mask <= '1;
            end
            if (fault_due) begin
              failed <= 1'b1;
            end else begin
              aborted <= 1'b1;
              state <= DRAIN;
            end
          end else if (take) begin
            remaining <= remaining - 1'b1;
            if (failed) begin
              if (last_word) state <= DRAIN;
            end else begin
              taken <= taken + 1'b1;
              fill_position <= fill_position + 1'b1;
              fill_mask[fill_position] <= 1'b0;
              if (close_burst) begin
                slot_full[fill_slot] <= 1'b1;
                slot_burst[fill_slot] <= fill_burst;
                slot_mask[fill_slot] <= fill_mask & ~(8'd1 << fill_position);
                fill_slot <= fill_slot + 1'b1;
                fill_burst <= fill_burst + 1'b1;
                fill_position <= '0;
                fill_mask <= '1;
                if (last_word) state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          if (fault_due) failed <= 1'b1;
          if (slot_full == '0) begin
            state <= IDLE;
            done_valid <= 1'b1;
            done_status <= aborted ? 2'd1 : (failed || fault_due) ? 2'd2 : 2'd0;
            done_count <= taken;
          end
        end

        default: state <= IDLE;
      endcase

      if (req_grant) begin
        slot_queued[request_slot] <= 1'b1;
        request_slot <= request_slot + 1'b1;
      end

      if (wd_done) begin
        slot_full[drain_slot] <= 1'b0;
        slot_queued[drain_slot] <= 1'b0;
        drain_slot <= drain_slot + 1'b1;
      end
    end
  end

endmodule
