`timescale 1ns / 1ps

module rate_top;
  import tb_pkg::*;

  // clocks and resets
  logic clk_core = 0;
  logic clk_sdram = 0;
  logic clk_sdram_shift;
  logic rst_core_n = 0;
  logic rst_sdram_n = 0;

  always #5 clk_core = ~clk_core;
  always #4 clk_sdram = ~clk_sdram;

  // the shifted clock runs 4.0 ns after clk_sdram, which at 8 ns is the inverse
  assign clk_sdram_shift = ~clk_sdram;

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

  engine_core engine (
    .clk(clk_core), .rst_n(rst_core_n),
    .cmd_start(core_start), .cmd_base(25'h0000000), .cmd_run(2'd1),
    .busy(core_busy), .done_pulse(core_done), .done_error(core_done_error),
    .cnt_window_miss(core_window_miss), .cnt_steps(core_steps),
    .cnt_run_cycles(core_run_cycles), .cnt_stall_cycles(core_stall_cycles),
    .wreq_valid(core_wreq_valid), .wreq_ready(core_wreq_ready),
    .wreq_addr(core_wreq_addr), .wreq_tag(core_wreq_tag),
    .wrsp_valid(core_wrsp_valid), .wrsp_data(core_wrsp_data),
    .wrsp_tag(core_wrsp_tag), .wrsp_err(core_wrsp_err),
    .wb_valid(core_wb_valid), .wb_ready(core_wb_ready), .wb_word(core_wb_word),
    .wb_ack_valid(core_wb_ack_valid), .wb_ack_err(core_wb_ack_err));

  // memory, sdram domain, dma ports idle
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
  logic        mem_wb_valid, mem_wb_ready;
  logic [32:0] mem_wb_word;
  logic        mem_wb_ack_valid, mem_wb_ack_err;
  logic        mem_init_done, mem_error;
  logic [31:0] mem_busy_cycles, mem_total_cycles;

  /* verilator lint_off PINCONNECTEMPTY */

  sdram_subsystem memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .sd_addr(sd_addr_o), .sd_ba(sd_ba_o), .sd_cke(sd_cke_o), .sd_cs_n(sd_cs_n_o),
    .sd_ras_n(sd_ras_n_o), .sd_cas_n(sd_cas_n_o), .sd_we_n(sd_we_n_o), .sd_dqm(sd_dqm_o),
    .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready),
    .wreq_addr(mem_wreq_addr), .wreq_tag(mem_wreq_tag),
    .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data),
    .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err), .wrsp_free(mem_wrsp_free),
    .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(1'b0), .dma_cmd_ready(), .dma_cmd_write(1'b0), .dma_cmd_addr('0),
    .dma_cmd_len('0), .dma_wdata_valid(1'b0), .dma_wdata_ready(), .dma_wdata('0),
    .dma_rdata_valid(), .dma_rdata_ready_space(1'b1), .dma_rdata(),
    .dma_done_valid(), .dma_done_status(), .dma_done_count(),
    .link_lost(1'b0),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles));

  // crossings between the two, as card_core has them
  async_fifo #(.WIDTH(41), .DEPTH_LOG2(4)) window_request_fifo (
    .wr_clk(clk_core), .wr_rst_n(rst_core_n),
    .wr_valid(core_wreq_valid), .wr_ready(core_wreq_ready),
    .wr_data({core_wreq_tag, core_wreq_addr}), .wr_free(), .wr_open(),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wreq_valid), .rd_ready(mem_wreq_ready),
    .rd_data({mem_wreq_tag, mem_wreq_addr}), .rd_count(), .rd_open());

  logic        fifo_wrsp_valid;
  logic [48:0] fifo_wrsp_word;

  async_fifo #(.WIDTH(49), .DEPTH_LOG2(8)) window_response_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_wrsp_valid), .wr_ready(),
    .wr_data({mem_wrsp_err, mem_wrsp_tag, mem_wrsp_data}), .wr_free(mem_wrsp_free),
    .wr_open(),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n),
    .rd_valid(fifo_wrsp_valid), .rd_ready(1'b1),
    .rd_data(fifo_wrsp_word), .rd_count(), .rd_open());

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_wrsp_valid <= 1'b0;
    else             core_wrsp_valid <= fifo_wrsp_valid;
  end

  always_ff @(posedge clk_core) begin
    {core_wrsp_err, core_wrsp_tag, core_wrsp_data} <= fifo_wrsp_word;
  end

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(5)) writeback_fifo (
    .wr_clk(clk_core), .wr_rst_n(rst_core_n),
    .wr_valid(core_wb_valid), .wr_ready(core_wb_ready), .wr_data(core_wb_word),
    .wr_free(), .wr_open(),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wb_valid), .rd_ready(mem_wb_ready), .rd_data(mem_wb_word),
    .rd_count(), .rd_open());

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(5)) writeback_ack_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_wb_ack_valid), .wr_ready(), .wr_data(mem_wb_ack_err),
    .wr_free(), .wr_open(),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n),
    .rd_valid(core_wb_ack_valid), .rd_ready(1'b1), .rd_data(core_wb_ack_err),
    .rd_count(), .rd_open());

  /* verilator lint_on PINCONNECTEMPTY */

  // i/o cells of the top level
  wire [1:0]  sd_clk;
  wire        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0]  sd_ba;
  wire [12:0] sd_addr;
  wire [3:0]  sd_dqm;
  wire [31:0] sd_dq;

  for (genvar part = 0; part < 2; part++) begin : sdram_clock
    ODDRX1F output_ddr (
      .SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk[part]));
  end

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : sdram_address
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_addr_o[bit_index]), .Q(sd_addr[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : sdram_bank
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_ba_o[bit_index]), .Q(sd_ba[bit_index]));
  end

  OFS1P3DX cke_register (.SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_cke_o), .Q(sd_cke));
  OFS1P3BX cs_register (.SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_cs_n_o), .Q(sd_cs_n));
  OFS1P3BX ras_register (.SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_ras_n_o), .Q(sd_ras_n));
  OFS1P3BX cas_register (.SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_cas_n_o), .Q(sd_cas_n));
  OFS1P3BX we_register (.SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_we_n_o), .Q(sd_we_n));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : sdram_mask
    OFS1P3BX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(sd_dqm_o[bit_index]), .Q(sd_dqm[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_data
    logic pin_in;
    logic drive;
    logic tristate;

    IFS1P3DX input_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(pin_in), .Q(sd_dq_i[bit_index]));
    OFS1P3DX output_register (
      .SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(sd_dq_o[bit_index]), .Q(drive));
    OFS1P3BX tristate_register (
      .SCLK(clk_sdram), .SP(1'b1), .PD(1'b0), .D(~sd_dq_oe), .Q(tristate));
    BB pad (.I(drive), .T(tristate), .O(pin_in), .B(sd_dq[bit_index]));
  end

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
  localparam int GROUPS = 38;
  localparam int TILES_X = NX / 32;
  localparam int TILES_Y = NY / 32;
  localparam int TILES = 1024;
  localparam int TILE_BURSTS = 32 * 32 * 16 / 2 / 8;
  localparam int TOTAL_STEPS = 1024 * GROUPS;
  localparam longint IDEAL_STEP = 16384;
  localparam int VOLUME_BASE = 25'h1400000;
  localparam int MAX_STEPS = 4096;

  // case files, read whole
  localparam int UPLOAD_WORDS = 10_240_000;
  localparam int VOLUME_WORDS = NX * NY * 256 / 2;
  logic [31:0] upload [UPLOAD_WORDS];
  logic [31:0] expected [VOLUME_WORDS];

  function automatic logic [24:0] location(logic [24:0] address);
    return {address[11:10], address[24:12], address[9:0]};
  endfunction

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
      if ($isunknown(upload[index]) || length <= 0 || index + 2 + length >= UPLOAD_WORDS)
        tb_fatal($sformatf("upload.memh is malformed at line %0d", index + 1));
      for (int n = 0; n < length; n++) begin
        logic [24:0] address;
        logic [31:0] word;
        address = offset + 25'(n);
        word = upload[index + 2 + n];
        // planted fault: one bit of every sample of a view is flipped
        if (corrupt_view >= 0 && address >= 25'(32'h8000 * (corrupt_view + 1)) &&
            address < 25'(32'h8000 * (corrupt_view + 2))) begin
          word ^= 32'h01000100;
          corrupted++;
        end
        sdram_low.memory[location(address)] = word[15:0];
        sdram_high.memory[location(address)] = word[31:16];
      end
      words += length;
      transfers++;
      index += 2 + length;
    end
    $readmemh({case_dir, "/volume.memh"}, expected);
    tb_note($sformatf("preloaded %0d words in %0d transfers, %0d of them corrupted", words, transfers, corrupted));
  endtask

  // per-step records, taken at each step start
  longint step_run [MAX_STEPS];
  longint step_stall [MAX_STEPS];
  longint step_busy [MAX_STEPS];
  longint step_total [MAX_STEPS];
  longint step_wb_words [MAX_STEPS];
  longint step_window_bursts [MAX_STEPS];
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

  always @(posedge clk_core) begin
    if (engine.step_start && steps_started < MAX_STEPS) begin
      step_run[steps_started] = longint'(core_run_cycles);
      step_stall[steps_started] = longint'(core_stall_cycles);
      step_busy[steps_started] = longint'(mem_busy_cycles);
      step_total[steps_started] = longint'(mem_total_cycles);
      step_wb_words[steps_started] = wb_words;
      step_window_bursts[steps_started] = window_bursts;
      steps_started++;
    end
  end

  bit engine_started = 0;

  // tile completion in core cycles of the run
  longint tile_last_step_done [TILES];
  longint tile_last_ack [TILES];
  int tiles_done = 0;

  always @(posedge clk_core) begin
    if (engine.step_done && (core_steps + 1) % GROUPS == 0 && (core_steps + 1) / GROUPS <= TILES)
      tile_last_step_done[(core_steps + 1) / GROUPS - 1] = longint'(core_run_cycles);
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

  task automatic summarize();
    int tiles = run_steps / GROUPS;
    int steps = run_steps;
    longint period, stall, worst_period = 0, worst_stall = 0, bursts, most_bursts = 0;
    int worst_step = 0;
    longint start_cycles, measured_cycles, busy, total, drain = 0;
    real mean_period, mean_stall, mean_counted_stall, busy_share, worst_busy_share = 0.0, projection;
    int worst_busy_step = 0;
    int mismatches;
    int rule_errors;
    int report = 0;
    bit rate_met, busy_met;

    if (report_path != "") report = $fopen(report_path, "w");
    if (report != 0) $fdisplay(report, "step tile group cycles over_ideal stall_counted sdram_busy sdram_total busy_percent window_bursts writeback_words");
    for (int s = 0; s < steps; s++) begin
      period = step_run[s + 1] - step_run[s];
      stall = step_stall[s + 1] - step_stall[s];
      busy = step_busy[s + 1] - step_busy[s];
      total = step_total[s + 1] - step_total[s];
      if (period > worst_period) begin
        worst_period = period;
        worst_step = s;
      end
      if (stall > worst_stall) worst_stall = stall;
      if (100.0 * busy / total > worst_busy_share) begin
        worst_busy_share = 100.0 * busy / total;
        worst_busy_step = s;
      end
      bursts = step_window_bursts[s + 1] - step_window_bursts[s];
      if (bursts > most_bursts) most_bursts = bursts;
      if (report != 0)
        $fdisplay(report, "%0d %0d %0d %0d %0d %0d %0d %0d %.2f %0d %0d", s, s / GROUPS, s % GROUPS, period,
                  period - IDEAL_STEP, stall, busy, total, 100.0 * busy / total, bursts,
                  step_wb_words[s + 1] - step_wb_words[s]);
    end
    if (report != 0) $fclose(report);

    start_cycles = step_run[0];
    measured_cycles = step_run[steps] - step_run[0];
    mean_period = real'(measured_cycles) / steps;
    mean_stall = mean_period - IDEAL_STEP;
    mean_counted_stall = real'(step_stall[steps] - step_stall[0]) / steps;
    busy = step_busy[steps] - step_busy[0];
    total = step_total[steps] - step_total[0];
    busy_share = 100.0 * busy / total;
    for (int t = 0; t < tiles; t++)
      if (tile_last_ack[t] - tile_last_step_done[t] > drain) drain = tile_last_ack[t] - tile_last_step_done[t];
    projection = start_cycles + TOTAL_STEPS * mean_period + drain;

    $display("steps measured %0d (whole tiles 0 to %0d, tz outer, ty, tx inner), core cycles from start to first step %0d",
             steps, tiles - 1, start_cycles);
    $display("mean step period %.1f cycles, %.1f over the ideal %0d", mean_period, mean_stall, IDEAL_STEP);
    $display("stall counted by cnt_stall_cycles: mean %.1f, largest %0d per step", mean_counted_stall, worst_stall);
    $display("worst step %0d (tile %0d, group %0d): %0d cycles, %0d over the ideal", worst_step,
             worst_step / GROUPS, worst_step % GROUPS, worst_period, worst_period - IDEAL_STEP);
    $display("sdram busy %0d of %0d cycles over the measured steps, %.2f %%; busiest step %0d at %.2f %%",
             busy, total, busy_share, worst_busy_step, worst_busy_share);
    $display("window reads: %0d bursts over the measured steps, at most %0d in one step interval",
             step_window_bursts[steps] - step_window_bursts[0], most_bursts);
    $display("write-back: %0d bursts, %0d data words, %0d acks (%0d with error); longest tile drain %0d cycles",
             wb_bursts, wb_words, wb_acks, wb_ack_errors, drain);
    $display("sdram low: %0d activates, %0d reads, %0d writes, %0d refreshes", sdram_low.count_activate,
             sdram_low.count_read, sdram_low.count_write, sdram_low.count_refresh);
    $display("projected full run: %0d + 38912 x %.1f + %0d = %.0f core cycles, %.4f s at 100 MHz, limit %0d",
             start_cycles, mean_period, drain, projection, projection / 1.0e8, cycle_limit);

    rule_errors = error_count;
    mismatches = compare_tiles(tiles);
    $display("%s volume: %0d tiles, %0d words compared with the model, %0d differ",
             mismatches == 0 ? "PASS" : "FAIL", tiles, tiles * TILE_BURSTS * 8, mismatches);
    if (mismatches != 0) tb_error("volume differs from the model");

    rate_met = projection <= cycle_limit;
    $display("%s rate: projected %.0f cycles against %0d, mean %.1f cycles per step over the ideal",
             rate_met ? "PASS" : "FAIL", projection, cycle_limit, mean_stall);
    busy_met = busy_share <= busy_limit && worst_busy_share <= busy_limit;
    $display("%s sdram occupancy: %.2f %% mean, %.2f %% busiest step, limit %.1f %%",
             busy_met ? "PASS" : "FAIL", busy_share, worst_busy_share, busy_limit);
    if (rule_errors == 0) $display("PASS sdram rules: no error");
    else $display("FAIL sdram rules: %0d errors, first: %s", rule_errors, first_error);
    if (error_count == 0 && rate_met && busy_met) $display("PASS rate run");
    else $display("FAIL rate run");
  endtask

  initial begin
    void'($value$plusargs("steps=%d", run_steps));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("report=%s", report_path));
    // planted faults for the check of this testbench
    void'($value$plusargs("corrupt_view=%d", corrupt_view));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("busy_limit=%f", busy_limit));
    test_name = "rate";
    if (run_steps < GROUPS || run_steps >= MAX_STEPS) tb_fatal($sformatf("+steps=%0d is out of range", run_steps));

    preload(case_dir, corrupt_view);

    // sdram released first, as the reset controller does
    #200 rst_sdram_n = 1;
    #1000 rst_core_n = 1;
    wait (mem_init_done);
    repeat (100) @(posedge clk_core);
    core_start <= 1'b1;
    engine_started = 1;
    @(posedge clk_core);
    core_start <= 1'b0;
    tb_note("engine started");

    // every measured step needs the start of the next, and the finished tiles their last ack
    wait (steps_started > run_steps && tiles_done >= run_steps / GROUPS);
    tb_note($sformatf("%0d steps started, %0d tiles written back", steps_started, tiles_done));
    summarize();
    $finish;
  end

  // the run must not end, stop or hang before the measured steps are in
  always @(posedge clk_core) begin
    if (core_done) tb_fatal($sformatf("engine ended the run early, error %0d", core_done_error));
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
    if (core_busy && core_cycle - last_progress > 200_000)
      tb_fatal($sformatf("no step started for 200,000 cycles after step %0d", steps_started));
  end

  // progress, one line per tile so that a cut run still tells something
  always @(posedge clk_core) begin
    if (engine.step_start && steps_started % GROUPS == 1 && steps_started > GROUPS) begin
      automatic int last = steps_started - 1;
      automatic int first = last - GROUPS;
      tb_note($sformatf("tile %0d: %0d cycles in %0d steps, %0d stall counted, sdram busy %.2f %%, %0d tiles written back",
                        first / GROUPS, step_run[last] - step_run[first], GROUPS,
                        step_stall[last] - step_stall[first],
                        100.0 * (step_busy[last] - step_busy[first]) / (step_total[last] - step_total[first]),
                        tiles_done));
      // a long run is often cut short, so its progress must reach the log as it goes
      $fflush();
    end
  end

endmodule
