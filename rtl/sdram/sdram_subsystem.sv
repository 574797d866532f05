module sdram_subsystem #(
  parameter int CLOCK_PERIOD_PS = 8000,
  parameter int INIT_WAIT_PS = 100_000_000,
  parameter int INIT_REFRESHES = 16,
  parameter int REFRESH_INTERVAL_PS = 7_812_500,
  parameter int CAPTURE_DELAY = 5,
  parameter int FREE_LAG = 2,
  parameter int DMA_READ_DEPTH_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  // the power-up part of rst_n, released on clk; tied low, every reset is taken as a power-up
  input  logic        power_rst_n = 1'b0,

  output logic [12:0] sd_addr,
  output logic [1:0]  sd_ba,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_o,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_i,

  input  logic        wreq_valid,
  output logic        wreq_ready,
  input  logic [24:0] wreq_addr,
  input  logic [15:0] wreq_tag,
  output logic        wrsp_valid,
  output logic [31:0] wrsp_data,
  output logic [15:0] wrsp_tag,
  output logic        wrsp_err,
  input  logic [8:0]  wrsp_free,

  input  logic        wb_open,
  input  logic        run_start = 1'b0,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [32:0] wb_word,
  output logic        wb_ack_valid,
  output logic        wb_ack_err,

  input  logic        dma_cmd_valid,
  output logic        dma_cmd_ready,
  input  logic        dma_cmd_write,
  input  logic [24:0] dma_cmd_addr,
  input  logic [16:0] dma_cmd_len,
  input  logic [3:0]  dma_cmd_number = 4'd0,
  input  logic        dma_abort = 1'b0,
  input  logic        dma_wdata_valid,
  output logic        dma_wdata_ready,
  input  logic [31:0] dma_wdata,
  output logic        dma_rdata_valid,
  input  logic        dma_rdata_ready_space,
  output logic [31:0] dma_rdata,
  output logic        dma_done_valid,
  output logic [1:0]  dma_done_status,
  output logic [16:0] dma_done_count,
  output logic [3:0]  dma_done_number,
  input  logic        link_lost,

  input  logic        memtest_start = 1'b0,
  input  logic        memtest_lines = 1'b0,
  input  logic [24:0] memtest_base = '0,
  input  logic [25:0] memtest_words = '0,
  input  logic [31:0] memtest_seed = '0,
  output logic        memtest_busy,
  output logic        memtest_done,
  output logic [2:0]  memtest_result,
  output logic [31:0] memtest_errors,
  output logic [24:0] memtest_fail_address,
  output logic [31:0] memtest_fail_data,
  output logic [31:0] memtest_fail_lines,

  output logic        init_done,
  output logic        error_sticky,
  output logic [31:0] cnt_busy_cycles,
  output logic [31:0] cnt_total_cycles
);

  localparam logic [2:0] PORT_WINDOW = 3'd0;
  localparam logic [2:0] PORT_WRITEBACK = 3'd1;
  localparam logic [2:0] PORT_DMA_WRITE = 3'd2;
  localparam logic [2:0] PORT_DMA_READ = 3'd3;
  localparam logic [2:0] PORT_MEMTEST = 3'd4;

  logic        req_valid, req_ready, req_write;
  logic [2:0]  req_port;
  logic [21:0] req_burst;
  logic [7:0]  req_mask;
  logic        wd_done;
  logic [2:0]  wd_port;
  logic [2:0]  wd_index;
  logic [31:0] wd_data;
  logic        rd_window, rd_dma_read, rd_memtest, rd_last;
  logic [2:0]  rd_index;
  logic [31:0] rd_data;
  logic        busy_cycle, refresh_late;
  logic        read_valid, read_last;
  logic [2:0]  read_port;
  logic [2:0]  read_index;
  logic [31:0] read_data;

  // the part has completed an init since power-up. only power_rst_n clears the flag, so a reset
  // of this domain alone finds it set. init_done is registered first because rst_n may clear it
  // asynchronously in any cycle, and either value that a late clear leaves is safe
  logic init_seen, warm_start;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      init_seen <= 1'b0;
      warm_start <= 1'b0;
    end else begin
      init_seen <= init_done;
      if (init_seen) warm_start <= 1'b1;
    end
  end

  sdram_ctrl #(
    .CLOCK_PERIOD_PS(CLOCK_PERIOD_PS),
    .INIT_WAIT_PS(INIT_WAIT_PS),
    .INIT_REFRESHES(INIT_REFRESHES),
    .REFRESH_INTERVAL_PS(REFRESH_INTERVAL_PS),
    .CAPTURE_DELAY(CAPTURE_DELAY)
  ) ctrl (
    .clk, .rst_n, .warm_start,
    .sd_addr, .sd_ba, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n,
    .sd_dqm, .sd_dq_o, .sd_dq_oe, .sd_dq_i,
    .init_done,
    .req_valid, .req_ready, .req_write, .req_port, .req_burst, .req_mask,
    .wd_port, .wd_index, .wd_data, .wd_done,
    .rd_valid(read_valid), .rd_port(read_port), .rd_index(read_index), .rd_data(read_data),
    .rd_last(read_last),
    .busy_cycle, .refresh_late
  );

  // read words pass one register before they reach the ports, with the port decoded ahead of it

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_window <= 1'b0;
      rd_dma_read <= 1'b0;
      rd_memtest <= 1'b0;
      rd_last <= 1'b0;
      rd_index <= '0;
    end else begin
      rd_window <= read_valid && read_port == PORT_WINDOW;
      rd_dma_read <= read_valid && read_port == PORT_DMA_READ;
      rd_memtest <= read_valid && read_port == PORT_MEMTEST;
      rd_last <= read_last;
      rd_index <= read_index;
    end
  end

  always_ff @(posedge clk) rd_data <= read_data;

  // port 1, window read
  logic        window_req, window_grant, window_misaligned;
  logic [21:0] window_burst;

  sdram_window_port #(.FREE_LAG(FREE_LAG)) window_port (
    .clk, .rst_n, .init_done,
    .wreq_valid, .wreq_ready, .wreq_addr, .wreq_tag,
    .wrsp_valid, .wrsp_data, .wrsp_tag, .wrsp_err, .wrsp_free,
    .req_valid(window_req), .req_grant(window_grant), .req_burst(window_burst),
    .rd_valid(rd_window), .rd_data, .rd_last(rd_last && rd_window),
    .misaligned(window_misaligned)
  );

  // port 2, write-back
  logic        writeback_req, writeback_grant, writeback_error;
  logic [21:0] writeback_burst;
  logic [31:0] writeback_data;

  sdram_writeback_port writeback_port (
    .clk, .rst_n, .init_done,
    .wb_open, .run_start, .wb_valid, .wb_ready, .wb_word, .wb_ack_valid, .wb_ack_err,
    .req_valid(writeback_req), .req_grant(writeback_grant), .req_burst(writeback_burst),
    .wd_index, .wd_data(writeback_data), .wd_done(wd_done && wd_port == PORT_WRITEBACK),
    .format_error(writeback_error)
  );

  // dma command, one transfer at a time
  logic dma_notice_pending;
  logic dma_write_busy, dma_read_busy;
  logic dma_start;
  logic dma_init_done;

  // a local copy of init_done, because the controller's flop is a long route from the dma
  // channels. the notice keeps the port closed in the cycle that the copy lags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dma_init_done <= 1'b0;
    else        dma_init_done <= init_done;
  end

  assign dma_cmd_ready = dma_init_done && !dma_notice_pending && !dma_write_busy && !dma_read_busy;
  assign dma_start = dma_cmd_valid && dma_cmd_ready;

  // port 3, dma write
  logic        dma_write_req, dma_write_grant;
  logic [21:0] dma_write_burst;
  logic [7:0]  dma_write_mask;
  logic [31:0] dma_write_data;
  logic        dma_write_done;
  logic [1:0]  dma_write_status;
  logic [16:0] dma_write_count;
  logic [3:0]  dma_write_number;

  // an SDRAM error ends the DMA transfer in progress with status 2
  logic error_event;
  assign error_event = refresh_late || writeback_error || window_misaligned;

  sdram_dma_write dma_write (
    .clk, .rst_n,
    .start(dma_start && dma_cmd_write), .start_addr(dma_cmd_addr), .start_len(dma_cmd_len),
    .start_number(dma_cmd_number), .busy(dma_write_busy),
    .dma_wdata_valid, .dma_wdata_ready, .dma_wdata, .link_lost, .abort_request(dma_abort),
    .fault(error_event),
    .done_valid(dma_write_done), .done_status(dma_write_status), .done_count(dma_write_count),
    .done_number(dma_write_number),
    .req_valid(dma_write_req), .req_grant(dma_write_grant), .req_burst(dma_write_burst),
    .req_mask(dma_write_mask),
    .wd_index, .wd_data(dma_write_data), .wd_done(wd_done && wd_port == PORT_DMA_WRITE)
  );

  // port 4, dma read
  logic        dma_read_req, dma_read_grant;
  logic [21:0] dma_read_burst;
  logic        dma_read_done;
  logic [1:0]  dma_read_status;
  logic [16:0] dma_read_count;
  logic [3:0]  dma_read_number;

  sdram_dma_read #(.DEPTH_LOG2(DMA_READ_DEPTH_LOG2)) dma_read (
    .clk, .rst_n,
    .start(dma_start && !dma_cmd_write), .start_addr(dma_cmd_addr), .start_len(dma_cmd_len),
    .start_number(dma_cmd_number), .busy(dma_read_busy), .fault(error_event),
    .abort_request(dma_abort),
    .dma_rdata_valid, .dma_rdata_ready(dma_rdata_ready_space), .dma_rdata,
    .done_valid(dma_read_done), .done_status(dma_read_status), .done_count(dma_read_count),
    .done_number(dma_read_number),
    .req_valid(dma_read_req), .req_grant(dma_read_grant), .req_burst(dma_read_burst),
    .rd_valid(rd_dma_read), .rd_index, .rd_data,
    .rd_last(rd_last && rd_dma_read)
  );

  // port 5, memory test
  logic        memtest_req, memtest_grant, memtest_write;
  logic [21:0] memtest_burst;
  logic [31:0] memtest_data;

  sdram_memtest memtest (
    .clk, .rst_n,
    .start(memtest_start), .lines(memtest_lines), .base(memtest_base), .words(memtest_words),
    .seed(memtest_seed), .fault(error_event),
    .busy(memtest_busy), .done(memtest_done), .result(memtest_result), .errors(memtest_errors),
    .fail_address(memtest_fail_address), .fail_data(memtest_fail_data), .fail_lines(memtest_fail_lines),
    .req_valid(memtest_req), .req_grant(memtest_grant), .req_write(memtest_write),
    .req_burst(memtest_burst),
    .wd_index, .wd_data(memtest_data), .wd_done(wd_done && wd_port == PORT_MEMTEST),
    .rd_valid(rd_memtest), .rd_index, .rd_data,
    .rd_last(rd_last && rd_memtest)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_notice_pending <= 1'b1;
      dma_done_valid <= 1'b0;
      dma_done_status <= '0;
      dma_done_count <= '0;
      dma_done_number <= '0;
    end else begin
      dma_done_valid <= dma_write_done || dma_read_done;
      dma_done_status <= dma_write_done ? dma_write_status : dma_read_status;
      dma_done_count <= dma_write_done ? dma_write_count : dma_read_count;
      dma_done_number <= dma_write_done ? dma_write_number : dma_read_number;
      if (init_done && dma_notice_pending) begin
        dma_notice_pending <= 1'b0;
        dma_done_valid <= 1'b1;
        dma_done_status <= 2'd2;
        dma_done_count <= '0;
        dma_done_number <= '0;
      end
    end
  end

  // fixed priority
  always_comb begin
    window_grant = 1'b0;
    writeback_grant = 1'b0;
    dma_write_grant = 1'b0;
    dma_read_grant = 1'b0;
    memtest_grant = 1'b0;
    req_valid = 1'b1;
    req_write = 1'b0;
    req_port = PORT_WINDOW;
    req_burst = window_burst;
    req_mask = '0;
    if (window_req) begin
      window_grant = req_ready;
    end else if (writeback_req) begin
      writeback_grant = req_ready;
      req_write = 1'b1;
      req_port = PORT_WRITEBACK;
      req_burst = writeback_burst;
    end else if (dma_write_req) begin
      dma_write_grant = req_ready;
      req_write = 1'b1;
      req_port = PORT_DMA_WRITE;
      req_burst = dma_write_burst;
      req_mask = dma_write_mask;
    end else if (dma_read_req) begin
      dma_read_grant = req_ready;
      req_port = PORT_DMA_READ;
      req_burst = dma_read_burst;
    end else if (memtest_req) begin
      memtest_grant = req_ready;
      req_write = memtest_write;
      req_port = PORT_MEMTEST;
      req_burst = memtest_burst;
    end else begin
      req_valid = 1'b0;
    end
  end

  // the memory test is the only port with wd_port[2] set
  always_comb begin
    if (wd_port[2]) wd_data = memtest_data;
    else if (wd_port == PORT_DMA_WRITE) wd_data = dma_write_data;
    else wd_data = writeback_data;
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
      cnt_busy_cycles <= '0;
      cnt_total_cycles <= '0;
    end else begin
      if (error_event) error_sticky <= 1'b1;
      cnt_total_cycles <= cnt_total_cycles + 1'b1;
      if (busy_cycle) cnt_busy_cycles <= cnt_busy_cycles + 1'b1;
    end
  end

endmodule
