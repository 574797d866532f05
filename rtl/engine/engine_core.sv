module engine_core (
  input  logic clk,
  input  logic rst_n,

  // command and status
  input  logic cmd_start,
  input  logic [24:0] cmd_base,
  input  logic [1:0] cmd_run,
  output logic busy,
  output logic done_pulse,
  output logic [1:0] done_error,
  output logic [31:0] cnt_window_miss,
  output logic [31:0] cnt_steps,
  output logic [31:0] cnt_run_cycles,
  output logic [31:0] cnt_stall_cycles,
  output logic [31:0] volume_crc,
  output logic [31:0] volume_words,

  // window read port
  output logic wreq_valid,
  input  logic wreq_ready,
  output logic [24:0] wreq_addr,
  output logic [15:0] wreq_tag,
  input  logic wrsp_valid,
  input  logic [31:0] wrsp_data,
  input  logic [15:0] wrsp_tag,
  input  logic wrsp_err,

  // write-back port
  output logic wb_valid,
  input  logic wb_ready,
  output logic [32:0] wb_word,
  input  logic wb_ack_valid,
  input  logic wb_ack_err
);

  // run constants
  logic run_clear;
  logic [24:0] run_base;
  logic [1:0] run_number;
  logic [3:0] tiles_x, tiles_y;
  logic [8:0] nu, nv, n_views;
  logic [17:0] r6, out_mul;
  logic signed [31:0] u0, v0;
  logic [5:0] out_shift;
  logic halt;

  // sequencer to fetch engine
  logic load_header, load_terms, load_done, shift_error;
  logic header_valid;
  logic [5:0] header_index;
  logic [31:0] header_data;
  logic fetch_start;
  logic [5:0] fetch_group;
  logic signed [9:0] fetch_x2, fetch_y2, fetch_z2;
  logic fetch_half, half_free;
  logic fetch_done;
  logic [1:0] fetch_status;
  logic fetch_idle;
  logic fetch_sdram_error, writeback_sdram_error;

  // step
  logic lanes_idle;
  logic step_start, step_first, step_bank, step_done;

  // read-out
  logic scale_start, scale_bank, scale_done, scaler_idle, writeback_idle;
  logic [9:0] scale_spacing;
  logic sequencer_busy;

  engine_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_start(cmd_start),
    .cmd_base(cmd_base),
    .cmd_run(cmd_run),
    .busy(sequencer_busy),
    .done_pulse(done_pulse),
    .done_error(done_error),
    .cnt_steps(cnt_steps),
    .cnt_run_cycles(cnt_run_cycles),
    .cnt_stall_cycles(cnt_stall_cycles),
    .run_clear(run_clear),
    .run_base(run_base),
    .run_number(run_number),
    .tiles_x(tiles_x),
    .tiles_y(tiles_y),
    .nu(nu),
    .nv(nv),
    .n_views(n_views),
    .r6(r6),
    .u0(u0),
    .v0(v0),
    .out_mul(out_mul),
    .out_shift(out_shift),
    .load_header(load_header),
    .load_terms(load_terms),
    .load_done(load_done),
    .shift_error(shift_error),
    .header_valid(header_valid),
    .header_index(header_index),
    .header_data(header_data),
    .fetch_start(fetch_start),
    .fetch_group(fetch_group),
    .fetch_x2(fetch_x2),
    .fetch_y2(fetch_y2),
    .fetch_z2(fetch_z2),
    .fetch_half(fetch_half),
    .half_free(half_free),
    .fetch_done(fetch_done),
    .fetch_status(fetch_status),
    .fetch_idle(fetch_idle),
    .sdram_error(fetch_sdram_error || writeback_sdram_error),
    .halt(halt),
    .lanes_idle(lanes_idle),
    .step_start(step_start),
    .step_first(step_first),
    .step_bank(step_bank),
    .step_done(step_done),
    .scale_start(scale_start),
    .scale_bank(scale_bank),
    .scale_spacing(scale_spacing),
    .scale_done(scale_done),
    .drain_idle(scaler_idle && writeback_idle)
  );

  // window fetch
  logic [7:0] lane_view_valid;
  logic signed [22:0] lane_cos [8];
  logic signed [22:0] lane_sin [8];
  logic [19:0] lane_u_origin [8];
  logic [19:0] lane_v_origin [8];
  logic signed [9:0] lane_u_org [8];
  logic signed [9:0] lane_v_org [8];
  logic signed [9:0] lane_x2 [8];
  logic signed [9:0] lane_y2 [8];
  logic signed [9:0] lane_z2 [8];
  logic [7:0] lane_half;
  logic [17:0] lane_r6 [8];
  logic [8:0] lane_nu [8];
  logic [8:0] lane_nv [8];
  logic [7:0] bus_we;
  logic bus_half, bus_vpar;
  logic [3:0] bus_rowpair;
  logic [4:0] bus_colpair;
  logic [31:0] bus_data;

  fetch_engine u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .run_clear(run_clear),
    .busy(sequencer_busy),
    .halt(halt),
    .run_base(run_base),
    .run_number(run_number),
    .nu(nu),
    .nv(nv),
    .n_views(n_views),
    .r6(r6),
    .u0(u0),
    .v0(v0),
    .load_header(load_header),
    .load_terms(load_terms),
    .load_done(load_done),
    .shift_error(shift_error),
    .header_valid(header_valid),
    .header_index(header_index),
    .header_data(header_data),
    .fetch_start(fetch_start),
    .fetch_group(fetch_group),
    .fetch_x2(fetch_x2),
    .fetch_y2(fetch_y2),
    .fetch_z2(fetch_z2),
    .fetch_half(fetch_half),
    .half_free(half_free),
    .fetch_done(fetch_done),
    .fetch_status(fetch_status),
    .fetch_idle(fetch_idle),
    .sdram_error(fetch_sdram_error),
    .lane_view_valid(lane_view_valid),
    .lane_cos(lane_cos),
    .lane_sin(lane_sin),
    .lane_u_origin(lane_u_origin),
    .lane_v_origin(lane_v_origin),
    .lane_u_org(lane_u_org),
    .lane_v_org(lane_v_org),
    .lane_x2(lane_x2),
    .lane_y2(lane_y2),
    .lane_z2(lane_z2),
    .lane_half(lane_half),
    .lane_r6(lane_r6),
    .lane_nu(lane_nu),
    .lane_nv(lane_nv),
    .win_we(bus_we),
    .win_half(bus_half),
    .win_rowpair(bus_rowpair),
    .win_vpar(bus_vpar),
    .win_colpair(bus_colpair),
    .win_data(bus_data),
    .wreq_valid(wreq_valid),
    .wreq_ready(wreq_ready),
    .wreq_addr(wreq_addr),
    .wreq_tag(wreq_tag),
    .wrsp_valid(wrsp_valid),
    .wrsp_data(wrsp_data),
    .wrsp_tag(wrsp_tag),
    .wrsp_err(wrsp_err)
  );

  // window broadcast into the lanes
  logic [7:0] win_we;
  logic win_half [8];
  logic [3:0] win_rowpair [8];
  logic win_vpar [8];
  logic [4:0] win_colpair [8];
  logic [31:0] win_data [8];

  window_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .we(bus_we),
    .half(bus_half),
    .rowpair(bus_rowpair),
    .vpar(bus_vpar),
    .colpair(bus_colpair),
    .data(bus_data),
    .lane_we(win_we),
    .lane_half(win_half),
    .lane_rowpair(win_rowpair),
    .lane_vpar(win_vpar),
    .lane_colpair(win_colpair),
    .lane_data(win_data)
  );

  // lanes
  logic [7:0] idle;
  logic [7:0] contrib_valid;
  logic signed [23:0] contrib [8];
  logic [7:0] window_miss;

  for (genvar index = 0; index < 8; index++) begin : g_lane
    lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .r6(lane_r6[index]),
      .nu(lane_nu[index]),
      .nv(lane_nv[index]),
      .step_start(step_start),
      .step_view_valid(lane_view_valid[index]),
      .cos_term(lane_cos[index]),
      .sin_term(lane_sin[index]),
      .u_origin(lane_u_origin[index]),
      .v_origin(lane_v_origin[index]),
      .x2_base(lane_x2[index]),
      .y2_base(lane_y2[index]),
      .z2_base(lane_z2[index]),
      .u_org(lane_u_org[index]),
      .v_org(lane_v_org[index]),
      .step_half(lane_half[index]),
      .idle(idle[index]),
      .win_we(win_we[index]),
      .win_half(win_half[index]),
      .win_rowpair(win_rowpair[index]),
      .win_vpar(win_vpar[index]),
      .win_colpair(win_colpair[index]),
      .win_data(win_data[index]),
      .contrib_valid(contrib_valid[index]),
      .contrib(contrib[index]),
      .window_miss(window_miss[index])
    );
  end

  // busy leaves for the ctrl domain, so it must come from one register, not the state decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) busy <= 1'b0;
    else busy <= sequencer_busy;
  end

  // registered once, the lanes sit around the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lanes_idle <= 1'b0;
    else lanes_idle <= &idle;
  end

  // accumulators
  logic rd_en, rd_bank, rd_valid;
  logic [13:0] rd_addr;
  logic [31:0] rd_data;

  acc_tree u_acc (
    .clk(clk),
    .rst_n(rst_n),
    .step_start(step_start),
    .step_first(step_first),
    .step_bank(step_bank),
    .in_valid(contrib_valid[0]),
    .contrib(contrib),
    .step_done(step_done),
    .rd_en(rd_en),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // read-out, scaling and write-back
  logic burst_push, word_push, word_pop;
  logic [24:0] burst_address;
  logic [31:0] word_data;

  output_scaler u_scaler (
    .clk(clk),
    .rst_n(rst_n),
    .run_clear(run_clear),
    .halt(halt),
    .tiles_x(tiles_x),
    .tiles_y(tiles_y),
    .out_mul(out_mul),
    .out_shift(out_shift),
    .start(scale_start),
    .bank(scale_bank),
    .burst_spacing(scale_spacing),
    .done(scale_done),
    .idle(scaler_idle),
    .rd_en(rd_en),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .burst_push(burst_push),
    .burst_address(burst_address),
    .word_push(word_push),
    .word_data(word_data),
    .word_pop(word_pop),
    .volume_crc(volume_crc),
    .volume_words(volume_words)
  );

  writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .run_clear(run_clear),
    .halt(halt),
    .burst_push(burst_push),
    .burst_address(burst_address),
    .word_push(word_push),
    .word_data(word_data),
    .word_pop(word_pop),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_word(wb_word),
    .wb_ack_valid(wb_ack_valid),
    .wb_ack_err(wb_ack_err),
    .idle(writeback_idle),
    .sdram_error(writeback_sdram_error)
  );

  // window misses, summed over the lanes
  logic [7:0] miss_pulses;
  logic [3:0] miss_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_pulses <= '0;
      miss_sum <= '0;
      cnt_window_miss <= '0;
    end else begin
      miss_pulses <= window_miss & contrib_valid;
      miss_sum <= 4'($countones(miss_pulses));
      if (run_clear) cnt_window_miss <= '0;
      else cnt_window_miss <= cnt_window_miss + {28'd0, miss_sum};
    end
  end

endmodule
