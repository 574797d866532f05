module link_parser
  import link_pkg::*;
#(
  parameter int RX_DEPTH_LOG2 = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lost,

  output logic                   rx_grant_valid,
  output logic [16:0]            rx_grant_words,
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [31:0]            rx_data,
  input  logic [RX_DEPTH_LOG2:0] rx_count,
  input  logic                   rx_final,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [31:0]            tx_data,
  input  logic                   tx_empty,
  input  logic                   tx_dropped,

  output logic                   req_valid,
  input  logic                   req_ready,
  output link_request_t          req_data,
  input  logic                   req_open,
  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  input  link_response_t         rsp_data,
  input  logic                   startup_valid,
  output logic                   startup_ready,
  input  link_startup_t          startup_data,

  output logic                   dma_cmd_valid,
  input  logic                   dma_cmd_ready,
  output logic                   dma_cmd_write,
  output logic [24:0]            dma_cmd_addr,
  output logic [16:0]            dma_cmd_len,
  output logic                   dma_wdata_valid,
  input  logic                   dma_wdata_ready,
  output logic [31:0]            dma_wdata,
  input  logic                   dma_rdata_valid,
  output logic                   dma_rdata_ready,
  input  logic [31:0]            dma_rdata,
  input  logic                   dma_done_valid,
  output logic                   dma_done_ready,
  input  logic [1:0]             dma_done_status,
  input  logic [16:0]            dma_done_count,
  input  logic                   dma_open,

  input  logic                   report_hold,
  output logic                   started,
  output logic                   write_cut,
  output logic                   hunting,
  output logic                   reported
);

  localparam logic [4:0] S_STARTUP        = 5'd0;
  localparam logic [4:0] S_SYNC_TX        = 5'd1;
  localparam logic [4:0] S_HUNT           = 5'd2;
  localparam logic [4:0] S_IDLE           = 5'd3;
  localparam logic [4:0] S_HEADER         = 5'd4;
  localparam logic [4:0] S_ADDRESS        = 5'd5;
  localparam logic [4:0] S_DECODE         = 5'd6;
  localparam logic [4:0] S_REG_DATA       = 5'd7;
  localparam logic [4:0] S_CTRL_REQ       = 5'd8;
  localparam logic [4:0] S_CTRL_WAIT      = 5'd9;
  localparam logic [4:0] S_DISCARD        = 5'd10;
  localparam logic [4:0] S_DMA_CMD        = 5'd11;
  localparam logic [4:0] S_WRITE_DATA     = 5'd12;
  localparam logic [4:0] S_READ_HEADER    = 5'd13;
  localparam logic [4:0] S_READ_DATA      = 5'd14;
  localparam logic [4:0] S_DMA_DONE       = 5'd15;
  localparam logic [4:0] S_MEM_DONE       = 5'd16;
  localparam logic [4:0] S_MEM_DONE_WAIT  = 5'd17;
  localparam logic [4:0] S_RESPOND        = 5'd18;
  localparam logic [4:0] S_RESPOND_DATA   = 5'd19;
  localparam logic [4:0] S_TX_WAIT        = 5'd20;
  localparam logic [4:0] S_REPORT         = 5'd21;
  localparam logic [4:0] S_REPORT_WAIT    = 5'd22;
  localparam logic [4:0] S_DEAD           = 5'd23;
  localparam logic [4:0] S_SYNCED         = 5'd24;
  localparam logic [4:0] S_SYNCED_WAIT    = 5'd25;
  localparam logic [4:0] S_TRAILER        = 5'd26;

  (* fsm_encoding = "one-hot" *) logic [4:0] state;

  // transfer in progress
  logic [3:0]  op;
  logic [7:0]  tag;
  logic [15:0] len;
  logic [31:0] address;
  logic        in_progress, taken, response_lost;
  logic [16:0] remaining;
  logic [2:0]  status;
  logic [31:0] read_word;
  logic        need_mem_done;
  logic [1:0]  mem_result;
  logic        hunt_after;
  logic        cut;
  logic        write_failed;

  // memory read outcome
  logic        done_seen;
  logic        read_failed;
  logic [16:0] good_count;
  logic [16:0] moved;

  // sync hunt and startup
  logic [2:0]  matched, hunt_open, hunt_grant;
  logic [31:0] sync0;
  logic [2:0]  script_index;
  logic [15:0] sequence_number;
  logic        send_event;
  loss_info_t  event_info, loss_info;

  // nothing is named when no header was taken since the host's last sync frame. a write answered
  // with status 4 is named as not executed even once its response has reached the chip, because
  // a host that lost that response would otherwise commit a buffer whose data never landed
  assign loss_info = taken ? {1'b1, (cut && in_progress) || write_failed, (cut && in_progress) || response_lost, tag}
                           : '0;

  // cut short: after a loss, the words still needed will never arrive
  logic [16:0] need;
  logic        starved;

  always_comb begin
    case (state)
      S_HEADER:                need = 17'd2;
      S_ADDRESS, S_REG_DATA:   need = 17'd1;
      S_DISCARD, S_WRITE_DATA: need = remaining;
      default:                 need = 17'd0;
    endcase
  end

  // registered, which is safe because after the loss the count and the need fall together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) starved <= 1'b0;
    else        starved <= lost && rx_final && (17'(rx_count) < need) && (need != '0);
  end

  // the hunt never asks for a word past the end of a sync frame
  assign hunt_grant = 3'd4 - hunt_open - matched;

  // memory read words, padded with zeros past the good count
  logic pad, read_word_ready;

  // pad rises a cycle late, which only holds the response back for that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= 1'b0;
    else        pad <= read_failed && (moved >= good_count);
  end

  assign read_word_ready = pad || dma_rdata_valid;

  // sync frame, then the loss event when there was one
  logic [31:0] script_word;
  logic [2:0]  script_last;

  always_comb begin
    case (script_index)
      3'd0, 3'd3: script_word = sync0;
      3'd1:       script_word = SYNC1;
      3'd2:       script_word = SYNC2;
      3'd4:       script_word = {OP_EVENT, 4'h0, 8'h00, 16'd2};
      3'd5:       script_word = {event_info.named, event_info.not_executed, 22'd0, event_info.tag};
      default:    script_word = {event_info.named, event_info.not_delivered, 22'd0, event_info.tag};
    endcase
  end

  assign script_last = send_event ? 3'd6 : 3'd3;
  assign started     = (state != S_STARTUP) && (state != S_SYNC_TX);

  // handshakes
  always_comb begin
    rx_ready        = 1'b0;
    tx_valid        = 1'b0;
    tx_data         = '0;
    req_valid       = 1'b0;
    req_data        = {MSG_REG_READ, address, 32'd0};
    rsp_ready       = 1'b0;
    startup_ready   = 1'b0;
    dma_cmd_valid   = 1'b0;
    dma_wdata_valid = 1'b0;
    dma_rdata_ready = 1'b0;
    dma_done_ready  = 1'b0;

    // dma words and completions seen between transfers belong to one cut off by a bridge reset
    if (state == S_STARTUP || state == S_SYNC_TX || state == S_HUNT || state == S_IDLE) begin
      dma_rdata_ready = 1'b1;
      dma_done_ready  = 1'b1;
    end

    case (state)
      S_STARTUP: startup_ready = 1'b1;
      S_SYNC_TX: begin
        tx_valid = 1'b1;
        tx_data  = script_word;
      end
      S_HUNT, S_HEADER, S_ADDRESS, S_REG_DATA, S_DISCARD: rx_ready = 1'b1;
      S_CTRL_REQ: begin
        req_valid = req_open;
        case (op)
          OP_REG_WRITE: req_data = {MSG_REG_WRITE,   address, read_word};
          OP_REG_READ:  req_data = {MSG_REG_READ,    address, 32'd0};
          OP_MEM_WRITE: req_data = {MSG_CHECK_WRITE, address, 16'd0, len};
          default:      req_data = {MSG_CHECK_READ,  address, 16'd0, len};
        endcase
      end
      S_MEM_DONE: begin
        req_valid = req_open;
        req_data  = {MSG_MEM_DONE, address, 30'd0, mem_result};
      end
      S_REPORT: begin
        req_valid = req_open && !report_hold;
        req_data  = {MSG_LOSS_REPORT, 32'd0, 21'd0, loss_info};
      end
      S_SYNCED: begin
        req_valid = req_open;
        req_data  = {MSG_SYNCED, 32'd0, 16'd0, sequence_number};
      end
      S_CTRL_WAIT, S_MEM_DONE_WAIT, S_REPORT_WAIT, S_SYNCED_WAIT: rsp_ready = 1'b1;
      S_DMA_CMD: dma_cmd_valid = dma_open;
      S_WRITE_DATA: begin
        dma_wdata_valid = rx_valid && dma_open;
        rx_ready        = dma_wdata_ready && dma_open;
      end
      S_READ_HEADER: begin
        tx_valid = 1'b1;
        tx_data  = {OP_MEM_READ, 1'b0, STATUS_OK, tag, len};
      end
      S_READ_DATA: begin
        tx_valid        = read_word_ready || !dma_open;
        tx_data         = (pad || !dma_open) ? 32'd0 : dma_rdata;
        dma_rdata_ready = tx_ready && !pad && dma_open;
        dma_done_ready  = !done_seen;
      end
      S_DMA_DONE: dma_done_ready = 1'b1;
      S_RESPOND: begin
        tx_valid = 1'b1;
        tx_data  = {op, 1'b0, status, tag, len};
      end
      S_RESPOND_DATA: begin
        tx_valid = 1'b1;
        tx_data  = read_word;
      end
      S_TRAILER: begin
        tx_valid = 1'b1;
        tx_data  = read_failed ? {TRAILER_MARKER, 1'b0, STATUS_SDRAM_ERROR, tag, good_count[15:0]}
                               : {TRAILER_MARKER, 1'b0, STATUS_OK, tag, len};
      end
      default: ;
    endcase
  end

  assign dma_cmd_write = (op == OP_MEM_WRITE);
  assign dma_cmd_addr  = address[24:0];
  assign dma_cmd_len   = {1'b0, len};
  assign dma_wdata     = rx_data;
  assign hunting       = (state == S_HUNT);
  assign reported      = (state == S_DEAD);

  // receive grants
  always_comb begin
    rx_grant_valid = 1'b0;
    rx_grant_words = '0;
    if (!lost) begin
      case (state)
        S_IDLE: begin
          rx_grant_valid = 1'b1;
          rx_grant_words = 17'd2;
        end
        S_HUNT: begin
          rx_grant_valid = (hunt_open + matched) < 3'd4;
          rx_grant_words = {14'd0, hunt_grant};
        end
        S_DECODE: begin
          rx_grant_valid = ((op == OP_REG_WRITE) || (op == OP_MEM_WRITE)) && !bad_frame(op, len);
          rx_grant_words = (op == OP_MEM_WRITE) ? {1'b0, len} : 17'd1;
        end
        default: ;
      endcase
    end
  end

  function automatic logic bad_frame(input logic [3:0] code, input logic [15:0] words);
    case (code)
      OP_REG_WRITE, OP_REG_READ: return words != 16'd1;
      OP_MEM_WRITE, OP_MEM_READ: return words == 16'd0;
      default:                   return 1'b1;
    endcase
  endfunction


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_STARTUP;
      op            <= '0;
      tag           <= '0;
      len           <= '0;
      address       <= '0;
      in_progress   <= 1'b0;
      taken         <= 1'b0;
      response_lost <= 1'b0;
      remaining     <= '0;
      status        <= STATUS_OK;
      read_word     <= '0;
      need_mem_done <= 1'b0;
      mem_result    <= RESULT_OK;
      hunt_after    <= 1'b0;
      cut           <= 1'b0;
      write_failed  <= 1'b0;
      write_cut     <= 1'b0;
      done_seen     <= 1'b0;
      read_failed   <= 1'b0;
      good_count    <= '0;
      moved         <= '0;
      matched       <= '0;
      hunt_open     <= '0;
      sync0         <= '0;
      script_index  <= '0;
      sequence_number <= '0;
      send_event    <= 1'b0;
      event_info    <= '0;
    end else begin
      if (rx_grant_valid && state == S_HUNT) hunt_open <= hunt_open + 3'(rx_grant_words);

      // a transfer cut short by the loss is dropped, and the host is told it was not executed
      if (starved && !cut && need != '0) begin
        cut <= 1'b1;
        if (state == S_WRITE_DATA) begin
          write_cut  <= 1'b1;
          mem_result <= RESULT_DROPPED;
          state      <= S_DMA_DONE;
        end else if (need_mem_done) begin
          mem_result <= RESULT_DROPPED;
          state      <= S_MEM_DONE;
        end else begin
          state <= S_REPORT;
        end
      end else begin
        case (state)
          S_STARTUP: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (startup_valid) begin
              sequence_number <= startup_data.sequence_number;
              sync0           <= {SYNC0_HIGH, startup_data.sequence_number};
              send_event      <= startup_data.loss;
              event_info      <= startup_data.info;
              script_index    <= '0;
              state           <= S_SYNC_TX;
            end
          end

          S_SYNC_TX: begin
            if (tx_ready) begin
              script_index <= script_index + 1'b1;
              if (script_index == script_last) state <= lost ? S_REPORT : S_HUNT;
            end
          end

          // the host answers with the sequence number of the card's own sync frame
          S_HUNT: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (rx_valid) begin
              hunt_open <= hunt_open + (rx_grant_valid ? 3'(rx_grant_words) : 3'd0) - 3'd1;
              if (matched == 3'd1 && rx_data == SYNC1)      matched <= 3'd2;
              else if (matched == 3'd2 && rx_data == SYNC2) matched <= 3'd3;
              else if (matched == 3'd3 && rx_data == sync0) begin
                matched <= '0;
                taken   <= 1'b0;
                state   <= S_SYNCED;
              end else matched <= (rx_data == sync0) ? 3'd1 : 3'd0;
            end
          end

          S_SYNCED: begin
            if (!req_open)      state <= S_IDLE;
            else if (req_ready) state <= S_SYNCED_WAIT;
          end

          S_SYNCED_WAIT: begin
            if (rsp_valid || !req_open) state <= S_IDLE;
          end

          S_IDLE: begin
            in_progress   <= 1'b0;
            need_mem_done <= 1'b0;
            done_seen     <= 1'b0;
            read_failed   <= 1'b0;
            moved         <= '0;
            hunt_after    <= 1'b0;
            state         <= lost ? S_REPORT : S_HEADER;
          end

          S_HEADER: begin
            if (rx_valid) begin
              op           <= rx_data[31:28];
              tag          <= rx_data[23:16];
              len          <= rx_data[15:0];
              in_progress  <= 1'b1;
              taken        <= 1'b1;
              write_failed <= 1'b0;
              state        <= S_ADDRESS;
            end
          end

          S_ADDRESS: begin
            if (rx_valid) begin
              address <= rx_data;
              state   <= S_DECODE;
            end
          end

          S_DECODE: begin
            remaining <= {1'b0, len};
            if (bad_frame(op, len)) begin
              status     <= STATUS_BAD_FRAME;
              hunt_after <= 1'b1;
              state      <= S_RESPOND;
            end else if (op == OP_REG_WRITE) begin
              state <= S_REG_DATA;
            end else if ((op == OP_MEM_WRITE || op == OP_MEM_READ) && !dma_open) begin
              status <= STATUS_NOT_READY;
              state  <= (op == OP_MEM_WRITE) ? S_DISCARD : S_RESPOND;
            end else begin
              state <= S_CTRL_REQ;
            end
          end

          S_REG_DATA: begin
            if (rx_valid) begin
              read_word <= rx_data;
              state     <= S_CTRL_REQ;
            end
          end

          S_CTRL_REQ: begin
            if (!req_open) begin
              status <= STATUS_NOT_READY;
              state  <= (op == OP_MEM_WRITE) ? S_DISCARD : S_RESPOND;
            end else if (req_ready) begin
              state <= S_CTRL_WAIT;
            end
          end

          S_CTRL_WAIT: begin
            if (!req_open || rsp_valid) begin
              status    <= req_open ? rsp_data.status : STATUS_NOT_READY;
              read_word <= rsp_data.data;
              if (req_open && rsp_data.status == STATUS_OK
                  && (op == OP_MEM_WRITE || op == OP_MEM_READ)) begin
                need_mem_done <= 1'b1;
                state         <= S_DMA_CMD;
              end else begin
                state <= (op == OP_MEM_WRITE) ? S_DISCARD : S_RESPOND;
              end
            end
          end

          S_DISCARD: begin
            if (rx_valid) remaining <= remaining - 1'b1;
            if (remaining == '0 || (remaining == 17'd1 && rx_valid)) begin
              state <= need_mem_done ? S_MEM_DONE : S_RESPOND;
            end
          end

          S_DMA_CMD: begin
            if (!dma_open) begin
              status     <= STATUS_NOT_READY;
              mem_result <= RESULT_NOT_STARTED;
              state      <= (op == OP_MEM_WRITE) ? S_DISCARD : S_MEM_DONE;
            end else if (dma_cmd_ready) begin
              state <= (op == OP_MEM_WRITE) ? S_WRITE_DATA : S_READ_HEADER;
            end
          end

          // the sdram crossing closed, so the rest of the payload is taken from the chip and dropped
          S_WRITE_DATA: begin
            if (!dma_open) begin
              status       <= STATUS_SDRAM_ERROR;
              mem_result   <= RESULT_ERROR;
              write_failed <= 1'b1;
              state        <= S_DISCARD;
            end else if (rx_valid && dma_wdata_ready) begin
              remaining <= remaining - 1'b1;
              if (remaining == 17'd1) state <= S_DMA_DONE;
            end
          end

          S_READ_HEADER: begin
            if (tx_ready) begin
              mem_result <= RESULT_OK;
              state      <= S_READ_DATA;
            end
          end

          // a failed completion gives the good count. a closed crossing has lost every word not yet
          // taken, so the count is then the words taken so far, also after an ok completion
          S_READ_DATA: begin
            if (dma_done_valid && !done_seen) begin
              done_seen <= 1'b1;
              if (dma_done_status != 2'd0) begin
                read_failed <= 1'b1;
                good_count  <= dma_done_count;
                mem_result  <= RESULT_ERROR;
              end
            end
            if (!dma_open && (!read_failed || moved < good_count)) begin
              done_seen   <= 1'b1;
              read_failed <= 1'b1;
              good_count  <= moved;
              mem_result  <= RESULT_ERROR;
            end
            if (tx_valid && tx_ready) begin
              moved     <= moved + 1'b1;
              remaining <= remaining - 1'b1;
              if (remaining == 17'd1) state <= (done_seen || dma_done_valid || !dma_open) ? S_MEM_DONE : S_DMA_DONE;
            end
          end

          // a write completion, or a read whose words have all gone out before its completion
          S_DMA_DONE: begin
            if (op == OP_MEM_READ) begin
              if (!dma_open || (dma_done_valid && dma_done_status != 2'd0)) begin
                read_failed <= 1'b1;
                good_count  <= moved;
                mem_result  <= RESULT_ERROR;
                state       <= S_MEM_DONE;
              end else if (dma_done_valid) begin
                state <= S_MEM_DONE;
              end
            end else if (!dma_open) begin
              status       <= STATUS_SDRAM_ERROR;
              mem_result   <= cut ? RESULT_DROPPED : RESULT_ERROR;
              write_failed <= !cut;
              state        <= S_MEM_DONE;
            end else if (dma_done_valid) begin
              if (cut) begin
                mem_result <= RESULT_DROPPED;
              end else if (dma_done_status == 2'd0) begin
                mem_result <= RESULT_OK;
              end else begin
                mem_result   <= RESULT_ERROR;
                status       <= STATUS_SDRAM_ERROR;
                write_failed <= 1'b1;
              end
              state <= S_MEM_DONE;
            end
          end

          S_MEM_DONE: begin
            if (!req_open)      state <= cut ? S_REPORT : (op == OP_MEM_READ && status == STATUS_OK ? S_TRAILER : S_RESPOND);
            else if (req_ready) state <= S_MEM_DONE_WAIT;
          end

          // the trailer follows the completion, so that its status covers every word of the read
          S_MEM_DONE_WAIT: begin
            if (rsp_valid || !req_open) begin
              if (cut)                                           state <= S_REPORT;
              else if (op == OP_MEM_READ && status == STATUS_OK) state <= S_TRAILER;
              else                                               state <= S_RESPOND;
            end
          end

          S_TRAILER: begin
            if (tx_ready) state <= S_TX_WAIT;
          end

          S_RESPOND: begin
            if (tx_ready) begin
              state <= (op == OP_REG_READ && status == STATUS_OK) ? S_RESPOND_DATA : S_TX_WAIT;
            end
          end

          S_RESPOND_DATA: begin
            if (tx_ready) state <= S_TX_WAIT;
          end

          // a transfer is complete when the chip has taken the last word of its response
          S_TX_WAIT: begin
            if (tx_empty) begin
              if (lost) begin
                response_lost <= tx_dropped;
                state         <= S_REPORT;
              end else if (hunt_after) begin
                // a bad frame is followed by a fresh sync frame of the card's own, then the hunt
                sequence_number <= sequence_number + 1'b1;
                sync0           <= {SYNC0_HIGH, sequence_number + 1'b1};
                send_event      <= 1'b0;
                script_index    <= '0;
                state           <= S_SYNC_TX;
              end else begin
                state <= S_IDLE;
              end
              in_progress <= 1'b0;
            end
          end

          // a drain started by the reset pin reports once the pin is released
          S_REPORT: begin
            if (!req_open)                       state <= S_DEAD;
            else if (req_ready && !report_hold)  state <= S_REPORT_WAIT;
          end

          S_REPORT_WAIT: begin
            if (rsp_valid || !req_open) state <= S_DEAD;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
