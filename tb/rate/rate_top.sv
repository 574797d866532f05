`timescale 1ns / 1ps

module rate_top;
  import tb_pkg::*;

  // clocks and resets
  logic clk_core = 0;
  logic clk_sdram = 0;
  logic clk_sdram_shift;
  logic clk_ctrl = 0;
  logic clk_bridge = 0;
  logic board_rst_n = 0;
  logic rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n;

  always #5 clk_core = ~clk_core;
  always #4 clk_sdram = ~clk_sdram;
  always #10 clk_ctrl = ~clk_ctrl;

  // the shifted clock runs 4.0 ns after clk_sdram, which at 8 ns is the inverse
  assign clk_sdram_shift = ~clk_sdram;

  // The bridge clock runs 200 ppm fast (9.998 ns) from its own phase, so its edges walk through
  // every position against clk_core and clk_sdram once every 50 us. It is stopped low while the
  // bridge side has nothing to do, because its edges cost about a fifth of the simulation time,
  // and restarts on its own grid of edges.
  bit bridge_clock_on = 1;
  bit bridge_clock_always = 0;
  localparam real BRIDGE_PHASE = 2.345;
  localparam real BRIDGE_HALF = 4.999;

  initial begin
    longint edges = 0;
    #(BRIDGE_PHASE);
    forever begin
      if (!bridge_clock_on && !bridge_clock_always && !clk_bridge) begin
        while (!bridge_clock_on) @(posedge clk_core);
        edges = longint'(($realtime - BRIDGE_PHASE) / BRIDGE_HALF - 0.5);
      end
      #(BRIDGE_PHASE + (edges + 1) * BRIDGE_HALF - $realtime);
      clk_bridge = ~clk_bridge;
      edges++;
    end
  end

  // engine, core domain
  logic        core_start = 0;
  logic        core_busy, core_done;
  logic [1:0]  core_done_error;
  logic [31:0] core_window_miss, core_steps, core_run_cycles, core_stall_cycles;

  logic        core_wreq_valid, core_wreq_ready;
  logic [24:0] core_wreq_addr;
  logic [15:0] core_wreq_tag;
  logic        core_wrsp_valid;
  logic [31:0] core_wrsp_data;
  logic [15:0] core_wrsp_tag;
  logic        core_wrsp_err;
  logic        core_wb_valid, core_wb_ready;
  logic [32:0] core_wb_word;
  logic        core_wb_ack_valid, core_wb_ack_err;
  logic [31:0] core_volume_crc, core_volume_words;
  logic        core_run_start;

  engine_core engine (
    .clk(clk_core), .rst_n(rst_core_n),
    .cmd_start(core_start), .cmd_base(SCAN_BUFFER_0), .cmd_run(2'd1),
    .busy(core_busy), .done_pulse(core_done), .done_error(core_done_error),
    .cnt_window_miss(core_window_miss), .cnt_steps(core_steps),
    .cnt_run_cycles(core_run_cycles), .cnt_stall_cycles(core_stall_cycles),
    .volume_crc(core_volume_crc), .volume_words(core_volume_words),
    .wreq_valid(core_wreq_valid), .wreq_ready(core_wreq_ready),
    .wreq_addr(core_wreq_addr), .wreq_tag(core_wreq_tag),
    .wrsp_valid(core_wrsp_valid), .wrsp_data(core_wrsp_data),
    .wrsp_tag(core_wrsp_tag), .wrsp_err(core_wrsp_err),
    .wb_valid(core_wb_valid), .wb_ready(core_wb_ready), .wb_word(core_wb_word),
    .wb_ack_valid(core_wb_ack_valid), .wb_ack_err(core_wb_ack_err));

  // an idle engine takes every start, a busy one none, as in the card
  assign core_run_start = core_start && !core_busy;

  // upload source, bridge domain
  logic        link_cmd_valid = 0;
  logic        link_cmd_ready;
  logic [24:0] link_cmd_addr = '0;
  logic [16:0] link_cmd_len = '0;
  logic [3:0]  link_cmd_number = '0;
  logic        link_wdata_valid = 0;
  logic        link_wdata_ready;
  logic [31:0] link_wdata = '0;
  logic        link_rdata_valid;
  logic [31:0] link_rdata;
  logic        link_done_valid;
  logic [1:0]  link_done_status;
  logic [16:0] link_done_count;
  logic [3:0]  link_done_number;
  logic        link_dma_open;

  // memory, sdram domain
  logic [12:0] sd_addr_o;
  logic [1:0]  sd_ba_o;
  logic        sd_cke_o, sd_cs_n_o, sd_ras_n_o, sd_cas_n_o, sd_we_n_o;
  logic [3:0]  sd_dqm_o;
  logic [31:0] sd_dq_o, sd_dq_i;
  logic        sd_dq_oe;

  logic        mem_wreq_valid, mem_wreq_ready;
  logic [24:0] mem_wreq_addr;
  logic [15:0] mem_wreq_tag;
  logic        mem_wrsp_valid;
  logic [31:0] mem_wrsp_data;
  logic [15:0] mem_wrsp_tag;
  logic        mem_wrsp_err;
  logic [8:0]  mem_wrsp_free;
  logic        mem_wb_open, mem_wb_valid, mem_wb_ready;
  logic [32:0] mem_wb_word;
  logic        mem_wb_ack_valid, mem_wb_ack_err;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [16:0] mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid, mem_rdata_space;
  logic [31:0] mem_rdata;
  logic        mem_done_valid;
  logic [1:0]  mem_done_status;
  logic [16:0] mem_done_count;
  logic [3:0]  mem_cmd_number, mem_done_number;
  logic        mem_abort, mem_run_start, mem_power_rst_n, mem_window_idle;
  logic        mem_link_lost, mem_init_done, mem_error;
  logic [31:0] mem_busy_cycles, mem_total_cycles;

  sdram_subsystem memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .power_rst_n(mem_power_rst_n),
    .sd_addr(sd_addr_o), .sd_ba(sd_ba_o), .sd_cke(sd_cke_o), .sd_cs_n(sd_cs_n_o),
    .sd_ras_n(sd_ras_n_o), .sd_cas_n(sd_cas_n_o), .sd_we_n(sd_we_n_o), .sd_dqm(sd_dqm_o),
    .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready),
    .wreq_addr(mem_wreq_addr), .wreq_tag(mem_wreq_tag),
    .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data),
    .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err), .wrsp_free(mem_wrsp_free),
    .wb_open(mem_wb_open), .run_start(mem_run_start),
    .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(mem_cmd_valid), .dma_cmd_ready(mem_cmd_ready),
    .dma_cmd_write(mem_cmd_write), .dma_cmd_addr(mem_cmd_addr), .dma_cmd_len(mem_cmd_len),
    .dma_cmd_number(mem_cmd_number), .dma_abort(mem_abort),
    .dma_wdata_valid(mem_wdata_valid), .dma_wdata_ready(mem_wdata_ready),
    .dma_wdata(mem_wdata),
    .dma_rdata_valid(mem_rdata_valid), .dma_rdata_ready_space(mem_rdata_space),
    .dma_rdata(mem_rdata),
    .dma_done_valid(mem_done_valid), .dma_done_status(mem_done_status),
    .dma_done_count(mem_done_count), .dma_done_number(mem_done_number),
    .link_lost(mem_link_lost),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles));

  // crossings of the card
  memory_crossings crossings (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_ctrl(clk_ctrl), .clk_bridge(clk_bridge),
    .rst_core_n(rst_core_n), .rst_sdram_n(rst_sdram_n), .rst_ctrl_n(rst_ctrl_n),
    .rst_bridge_n(rst_bridge_n),
    .core_wreq_valid(core_wreq_valid), .core_wreq_ready(core_wreq_ready),
    .core_wreq_addr(core_wreq_addr), .core_wreq_tag(core_wreq_tag),
    .core_wrsp_valid(core_wrsp_valid), .core_wrsp_data(core_wrsp_data),
    .core_wrsp_tag(core_wrsp_tag), .core_wrsp_err(core_wrsp_err),
    .core_wb_valid(core_wb_valid), .core_wb_ready(core_wb_ready), .core_wb_word(core_wb_word),
    .core_wb_ack_valid(core_wb_ack_valid), .core_wb_ack_err(core_wb_ack_err),
    .core_run_start(core_run_start),
    .link_cmd_valid(link_cmd_valid), .link_cmd_ready(link_cmd_ready),
    .link_cmd_write(1'b1), .link_cmd_addr(link_cmd_addr), .link_cmd_len(link_cmd_len),
    .link_cmd_number(link_cmd_number),
    .link_wdata_valid(link_wdata_valid), .link_wdata_ready(link_wdata_ready),
    .link_wdata(link_wdata),
    .link_rdata_valid(link_rdata_valid), .link_rdata_ready(1'b1), .link_rdata(link_rdata),
    .link_done_valid(link_done_valid), .link_done_ready(1'b1),
    .link_done_status(link_done_status), .link_done_count(link_done_count),
    .link_done_number(link_done_number),
    .link_dma_open(link_dma_open), .link_abort(1'b0), .link_flush(1'b0), .link_lost(1'b0),
    .mem_wreq_valid(mem_wreq_valid), .mem_wreq_ready(mem_wreq_ready),
    .mem_wreq_addr(mem_wreq_addr), .mem_wreq_tag(mem_wreq_tag),
    .mem_wrsp_valid(mem_wrsp_valid), .mem_wrsp_data(mem_wrsp_data),
    .mem_wrsp_tag(mem_wrsp_tag), .mem_wrsp_err(mem_wrsp_err), .mem_wrsp_free(mem_wrsp_free),
    .mem_wb_open(mem_wb_open), .mem_wb_valid(mem_wb_valid), .mem_wb_ready(mem_wb_ready), .mem_wb_word(mem_wb_word),
    .mem_wb_ack_valid(mem_wb_ack_valid), .mem_wb_ack_err(mem_wb_ack_err),
    .mem_run_start(mem_run_start),
    .mem_cmd_valid(mem_cmd_valid), .mem_cmd_ready(mem_cmd_ready),
    .mem_cmd_write(mem_cmd_write), .mem_cmd_addr(mem_cmd_addr), .mem_cmd_len(mem_cmd_len),
    .mem_cmd_number(mem_cmd_number), .mem_abort(mem_abort),
    .mem_wdata_valid(mem_wdata_valid), .mem_wdata_ready(mem_wdata_ready),
    .mem_wdata(mem_wdata),
    .mem_rdata_valid(mem_rdata_valid), .mem_rdata_space(mem_rdata_space),
    .mem_rdata(mem_rdata),
    .mem_done_valid(mem_done_valid), .mem_done_status(mem_done_status),
    .mem_done_count(mem_done_count), .mem_done_number(mem_done_number),
    .mem_link_lost(mem_link_lost), .mem_power_rst_n(mem_power_rst_n),
    .mem_window_idle(mem_window_idle));

  // Reset controller of the card. The run end reaches it through a toggle synchronizer, a few
  // cycles before the card's done crossing would deliver it, so its wait is counted from earlier.
  // A cut run is ended by an engine reset.
  localparam int ENGINE_BOUND = 2048;

  logic engine_reset = 0;
  logic run_ended, core_ready, sdram_ready, start_allowed, engine_timeout;
  logic idle_withheld = 0;
  logic done_toggle = 0;
  logic done_toggle_ctrl, done_toggle_seen;

  always_ff @(posedge clk_core)
    if (core_done) done_toggle <= !done_toggle;

  sync_bits done_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(done_toggle), .q(done_toggle_ctrl));

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) done_toggle_seen <= 1'b0;
    else             done_toggle_seen <= done_toggle_ctrl;

  assign run_ended = done_toggle_ctrl != done_toggle_seen;

  reset_ctrl #(.ENGINE_BOUND(ENGINE_BOUND)) resets (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_ctrl(clk_ctrl), .clk_bridge(clk_bridge),
    .pll_lock(1'b1), .board_rst_n(board_rst_n),
    .engine_reset(engine_reset), .sdram_reset(1'b0), .link_sdram_reset(1'b0), .run_ended(run_ended),
    .bridge_recover(1'b0), .window_idle(mem_window_idle && !idle_withheld),
    .rst_core_n(rst_core_n), .rst_sdram_n(rst_sdram_n), .rst_ctrl_n(rst_ctrl_n), .rst_bridge_n(rst_bridge_n),
    .core_ready(core_ready), .sdram_ready(sdram_ready), .start_allowed(start_allowed),
    .engine_timeout(engine_timeout));

  // Engine wait: ctrl cycles from the run end, or from the engine reset that cuts a run, until
  // the reset controller lets the engine start again, and the highest count of its bound.
  bit withhold_idle = 0;
  bit end_seen = 0;
  bit end_released = 0;
  longint end_wait = 0;
  int engine_timeouts = 0;
  int engine_longest_count = 0;

  always @(posedge clk_ctrl) begin
    if (engine_timeout) engine_timeouts++;
    if (int'(resets.bound_count) > engine_longest_count) engine_longest_count = int'(resets.bound_count);

    if (run_ended || engine_reset) begin
      end_seen = 1;
      end_wait = 0;
      // planted fault: the window reads in flight at the end never return
      if (withhold_idle) idle_withheld <= 1'b1;
    end else if (end_seen && !end_released) begin
      end_wait++;
      if (core_ready && start_allowed) end_released = 1;
    end
  end

  // i/o cells of the card
  wire [1:0]  sd_clk;
  wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_addr;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq;

  sdram_pads pads (
    .clk_sdram(clk_sdram), .clk_sdram_shift(clk_sdram_shift),
    .sd_addr_o(sd_addr_o), .sd_ba_o(sd_ba_o), .sd_cke_o(sd_cke_o), .sd_cs_n_o(sd_cs_n_o),
    .sd_ras_n_o(sd_ras_n_o), .sd_cas_n_o(sd_cas_n_o), .sd_we_n_o(sd_we_n_o),
    .sd_dqm_o(sd_dqm_o), .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
    .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_addr(sd_addr),
    .sd_dqm(sd_dqm), .sd_dq(sd_dq));

  // two x16 parts, board delays as in the top-level testbench
  localparam real SDRAM_BOARD_IN = 3.0;
  localparam real SDRAM_BOARD_OUT = 1.0;

  sdram_model #(.NAME("sdram low"), .T_BOARD_IN(SDRAM_BOARD_IN), .T_BOARD_OUT(SDRAM_BOARD_OUT)) sdram_low (
    .clk_pin(sd_clk[0]), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
    .we_n_pin(sd_we_n), .ba_pin(sd_ba), .addr_pin(sd_addr), .dqm_pin(sd_dqm[1:0]), .dq(sd_dq[15:0]));

  sdram_model #(.NAME("sdram high"), .T_BOARD_IN(SDRAM_BOARD_IN), .T_BOARD_OUT(SDRAM_BOARD_OUT)) sdram_high (
    .clk_pin(sd_clk[1]), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
    .we_n_pin(sd_we_n), .ba_pin(sd_ba), .addr_pin(sd_addr), .dqm_pin(sd_dqm[3:2]), .dq(sd_dq[31:16]));

  // geometry of the reference case
  localparam int NX = 256;
  localparam int NY = 256;
  localparam int MOST_GROUPS = 38;
  localparam int TILES_X = NX / 32;
  localparam int TILES_Y = NY / 32;
  localparam int TILES = 1024;
  localparam int TILE_BURSTS = 32 * 32 * 16 / 2 / 8;
  localparam int MOST_STEPS = TILES * MOST_GROUPS;
  localparam longint IDEAL_STEP = 16384;

  // set from the view count of the case
  int groups = MOST_GROUPS;
  int total_steps = MOST_STEPS;
  longint peak_updates = 0;

  // scan buffer layout
  localparam int TERM_BASE = 32'h100;
  localparam int VIEW_STRIDE = 32'h8000;
  localparam int IMAGE_WORDS = VIEW_STRIDE * 301;

  // case files, read whole
  localparam int UPLOAD_WORDS = 10_240_000;
  localparam int VOLUME_WORDS = NX * NY * 256 / 2;
  logic [31:0] upload [UPLOAD_WORDS];
  logic [31:0] expected [VOLUME_WORDS];
  logic [31:0] image [IMAGE_WORDS];
  logic [31:0] model_checksum [2];
  int views = 0;

  function automatic logic [24:0] location(logic [24:0] address);
    return {address[11:10], address[24:12], address[9:0]};
  endfunction

  // upload commands, offsets from the buffer base
  int command_offset [$];
  int command_length [$];
  longint upload_total = 0;

  int upload_step = -1;
  int upload_limit = 65535;
  int upload_views = 300;
  int corrupt_upload = -1;

  task automatic preload(string case_dir, int corrupt_view);
    int index = 0;
    int transfers = 0;
    longint words = 0;
    int corrupted = 0;
    $readmemh({case_dir, "/upload.memh"}, upload);
    while (upload[index] !== 32'hFFFFFFFF) begin
      logic [24:0] offset;
      int length;
      offset = upload[index][24:0];
      length = int'(upload[index + 1]);
      if ($isunknown(upload[index]) || length <= 0 || index + 2 + length >= UPLOAD_WORDS ||
          int'(offset) + length > IMAGE_WORDS)
        tb_fatal($sformatf("upload.memh is malformed at line %0d", index + 1));
      for (int n = 0; n < length; n++) begin
        logic [24:0] address;
        logic [31:0] word;
        address = offset + 25'(n);
        word = upload[index + 2 + n];
        image[address] = word;
        // planted fault: one bit of every sample of a view is flipped
        if (corrupt_view >= 0 && address >= 25'(VIEW_STRIDE * (corrupt_view + 1)) &&
            address < 25'(VIEW_STRIDE * (corrupt_view + 2))) begin
          word ^= 32'h01000100;
          corrupted++;
        end
        sdram_low.memory[location(address)] = word[15:0];
        sdram_high.memory[location(address)] = word[31:16];
      end

      // the next scan is written in the longest commands a memory write can carry
      if (offset < 25'(VIEW_STRIDE * (upload_views + 1))) begin
        int last = command_offset.size() - 1;
        if (last >= 0 && command_offset[last] + command_length[last] == int'(offset)) begin
          int room = upload_limit - command_length[last];
          int taken = length < room ? length : room;
          command_length[last] += taken;
          if (taken < length) begin
            command_offset.push_back(int'(offset) + taken);
            command_length.push_back(length - taken);
          end
        end else begin
          command_offset.push_back(int'(offset));
          command_length.push_back(length);
        end
        upload_total += length;
      end

      words += length;
      transfers++;
      index += 2 + length;
    end
    views = int'(image[6]);
    if (views < 1 || views > 300) tb_fatal($sformatf("the case has %0d views", views));
    groups = (views + 7) / 8;
    total_steps = TILES * groups;
    peak_updates = longint'(NX) * NY * 256 * views;
    $readmemh({case_dir, "/volume.memh"}, expected);
    $readmemh({case_dir, "/checksum.memh"}, model_checksum);
    if ($isunknown(model_checksum[0]) || $isunknown(model_checksum[1]))
      tb_fatal("checksum.memh is missing or malformed");
    tb_note($sformatf("preloaded %0d words in %0d transfers, %0d of them corrupted", words, transfers, corrupted));
  endtask

  // The next scan is the current one with its views and angle terms moved by one place, so that
  // its words differ from those at the same offsets of the running scan.
  function automatic logic [31:0] next_scan_word(int offset);
    int source = offset;
    if (offset >= VIEW_STRIDE)
      source = VIEW_STRIDE * ((offset / VIEW_STRIDE) % views + 1) + offset % VIEW_STRIDE;
    else if (offset >= TERM_BASE && offset < TERM_BASE + 4 * views)
      source = TERM_BASE + 4 * (((offset - TERM_BASE) / 4 + 1) % views) + offset % 4;
    return image[source];
  endfunction

  // upload state
  typedef enum {UPLOAD_IDLE, UPLOAD_COMMAND, UPLOAD_DATA, UPLOAD_DONE, UPLOAD_FINISHED} upload_state_t;
  upload_state_t upload_state = UPLOAD_IDLE;
  bit upload_go = 0;
  int command_index = 0;
  int word_index = 0;
  longint bridge_cycle = 0;
  longint upload_words_sent = 0;
  longint upload_first_cycle = 0;
  longint upload_last_cycle = 0;
  real upload_first_time = 0.0;
  real upload_last_time = 0.0;
  longint upload_command_wait = 0;
  longint upload_backpressure = 0;
  longint upload_longest_hold = 0;
  longint upload_hold = 0;
  longint upload_done_wait = 0;
  longint upload_data_cycles = 0;
  int upload_done_errors = 0;
  int upload_start_step = -1;
  int upload_end_step = -1;
  longint upload_core_start = 0;
  longint upload_core_end = 0;

  // link wait limit, the parser's bound of 2**17 bridge cycles
  longint link_limit = 1 << 17;
  bit link_waiting;
  longint link_wait = 0;
  longint link_longest_wait = 0;
  upload_state_t link_longest_state = UPLOAD_IDLE;
  int link_longest_command = -1;

  always @(posedge clk_bridge) begin
    bridge_cycle++;
    if (link_dma_open && !upload_go) bridge_clock_on = 0;

    // Link wait, taken before this edge moves the upload on. A cycle counts as the parser's bound
    // counts it in S_DMA_CMD, S_WRITE_DATA and S_DMA_DONE, the host side always being ready here:
    // a command not taken, a payload word refused, or no completion with the command's number.
    // The completion wait starts right after the last payload word, a few cycles before the
    // parser's would (it first takes the frame check word), so the figure is an upper bound.
    case (upload_state)
      UPLOAD_COMMAND: link_waiting = link_cmd_valid && !link_cmd_ready;
      UPLOAD_DATA:    link_waiting = link_wdata_valid && !link_wdata_ready;
      UPLOAD_DONE:    link_waiting = !(link_done_valid && link_done_number == link_cmd_number);
      default:        link_waiting = 0;
    endcase
    if (link_dma_open && link_waiting) begin
      link_wait++;
      if (link_wait > link_longest_wait) begin
        link_longest_wait = link_wait;
        link_longest_state = upload_state;
        link_longest_command = command_index;
      end
    end else begin
      link_wait = 0;
    end

    // completions are drained at every edge, as the link does between transfers
    if (link_done_valid) begin
      if (upload_state != UPLOAD_DONE) begin
        tb_error($sformatf("dma completion (status %0d, count %0d) with no write waiting for it",
                           link_done_status, link_done_count));
      end else begin
        if (link_done_status != 2'd0 || int'(link_done_count) != command_length[command_index] ||
            link_done_number != link_cmd_number) begin
          tb_error($sformatf("dma write %0d at offset 0x%06x ended with status %0d, count %0d and number %0d, length %0d and number %0d",
                             command_index, command_offset[command_index], link_done_status,
                             link_done_count, link_done_number, command_length[command_index], link_cmd_number));
          upload_done_errors++;
        end
        command_index++;
        if (command_index == command_offset.size()) begin
          upload_state = UPLOAD_FINISHED;
          upload_last_cycle = bridge_cycle;
          upload_last_time = $realtime;
          bridge_clock_on = 0;
          tb_note($sformatf("upload finished: %0d words in %0d writes, %0d bridge cycles",
                            upload_words_sent, command_index, upload_last_cycle - upload_first_cycle));
        end else begin
          upload_state = UPLOAD_COMMAND;
          link_cmd_valid <= 1'b1;
          link_cmd_addr <= SCAN_BUFFER_1 + 25'(command_offset[command_index]);
          link_cmd_len <= 17'(command_length[command_index]);
          link_cmd_number <= link_cmd_number + 4'd1;
        end
      end
    end

    case (upload_state)
      UPLOAD_IDLE: begin
        if (upload_go && link_dma_open && command_offset.size() > 0) begin
          upload_state = UPLOAD_COMMAND;
          upload_first_cycle = bridge_cycle;
          upload_first_time = $realtime;
          link_cmd_valid <= 1'b1;
          link_cmd_addr <= SCAN_BUFFER_1 + 25'(command_offset[0]);
          link_cmd_len <= 17'(command_length[0]);
          link_cmd_number <= link_cmd_number + 4'd1;
          tb_note($sformatf("upload of the next scan started: %0d words in %0d writes to 0x%07x",
                            upload_total, command_offset.size(), SCAN_BUFFER_1));
        end
      end

      UPLOAD_COMMAND: begin
        if (link_cmd_valid && link_cmd_ready) begin
          upload_state = UPLOAD_DATA;
          word_index = 0;
          link_cmd_valid <= 1'b0;
          link_wdata_valid <= 1'b1;
          link_wdata <= upload_word(command_offset[command_index]);
        end else begin
          upload_command_wait++;
        end
      end

      UPLOAD_DATA: begin
        if (link_wdata_valid) upload_data_cycles++;
        if (link_wdata_valid && link_wdata_ready) begin
          word_index++;
          upload_words_sent++;
          upload_hold = 0;
          if (word_index == command_length[command_index]) begin
            upload_state = UPLOAD_DONE;
            link_wdata_valid <= 1'b0;
          end else begin
            link_wdata <= upload_word(command_offset[command_index] + word_index);
          end
        end else if (link_wdata_valid) begin
          upload_backpressure++;
          upload_hold++;
          if (upload_hold > upload_longest_hold) upload_longest_hold = upload_hold;
        end
      end

      UPLOAD_DONE: upload_done_wait++;

      default: ;
    endcase

    if (upload_state != UPLOAD_IDLE && upload_state != UPLOAD_FINISHED &&
        bridge_cycle - upload_first_cycle > 100_000_000)
      tb_fatal("upload has not finished after 100,000,000 bridge cycles");
  end

  function automatic string wait_name(upload_state_t state);
    case (state)
      UPLOAD_COMMAND: return "command not taken";
      UPLOAD_DATA:    return "payload word refused";
      UPLOAD_DONE:    return "completion owed";
      default:        return "none";
    endcase
  endfunction

  // planted fault: one uploaded word is sent with a bit flipped
  function automatic logic [31:0] upload_word(int offset);
    logic [31:0] word = next_scan_word(offset);
    if (offset == corrupt_upload) word ^= 32'h00010000;
    return word;
  endfunction

  function automatic int check_upload();
    int mismatches = 0;
    for (int c = 0; c < command_offset.size(); c++) begin
      for (int n = 0; n < command_length[c]; n++) begin
        int offset = command_offset[c] + n;
        logic [24:0] address = SCAN_BUFFER_1 + 25'(offset);
        logic [31:0] got = {sdram_high.peek(location(address)), sdram_low.peek(location(address))};
        if (got !== next_scan_word(offset)) begin
          if (mismatches < 5)
            tb_note($sformatf("next scan word 0x%07x (offset 0x%06x): 0x%08x, uploaded 0x%08x",
                              address, offset, got, next_scan_word(offset)));
          mismatches++;
        end
      end
    end
    return mismatches;
  endfunction

  // Bus attribution from the subsystem's pin outputs. A cycle is counted as the subsystem's busy
  // counter counts it, and charged to the engine when any command, data or read word in it belongs
  // to the engine. Refresh, mode and precharge-all are charged to the engine, a precharge to the
  // owner of the row it closes, and a column command and its data to the owner of the open row.
  localparam int SHADOW_PIPE = 32;
  int shadow_capture = 5;
  int bank_region [4];
  bit read_due [SHADOW_PIPE];
  bit read_dma [SHADOW_PIPE];
  int write_left = 0;
  bit write_dma = 0;
  longint sdram_cycle = 0;
  longint shadow_busy = 0;
  longint shadow_engine = 0;
  longint shadow_dma_only = 0;
  longint buffer0_writes = 0;
  longint dma_bursts = 0;
  longint dma_words = 0;

  bit engine_started = 0;
  bit run_done = 0;
  longint run_cycles_at_done = 0;

  // The engine's share is also taken over every window of one step (20,480 sdram cycles) from the
  // start to the end of the run, because a step that waits for its bank is longer than that.
  localparam int WINDOW_CYCLES = 20480;
  bit window_engine [WINDOW_CYCLES];
  int window_slot = 0;
  int window_busy = 0;
  int window_limit = 14336;
  longint window_cycles = 0;
  int busiest_window = 0;
  longint busiest_window_end = 0;
  longint windows_over = 0;

  // the same, apart for the windows that begin before the first step starts
  longint first_step_cycle = -1;
  int busiest_early = 0;
  longint early_over = 0;

  // 0 scan buffer 0, 1 scan buffer 1, 2 volume and above
  function automatic int region_of(logic [12:0] row);
    if (row < 13'h0A00) return 0;
    if (row < 13'h1400) return 1;
    return 2;
  endfunction

  always @(posedge clk_sdram) begin
    bit engine_part, dma_part;
    int slot;
    logic [2:0] command;
    sdram_cycle++;
    slot = int'(sdram_cycle % SHADOW_PIPE);
    engine_part = 0;
    dma_part = 0;
    command = {sd_ras_n_o, sd_cas_n_o, sd_we_n_o};

    if (rst_sdram_n && !sd_cs_n_o && command != 3'b111) begin
      case (command)
        // active
        3'b011: begin
          bank_region[sd_ba_o] = region_of(sd_addr_o);
          if (bank_region[sd_ba_o] == 1) dma_part = 1;
          else engine_part = 1;
        end
        // read
        3'b101: begin
          for (int beat = 0; beat < 8; beat++) begin
            read_due[int'((sdram_cycle + shadow_capture + beat) % SHADOW_PIPE)] = 1;
            read_dma[int'((sdram_cycle + shadow_capture + beat) % SHADOW_PIPE)] = bank_region[sd_ba_o] == 1;
          end
          if (bank_region[sd_ba_o] == 1) dma_part = 1;
          else engine_part = 1;
        end
        // write, whose first data word is in the same cycle
        3'b100: begin
          write_dma = bank_region[sd_ba_o] == 1;
          write_left = 8;
          if (write_dma) begin
            dma_part = 1;
            dma_bursts++;
          end else begin
            engine_part = 1;
          end
          if (bank_region[sd_ba_o] == 0) buffer0_writes++;
        end
        // precharge, one bank or all
        3'b010: begin
          if (!sd_addr_o[10] && bank_region[sd_ba_o] == 1) dma_part = 1;
          else engine_part = 1;
        end
        default: engine_part = 1;
      endcase
    end

    if (rst_sdram_n && sd_dq_oe) begin
      if (write_left == 0) tb_error("bus attribution: write data with no WRITE before it");
      if (write_dma) dma_part = 1;
      else engine_part = 1;
    end
    if (write_left > 0) write_left--;

    if (read_due[slot]) begin
      if (read_dma[slot]) dma_part = 1;
      else engine_part = 1;
      read_due[slot] = 0;
    end

    if (engine_started && !run_done) begin
      window_busy += int'(engine_part) - int'(window_engine[window_slot]);
      window_engine[window_slot] = engine_part;
      window_slot = window_slot == WINDOW_CYCLES - 1 ? 0 : window_slot + 1;
      window_cycles++;
      if (window_cycles >= WINDOW_CYCLES) begin
        if (first_step_cycle < 0 || window_cycles - WINDOW_CYCLES < first_step_cycle) begin
          if (window_busy > busiest_early) busiest_early = window_busy;
          if (window_busy > window_limit) early_over++;
        end else begin
          if (window_busy > busiest_window) begin
            busiest_window = window_busy;
            busiest_window_end = window_cycles;
          end
          if (window_busy > window_limit) windows_over++;
        end
      end
    end

    if (engine_part || dma_part) shadow_busy++;
    if (engine_part) shadow_engine++;
    else if (dma_part) shadow_dma_only++;

    if (mem_wdata_valid && mem_wdata_ready) dma_words++;
  end

  // per-step records, taken at each step start and at the end of the run
  longint step_run [MOST_STEPS + 1];
  longint step_stall [MOST_STEPS + 1];
  longint step_busy [MOST_STEPS + 1];
  longint step_total [MOST_STEPS + 1];
  longint step_engine [MOST_STEPS + 1];
  longint step_dma_only [MOST_STEPS + 1];
  longint step_dma_words [MOST_STEPS + 1];
  longint step_wb_words [MOST_STEPS + 1];
  longint step_window_bursts [MOST_STEPS + 1];
  int steps_started = 0;

  // sdram side counts
  longint wb_bursts = 0;
  longint wb_words = 0;
  longint wb_acks = 0;
  longint window_bursts = 0;
  longint wb_ack_errors = 0;

  always @(posedge clk_sdram) begin
    if (mem_wreq_valid && mem_wreq_ready) window_bursts++;
    if (mem_wb_valid && mem_wb_ready) begin
      if (mem_wb_word[32]) wb_bursts++;
      else wb_words++;
    end
  end

  function automatic void take_record(int index);
    step_run[index] = longint'(core_run_cycles);
    step_stall[index] = longint'(core_stall_cycles);
    step_busy[index] = longint'(mem_busy_cycles);
    step_total[index] = longint'(mem_total_cycles);
    step_engine[index] = shadow_engine;
    step_dma_only[index] = shadow_dma_only;
    step_dma_words[index] = dma_words;
    step_wb_words[index] = wb_words;
    step_window_bursts[index] = window_bursts;
  endfunction

  always @(posedge clk_core) begin
    if (engine.step_start && steps_started < total_steps) begin
      if (steps_started == 0) first_step_cycle = window_cycles;
      take_record(steps_started);
      if (steps_started == upload_step) begin
        upload_go = 1;
        bridge_clock_on = 1;
        upload_start_step = steps_started;
        upload_core_start = longint'(core_run_cycles);
      end
      if (upload_state == UPLOAD_FINISHED && upload_end_step < 0) begin
        upload_end_step = steps_started;
        upload_core_end = longint'(core_run_cycles);
      end
      steps_started++;
    end
    // the end of the run closes the last step's interval
    if (core_done && !run_done) begin
      run_done = 1;
      done_crc = core_volume_crc;
      done_words = core_volume_words;
      run_cycles_at_done = longint'(core_run_cycles);
      if (steps_started == total_steps) take_record(total_steps);
    end
  end

  // tile completion in core cycles of the run
  longint tile_last_step_done [TILES];
  longint tile_last_ack [TILES];
  int tiles_done = 0;

  always @(posedge clk_core) begin
    if (engine.step_done && (core_steps + 1) % groups == 0 && (core_steps + 1) / groups <= TILES)
      tile_last_step_done[(core_steps + 1) / groups - 1] = longint'(core_run_cycles);
    // the notice that follows the sdram init arrives before the start and is not counted
    if (core_wb_ack_valid && engine_started) begin
      wb_acks++;
      if (core_wb_ack_err) wb_ack_errors++;
      if (wb_acks % TILE_BURSTS == 0 && wb_acks / TILE_BURSTS <= TILES) begin
        tile_last_ack[wb_acks / TILE_BURSTS - 1] = longint'(core_run_cycles);
        tiles_done = int'(wb_acks / TILE_BURSTS);
      end
    end
  end

  // the volume checksum at run end, and the one of the words read back in write-back order
  logic [31:0] done_crc = '0, done_words = '0;
  logic [31:0] readback_state = '1;
  int readback_words = 0;

  function automatic int compare_tiles(int tiles);
    int mismatches = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      int x0 = 32 * (tile % TILES_X);
      int y0 = 32 * ((tile / TILES_X) % TILES_Y);
      int z0 = 16 * (tile / (TILES_X * TILES_Y));
      for (int k = z0; k < z0 + 16; k++) begin
        for (int j = y0; j < y0 + 32; j++) begin
          for (int i = x0; i < x0 + 32; i += 2) begin
            int offset;
            logic [24:0] address;
            logic [31:0] got;
            offset = ((k * NY + j) * NX + i) / 2;
            address = 25'(VOLUME_BASE + offset);
            got = {sdram_high.peek(location(address)), sdram_low.peek(location(address))};
            readback_state = crc32_update(readback_state, got);
            readback_words++;
            if (got !== expected[offset]) begin
              if (mismatches < 5)
                tb_note($sformatf("volume word 0x%07x (voxel %0d, %0d, %0d): 0x%08x, model 0x%08x",
                                  address, i, j, k, got, expected[offset]));
              mismatches++;
            end
          end
        end
      end
    end
    return mismatches;
  endfunction

  int run_steps = 304;
  string case_dir = "build/rate/case";
  string report_path = "";
  int corrupt_view = -1;
  longint cycle_limit = 699_050_667;
  real busy_limit = 70.0;
  longint period_slack = 0;

  task automatic summarize();
    int tiles = run_steps / groups;
    int steps = run_steps;
    bit full = run_steps == total_steps;
    longint period, stall, worst_period = 0, worst_stall = 0, bursts, most_bursts = 0;
    int worst_step = 0;
    longint start_cycles, measured_cycles, busy, total, engine_busy, drain = 0, total_cycles;
    real mean_period, mean_stall, mean_counted_stall, busy_share, engine_share;
    real worst_busy_share = 0.0, worst_engine_share = 0.0, share, projection;
    int worst_busy_step = 0, worst_engine_step = 0, engine_over = 0;
    int upload_steps_over = 0;
    longint upload_period_min = 0, upload_period_max = 0, other_period_min = 0, other_period_max = 0;
    longint upload_step_count = 0, upload_bursts = 0, upload_most_bursts = 0;
    int mismatches, upload_mismatches = 0;
    int rule_errors;
    int report = 0;
    bit rate_met, busy_met, upload_met = 1, period_met = 1, attribution_met, link_met = 1, engine_met;
    real upload_ns, upload_rate;
    string release_state, end_event;

    // errors raised by the part models and the monitors during the run
    rule_errors = error_count;

    if (report_path != "") report = $fopen(report_path, "w");
    if (report != 0)
      $fdisplay(report, "step tile group cycles over_ideal stall_counted sdram_busy sdram_total busy_percent engine_percent window_bursts writeback_words dma_words");
    for (int s = 0; s < steps; s++) begin
      bit in_upload;
      period = step_run[s + 1] - step_run[s];
      stall = step_stall[s + 1] - step_stall[s];
      busy = step_busy[s + 1] - step_busy[s];
      total = step_total[s + 1] - step_total[s];
      engine_busy = step_engine[s + 1] - step_engine[s];
      if (period > worst_period) begin
        worst_period = period;
        worst_step = s;
      end
      if (stall > worst_stall) worst_stall = stall;
      share = 100.0 * busy / total;
      if (share > worst_busy_share) begin
        worst_busy_share = share;
        worst_busy_step = s;
      end
      share = 100.0 * engine_busy / total;
      if (share > worst_engine_share) begin
        worst_engine_share = share;
        worst_engine_step = s;
      end
      if (share > busy_limit) engine_over++;

      bursts = step_window_bursts[s + 1] - step_window_bursts[s];
      if (bursts > most_bursts) most_bursts = bursts;

      // the last interval of a whole run ends at done and holds the last drain, so it is not a step
      if (!(full && s == steps - 1)) begin
        in_upload = step_dma_words[s + 1] != step_dma_words[s];
        if (in_upload) begin
          if (upload_period_min == 0 || period < upload_period_min) upload_period_min = period;
          if (period > upload_period_max) upload_period_max = period;
          upload_step_count++;
          upload_bursts += bursts;
          if (bursts > upload_most_bursts) upload_most_bursts = bursts;
        end else begin
          if (other_period_min == 0 || period < other_period_min) other_period_min = period;
          if (period > other_period_max) other_period_max = period;
        end
      end
      if (report != 0)
        $fdisplay(report, "%0d %0d %0d %0d %0d %0d %0d %0d %.2f %.2f %0d %0d %0d", s, s / groups, s % groups,
                  period, period - IDEAL_STEP, stall, busy, total, 100.0 * busy / total,
                  100.0 * engine_busy / total, bursts, step_wb_words[s + 1] - step_wb_words[s],
                  step_dma_words[s + 1] - step_dma_words[s]);
    end
    if (report != 0) $fclose(report);

    start_cycles = step_run[0];
    measured_cycles = step_run[steps] - step_run[0];
    busy = step_busy[steps] - step_busy[0];
    total = step_total[steps] - step_total[0];
    engine_busy = step_engine[steps] - step_engine[0];
    busy_share = 100.0 * busy / total;
    engine_share = 100.0 * engine_busy / total;
    for (int t = 0; t < tiles; t++)
      if (tile_last_ack[t] - tile_last_step_done[t] > drain) drain = tile_last_ack[t] - tile_last_step_done[t];

    if (full) begin
      // period and stall over the steps whose interval ends at the next start
      mean_period = real'(step_run[steps - 1] - step_run[0]) / (steps - 1);
      mean_stall = mean_period - IDEAL_STEP;
      mean_counted_stall = real'(step_stall[steps] - step_stall[0]) / steps;
      total_cycles = run_cycles_at_done;
      projection = real'(total_cycles);
      $display("whole run: %0d steps, %0d tiles, core cycles from start to done %0d, %.4f s at 100 MHz, limit %0d",
               steps, tiles, total_cycles, total_cycles / 1.0e8, cycle_limit);
      $display("updates per cycle %.4f (%.2f %% of the peak of 8), %.1f M updates per second at 100 MHz",
               real'(peak_updates) / total_cycles, 100.0 * peak_updates / total_cycles / 8.0,
               real'(peak_updates) / total_cycles * 100.0);
      $display("core cycles from start to the first step %0d; last step start to done %0d",
               start_cycles, step_run[steps] - step_run[steps - 1]);
    end else begin
      mean_period = real'(measured_cycles) / steps;
      mean_stall = mean_period - IDEAL_STEP;
      mean_counted_stall = real'(step_stall[steps] - step_stall[0]) / steps;
      projection = start_cycles + total_steps * mean_period + drain;
      $display("steps measured %0d (whole tiles 0 to %0d, tz outer, ty, tx inner), core cycles from start to first step %0d",
               steps, tiles - 1, start_cycles);
    end
    $display("mean step period %.1f cycles, %.1f over the ideal %0d", mean_period, mean_stall, IDEAL_STEP);
    $display("step period: %0d to %0d cycles in steps with upload traffic, %0d to %0d in the others",
             upload_period_min, upload_period_max, other_period_min, other_period_max);
    $display("stall counted by cnt_stall_cycles: mean %.1f, largest %0d per step, %0d in all", mean_counted_stall,
             worst_stall, step_stall[steps] - step_stall[0]);
    $display("worst step %0d (tile %0d, group %0d): %0d cycles, %0d over the ideal", worst_step,
             worst_step / groups, worst_step % groups, worst_period, worst_period - IDEAL_STEP);
    $display("sdram busy %0d of %0d cycles over the measured steps, %.2f %%; busiest step %0d at %.2f %%",
             busy, total, busy_share, worst_busy_step, worst_busy_share);
    $display("engine share (window reads, write-back, refresh) %0d cycles, %.2f %%; busiest step %0d at %.2f %%; %0d intervals above %.1f %%",
             engine_busy, engine_share, worst_engine_step, worst_engine_share, engine_over, busy_limit);
    $display("window reads: %0d bursts over the measured steps, at most %0d in one step interval",
             step_window_bursts[steps] - step_window_bursts[0], most_bursts);
    $display("write-back: %0d bursts, %0d data words, %0d acks (%0d with error); longest tile drain %0d cycles",
             wb_bursts, wb_words, wb_acks, wb_ack_errors, drain);
    $display("sdram low: %0d activates, %0d reads, %0d writes, %0d refreshes, longest refresh gap %.2f us",
             sdram_low.count_activate, sdram_low.count_read, sdram_low.count_write, sdram_low.count_refresh,
             sdram_low.longest_refresh_gap / 1000.0);
    if (!full)
      $display("projected full run: %0d + %0d x %.1f + %0d = %.0f core cycles, %.4f s at 100 MHz, limit %0d",
               start_cycles, total_steps, mean_period, drain, projection, projection / 1.0e8, cycle_limit);

    // upload
    if (upload_step >= 0) begin
      upload_ns = upload_last_time - upload_first_time;
      upload_rate = upload_ns > 0.0 ? 4.0 * upload_words_sent / upload_ns * 1000.0 : 0.0;
      $display("upload: %0d words in %0d writes of up to %0d words, steps %0d to %0d, core cycles %0d to %0d",
               upload_words_sent, command_index, upload_limit, upload_start_step, upload_end_step,
               upload_core_start, upload_core_end);
      $display("upload time %.3f ms (%0d bridge cycles), %.1f MB/s against 400 MB/s; %0d sdram-side dma words, %0d dma bursts",
               upload_ns / 1.0e6, upload_last_cycle - upload_first_cycle, upload_rate, dma_words, dma_bursts);
      $display("upload waits in bridge cycles: %0d with write data held back (longest %0d in a row), %0d for a command to be taken, %0d for completions; %0d data cycles",
               upload_backpressure, upload_longest_hold, upload_command_wait, upload_done_wait, upload_data_cycles);
      $display("window reads in the %0d steps with upload traffic: mean %.0f, at most %0d bursts per step",
               upload_step_count, upload_step_count > 0 ? real'(upload_bursts) / upload_step_count : 0.0,
               upload_most_bursts);
      upload_mismatches = check_upload();
      upload_met = upload_state == UPLOAD_FINISHED && upload_done_errors == 0 && upload_mismatches == 0 &&
                   upload_words_sent == upload_total;
      $display("%s upload: %0d of %0d words written, %0d completions in error, %0d words in the models differ",
               upload_met ? "PASS" : "FAIL", upload_words_sent, upload_total, upload_done_errors, upload_mismatches);
      if (!upload_met) tb_error("uploaded scan differs or did not complete");

      // A step with upload traffic may not be longer than the longest step without it. With no
      // step of either kind there is nothing to compare, and that is a failure too.
      period_met = upload_step_count > 0 && other_period_max > 0 &&
                   upload_period_max <= other_period_max + period_slack;
      $display("%s upload period: %0d cycles at most in %0d steps with upload traffic, %0d at most in the others",
               period_met ? "PASS" : "FAIL", upload_period_max, upload_step_count, other_period_max);

      // a wait as long as the limit already fires the bound
      link_met = upload_state == UPLOAD_FINISHED && link_longest_wait < link_limit;
      $display("%s link wait: longest %0d bridge cycles, %s of write %0d, limit %0d",
               link_met ? "PASS" : "FAIL", link_longest_wait, wait_name(link_longest_state), link_longest_command,
               link_limit);
    end else begin
      $display("link wait: not measured, no upload in this run");
    end
    $display("sdram writes into rows of the running scan: %0d", buffer0_writes);
    if (buffer0_writes != 0) tb_error("a write reached the running scan");

    // the reconstructed busy count lags the counter by at most the cycle in flight
    attribution_met = shadow_busy - longint'(mem_busy_cycles) <= 1 && shadow_busy - longint'(mem_busy_cycles) >= -1;
    $display("%s bus attribution: %0d busy cycles rebuilt from the pins, %0d counted by the subsystem",
             attribution_met ? "PASS" : "FAIL", shadow_busy, mem_busy_cycles);
    if (!attribution_met) tb_error("bus attribution does not rebuild the busy count");

    mismatches = compare_tiles(tiles);
    $display("%s volume: %0d tiles, %0d words compared with the model, %0d differ",
             mismatches == 0 ? "PASS" : "FAIL", tiles, tiles * TILE_BURSTS * 8, mismatches);
    if (mismatches != 0) tb_error("volume differs from the model");

    // only a whole run has a final checksum
    if (full) begin
      bit checksum_met = done_crc == model_checksum[0] && done_words == model_checksum[1] &&
                         ~readback_state == model_checksum[0] && readback_words == int'(model_checksum[1]);
      $display("%s volume checksum: 0x%08x over %0d words at run end, model 0x%08x over %0d, read back 0x%08x over %0d",
               checksum_met ? "PASS" : "FAIL", done_crc, done_words, model_checksum[0], model_checksum[1],
               ~readback_state, readback_words);
      if (!checksum_met) tb_error("volume checksum differs from the model");
    end else begin
      $display("volume checksum: not compared, the run was stopped after %0d of %0d steps", steps, total_steps);
    end

    rate_met = projection <= cycle_limit;
    $display("%s rate: %s %.0f cycles against %0d, mean %.1f cycles per step over the ideal",
             rate_met ? "PASS" : "FAIL", full ? "measured" : "projected", projection, cycle_limit, mean_stall);
    $display("windows of %0d sdram cycles that begin before the first step (%0d cycles after the start): busiest %.2f %%, %0d above %.1f %%",
             WINDOW_CYCLES, first_step_cycle, 100.0 * busiest_early / WINDOW_CYCLES, early_over, busy_limit);
    $display("busiest window of %0d sdram cycles from the first step on: %0d engine cycles, %.2f %%, ending %0d cycles after the start; %0d windows above %.1f %%",
             WINDOW_CYCLES, busiest_window, 100.0 * busiest_window / WINDOW_CYCLES, busiest_window_end,
             windows_over, busy_limit);
    if (busiest_early > busiest_window) busiest_window = busiest_early;
    busy_met = engine_share <= busy_limit && worst_engine_share <= busy_limit && window_cycles >= WINDOW_CYCLES &&
               windows_over == 0 && early_over == 0;
    $display("%s sdram occupancy: %.2f %% mean, %.2f %% busiest step, %.2f %% busiest window, limit %.1f %%",
             busy_met ? "PASS" : "FAIL", engine_share, worst_engine_share, 100.0 * busiest_window / WINDOW_CYCLES,
             busy_limit);
    engine_met = end_released && engine_timeouts == 0 && end_wait < ENGINE_BOUND;
    if (end_released) release_state = "free";
    else release_state = "still not free";
    if (full) end_event = "run end";
    else end_event = "engine reset that cut the run";
    $display("%s engine bound: engine %s to start %0d ctrl cycles after the %s, bound count at most %0d of %0d, %0d engine time-outs",
             engine_met ? "PASS" : "FAIL", release_state, end_wait, end_event, engine_longest_count, ENGINE_BOUND,
             engine_timeouts);
    if (!end_seen) tb_error("the reset controller saw no run end and no engine reset");
    else if (!end_released) tb_error("the engine was not free to start again after the end");

    if (rule_errors == 0) $display("PASS sdram rules: no error");
    else $display("FAIL sdram rules: %0d errors, first: %s", rule_errors, first_error);
    if (error_count == 0 && rate_met && busy_met && upload_met && period_met && attribution_met && link_met &&
        engine_met)
      $display("PASS rate run");
    else $display("FAIL rate run");
  endtask

  initial begin
    void'($value$plusargs("steps=%d", run_steps));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("report=%s", report_path));
    void'($value$plusargs("upload_step=%d", upload_step));
    void'($value$plusargs("upload_words=%d", upload_limit));
    void'($value$plusargs("upload_views=%d", upload_views));
    bridge_clock_always = $test$plusargs("bridge_clock_always");
    // planted faults for the check of this testbench
    void'($value$plusargs("corrupt_view=%d", corrupt_view));
    void'($value$plusargs("corrupt_upload=%d", corrupt_upload));
    void'($value$plusargs("shadow_capture=%d", shadow_capture));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("busy_limit=%f", busy_limit));
    void'($value$plusargs("period_slack=%d", period_slack));
    void'($value$plusargs("link_limit=%d", link_limit));
    withhold_idle = $test$plusargs("withhold_idle");
    test_name = "rate";
    if (upload_limit < 1 || upload_limit > 65535) tb_fatal($sformatf("+upload_words=%0d is not a memory write length", upload_limit));

    preload(case_dir, corrupt_view);
    if (run_steps < groups || run_steps > total_steps)
      tb_fatal($sformatf("+steps=%0d is out of range for %0d views", run_steps, views));
    if (upload_step >= run_steps) tb_fatal($sformatf("+upload_step=%0d is not inside the measured steps", upload_step));
    window_limit = int'(busy_limit / 100.0 * WINDOW_CYCLES);

    #200 board_rst_n = 1;
    while (!mem_init_done) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    while (!(core_ready && start_allowed)) @(posedge clk_core);
    core_start <= 1'b1;
    engine_started = 1;
    @(posedge clk_core);
    core_start <= 1'b0;
    tb_note("engine started");

    // Every measured step needs the start of the next (or the end of a whole run), the finished
    // tiles their last ack, and a started upload its last completion. These are polled at clk_core
    // rather than waited on, so that Verilator does not evaluate their expressions at every time
    // slot of the run.
    while (!(run_steps == total_steps ? run_done : steps_started > run_steps)) @(posedge clk_core);
    while (tiles_done < run_steps / groups) @(posedge clk_core);
    while (upload_step >= 0 && upload_state != UPLOAD_FINISHED) @(posedge clk_core);
    tb_note($sformatf("%0d steps started, %0d tiles written back", steps_started, tiles_done));

    // a cut run is ended by an engine reset, with the next step's window reads still in flight
    if (run_steps != total_steps) begin
      @(posedge clk_ctrl) engine_reset <= 1'b1;
      @(posedge clk_ctrl) engine_reset <= 1'b0;
    end
    for (int n = 0; n < 4 * ENGINE_BOUND && !end_released && engine_timeouts == 0; n++) @(posedge clk_ctrl);
    summarize();
    $finish;
  end

  // the run must not end, stop or hang before the measured steps are in
  always @(posedge clk_core) begin
    if (core_done && (core_done_error != 2'd0 || steps_started < total_steps))
      tb_fatal($sformatf("engine ended the run after %0d steps, error %0d", steps_started, core_done_error));
    if (mem_error) tb_fatal("sdram subsystem raised error_sticky");
  end

  longint last_progress = 0;
  longint core_cycle = 0;
  int last_started = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (steps_started != last_started) begin
      last_started = steps_started;
      last_progress = core_cycle;
    end
    if (core_busy && steps_started < total_steps && core_cycle - last_progress > 200_000)
      tb_fatal($sformatf("no step started for 200,000 cycles after step %0d", steps_started));
    if (core_busy && core_cycle - last_progress > 2_000_000)
      tb_fatal("the run did not end within 2,000,000 cycles of its last step");
  end

  // progress, one line per tile so that a cut run still tells something
  always @(posedge clk_core) begin
    if (engine.step_start && (steps_started - 1) % groups == 0 && steps_started > groups) begin
      automatic int last = steps_started - 1;
      automatic int first = last - groups;
      tb_note($sformatf("tile %0d: %0d cycles in %0d steps, %0d stall counted, sdram busy %.2f %%, engine %.2f %%, dma words %0d, %0d tiles written back",
                        first / groups, step_run[last] - step_run[first], groups,
                        step_stall[last] - step_stall[first],
                        100.0 * (step_busy[last] - step_busy[first]) / (step_total[last] - step_total[first]),
                        100.0 * (step_engine[last] - step_engine[first]) / (step_total[last] - step_total[first]),
                        step_dma_words[last] - step_dma_words[first], tiles_done));
      // a long run is often cut short, so its progress must reach the log as it goes
      $fflush();
    end
  end

endmodule
