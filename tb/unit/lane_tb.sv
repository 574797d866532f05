module lane_tb;
  import engine_pkg::*;

  localparam int RUNS = 3;
  localparam int SHIFT_RUN = 2;
  localparam int SAMPLES = WINDOW_COLUMNS * WINDOW_ROWS;

  logic clk;
  logic rst_n;
  logic checking;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // run constants and step inputs
  logic [17:0]        r6;
  logic [8:0]         nu, nv;
  logic               step_start, step_first, step_bank;
  logic               view_valid [LANES];
  logic               lane_valid [LANES];
  logic signed [TERM_WIDTH-1:0] lane_cos [LANES];
  logic signed [TERM_WIDTH-1:0] lane_sin [LANES];
  logic signed [9:0]  lane_u_org [LANES];
  logic signed [9:0]  lane_v_org [LANES];
  logic [19:0]        lane_u_origin [LANES];
  logic [19:0]        lane_v_origin [LANES];
  logic signed [TERM_WIDTH-1:0] cos_term [LANES];
  logic signed [TERM_WIDTH-1:0] sin_term [LANES];
  logic signed [9:0]  x2_base, y2_base, z2_base;
  logic signed [9:0]  u_org [LANES];
  logic signed [9:0]  v_org [LANES];
  logic [19:0]        u_origin [LANES];
  logic [19:0]        v_origin [LANES];
  logic               step_half;
  logic               idle [LANES];

  // window broadcast
  logic               win_we [LANES];
  logic               win_half, win_vpar;
  logic [3:0]         win_rowpair;
  logic [4:0]         win_colpair;
  logic [31:0]        win_data;

  // voxel streams
  logic                            contrib_valid [LANES];
  logic signed [CONTRIB_WIDTH-1:0] contrib [LANES];
  logic                            window_miss [LANES];

  for (genvar index = 0; index < LANES; index++) begin : lanes
    lane dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .r6              (r6),
      .nu              (nu),
      .nv              (nv),
      .step_start      (step_start),
      .step_view_valid (view_valid[index]),
      .cos_term        (cos_term[index]),
      .sin_term        (sin_term[index]),
      .u_origin        (u_origin[index]),
      .v_origin        (v_origin[index]),
      .x2_base         (x2_base),
      .y2_base         (y2_base),
      .z2_base         (z2_base),
      .u_org           (u_org[index]),
      .v_org           (v_org[index]),
      .step_half       (step_half),
      .idle            (idle[index]),
      .win_we          (win_we[index]),
      .win_half        (win_half),
      .win_rowpair     (win_rowpair),
      .win_vpar        (win_vpar),
      .win_colpair     (win_colpair),
      .win_data        (win_data),
      .contrib_valid   (contrib_valid[index]),
      .contrib         (contrib[index]),
      .window_miss     (window_miss[index])
    );
  end

  // accumulator on the eight streams
  logic                            step_done;
  logic                            rd_en, rd_bank, rd_valid;
  logic [ACC_ADDR_WIDTH-1:0]       rd_addr;
  logic [ACC_WIDTH-1:0]            rd_data;
  logic signed [CONTRIB_WIDTH-1:0] tree_in [LANES];

  always_comb
    for (int index = 0; index < LANES; index++)
      tree_in[index] = contrib[index];

  acc_tree accumulator (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_start (step_start),
    .step_first (step_first),
    .step_bank  (step_bank),
    .in_valid   (contrib_valid[0]),
    .contrib    (tree_in),
    .step_done  (step_done),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  // model step
  logic [31:0] params [9 + 7 * LANES];
  logic [15:0] window_sample [LANES][SAMPLES];
  logic [24:0] expected_voxel [LANES][STEP_VOXELS];
  logic [31:0] acc_in [STEP_VOXELS];
  logic [31:0] acc_out [STEP_VOXELS];
  logic [31:0] expected_acc [RUNS][STEP_VOXELS];
  bit          model_first;

  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s", what);
    end
  endtask

  task automatic read_step(input string directory);
    logic [31:0] words [STEP_VOXELS];
    logic [15:0] samples [SAMPLES];
    for (int index = 0; index < 9 + 7 * LANES; index++)
      params[index] = 'x;
    $readmemh({directory, "/params.memh"}, params);
    $readmemh({directory, "/acc_in.memh"}, acc_in);
    $readmemh({directory, "/acc_out.memh"}, acc_out);
    for (int index = 0; index < LANES; index++) begin
      $readmemh({directory, $sformatf("/window%0d.memh", index)}, samples);
      for (int sample = 0; sample < SAMPLES; sample++)
        window_sample[index][sample] = samples[sample];
      $readmemh({directory, $sformatf("/contrib%0d.memh", index)}, words);
      for (int voxel = 0; voxel < STEP_VOXELS; voxel++)
        expected_voxel[index][voxel] = words[voxel][24:0];
    end
    r6 = params[0][17:0];
    nu = params[3][8:0];
    nv = params[4][8:0];
    x2_base = params[5][9:0];
    y2_base = params[6][9:0];
    z2_base = params[7][9:0];
    model_first = params[8][0];
    for (int index = 0; index < LANES; index++) begin
      lane_valid[index] = params[9 + 7 * index][0];
      lane_cos[index] = params[10 + 7 * index][TERM_WIDTH-1:0];
      lane_sin[index] = params[11 + 7 * index][TERM_WIDTH-1:0];
      lane_u_org[index] = params[12 + 7 * index][9:0];
      lane_v_org[index] = params[13 + 7 * index][9:0];
      lane_u_origin[index] = params[14 + 7 * index][19:0];
      lane_v_origin[index] = params[15 + 7 * index][19:0];
    end
    for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
      expected_acc[0][voxel] = acc_out[voxel];
      expected_acc[1][voxel] = acc_out[voxel] + (acc_out[voxel] - (model_first ? 32'd0 : acc_in[voxel]));
    end
  endtask

  // backdoor load of the accumulating bank with the words of the earlier groups
  logic [31:0] preload [STEP_VOXELS];
  event        preload_bank;

  for (genvar group = 0; group < 8; group++) begin : backdoor_group
    for (genvar block = 0; block < 4; block++) begin : backdoor_block
      always @(preload_bank)
        for (int word = 0; word < 512; word++)
          accumulator.accumulator_bank[1].block_group[group].block_ram[block].memory[word] =
            preload[(4 * group + block) * 512 + word];
    end
  end

  // one lane's window into one half, as the fetch broadcast writes it
  task automatic write_window(input int index, input bit half, input bit scramble);
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int pair = 0; pair < WINDOW_COLUMNS / 2; pair++) begin
        @(negedge clk);
        foreach (win_we[other])
          win_we[other] = other == index;
        win_half = half;
        win_vpar = row[0];
        win_rowpair = 4'(row >> 1);
        win_colpair = 5'(pair);
        win_data = scramble ? $urandom : {window_sample[index][row * WINDOW_COLUMNS + 2 * pair + 1],
                                          window_sample[index][row * WINDOW_COLUMNS + 2 * pair]};
      end
    end
    @(negedge clk);
    foreach (win_we[other])
      win_we[other] = 1'b0;
  endtask

  int steps_done;

  initial forever begin
    @(posedge clk);
    if (checking && step_done)
      steps_done++;
  end

  // per-lane stream checks
  int start_cycle [RUNS];
  int stream_count [LANES];
  int stream_last [LANES];
  int contrib_errors [LANES];
  int miss_errors [LANES];
  int gap_errors [LANES];
  int latency_errors [LANES];

  always @(posedge clk)
    cycle <= cycle + 1;

  initial forever begin
    @(posedge clk);
    for (int index = 0; index < LANES; index++) begin
      if (checking && contrib_valid[index]) begin
        automatic int run = stream_count[index] / STEP_VOXELS;
        automatic int voxel = stream_count[index] % STEP_VOXELS;
        if (voxel == 0) begin
          if (run >= RUNS || cycle - start_cycle[run] != LANE_LATENCY)
            latency_errors[index]++;
        end else if (stream_last[index] != cycle - 1)
          gap_errors[index]++;
        stream_last[index] = cycle;
        if (run == SHIFT_RUN && shifted[index]) begin
          if (contrib[index] != '0)
            contrib_errors[index]++;
          if (expected_voxel[index][voxel][23:0] != '0) begin
            shifted_misses++;
            if (!window_miss[index])
              miss_errors[index]++;
          end
        end else if (contrib[index] != expected_voxel[index][voxel][23:0]) begin
          contrib_errors[index]++;
          if (contrib_errors[index] <= 3)
            $display("FAIL run %0d lane %0d voxel %0d contrib %0d expected %0d", run, index, voxel,
                     contrib[index], $signed(expected_voxel[index][voxel][23:0]));
        end
        if (!(run == SHIFT_RUN && shifted[index]) && window_miss[index] != expected_voxel[index][voxel][24])
          miss_errors[index]++;
        stream_count[index]++;
      end
    end
  end

  // a window moved by its own size turns every tap on the detector into a miss, so the lane must
  // give zeros and flag every voxel whose model contribution is not zero
  bit shifted [LANES];
  int shifted_misses;
  logic [9:0] shift_columns;

  // one step on all lanes
  task automatic start_step(input int run, input bit half, input bit first);
    wait (idle[0]);
    @(negedge clk);
    for (int index = 0; index < LANES; index++) begin
      view_valid[index] = lane_valid[index];
      cos_term[index] = lane_cos[index];
      sin_term[index] = lane_sin[index];
      u_org[index] = lane_u_org[index];
      v_org[index] = lane_v_org[index];
      u_origin[index] = lane_u_origin[index];
      v_origin[index] = lane_v_origin[index];
      if (run == SHIFT_RUN && shifted[index]) begin
        case (index % 4)
          0: u_org[index] = lane_u_org[index] + shift_columns;
          1: u_org[index] = lane_u_org[index] - shift_columns;
          2: v_org[index] = lane_v_org[index] + 10'sd32;
          default: v_org[index] = lane_v_org[index] - 10'sd32;
        endcase
      end
    end
    step_half = half;
    step_first = first;
    step_bank = 1'b1;
    step_start = 1'b1;
    start_cycle[run] = cycle;
    @(negedge clk);
    step_start = 1'b0;

    // the fetch engine reloads the origins for the next step while this one runs
    for (int index = 0; index < LANES; index++) begin
      u_origin[index] = ~lane_u_origin[index];
      v_origin[index] = ~lane_v_origin[index];
    end
  endtask

  // read the bank back through the scaler port
  task automatic read_back(input int run);
    int acc_errors, acc_reads;
    acc_errors = 0;
    acc_reads = 0;
    fork
      begin
        for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
          @(negedge clk);
          rd_en = 1'b1;
          rd_bank = 1'b1;
          rd_addr = 14'(voxel);
        end
        @(negedge clk);
        rd_en = 1'b0;
      end
      begin
        while (acc_reads < STEP_VOXELS) begin
          @(posedge clk);
          if (rd_valid) begin
            if (rd_data != expected_acc[run][acc_reads]) begin
              acc_errors++;
              if (acc_errors <= 3)
                $display("FAIL run %0d accumulator %0d: %h expected %h", run, acc_reads, rd_data,
                         expected_acc[run][acc_reads]);
            end
            acc_reads++;
          end
        end
      end
    join
    check(acc_errors == 0, $sformatf("run %0d has %0d wrong accumulator words", run, acc_errors));
  endtask

  initial begin
    string directory;

    passed = 0;
    failed = 0;
    cycle = 0;
    steps_done = 0;
    shifted_misses = 0;
    rst_n = 1'b0;
    checking = 1'b0;
    step_start = 1'b0;
    step_first = 1'b0;
    step_bank = 1'b0;
    step_half = 1'b0;
    rd_en = 1'b0;
    rd_bank = 1'b0;
    rd_addr = '0;
    win_half = 1'b0;
    win_vpar = 1'b0;
    win_rowpair = '0;
    win_colpair = '0;
    win_data = '0;
    for (int index = 0; index < LANES; index++) begin
      win_we[index] = 1'b0;
      view_valid[index] = 1'b0;
      cos_term[index] = '0;
      sin_term[index] = '0;
      u_org[index] = '0;
      v_org[index] = '0;
      u_origin[index] = '0;
      v_origin[index] = '0;
      stream_count[index] = 0;
      contrib_errors[index] = 0;
      miss_errors[index] = 0;
      gap_errors[index] = 0;
      latency_errors[index] = 0;
      shifted[index] = 1'b0;
    end
    if (!$value$plusargs("shift_columns=%d", shift_columns))
      shift_columns = 10'(WINDOW_COLUMNS);
    if (!$value$plusargs("step=%s", directory))
      $fatal(1, "no +step= directory given");
    read_step(directory);
    if ($isunknown(params[9 + 7 * LANES - 1]))
      $fatal(1, "params.memh in %s is short", directory);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge clk);
    for (int voxel = 0; voxel < STEP_VOXELS; voxel++)
      preload[voxel] = model_first ? $urandom : acc_in[voxel];
    ->preload_bank;

    // the model step from half 0 while random words go into half 1, then the real window into half 1
    // and the same step again from there, accumulating onto the first
    for (int index = 0; index < LANES; index++)
      write_window(index, 1'b0, 1'b0);
    start_step(0, 1'b0, model_first);
    for (int index = 0; index < LANES; index++)
      write_window(index, 1'b1, 1'b1);
    for (int index = 0; index < LANES; index++)
      write_window(index, 1'b1, 1'b0);
    wait (steps_done == 1);
    read_back(0);
    start_step(1, 1'b1, 1'b0);
    wait (steps_done == 2);
    repeat (LANE_LATENCY + 40) @(negedge clk);
    read_back(1);

    // the first four lanes again with their windows moved away
    for (int index = 0; index < LANES; index++)
      shifted[index] = index < 4 && lane_valid[index];
    start_step(SHIFT_RUN, 1'b0, 1'b0);
    wait (steps_done == RUNS);
    repeat (LANE_LATENCY + 40) @(negedge clk);
    check(shifted_misses > 0, "the moved windows produced no voxel to check for a miss");
    $display("moved windows: %0d voxels checked for a miss", shifted_misses);

    for (int index = 0; index < LANES; index++) begin
      check(stream_count[index] == RUNS * STEP_VOXELS,
            $sformatf("lane %0d gave %0d contributions", index, stream_count[index]));
      check(contrib_errors[index] == 0, $sformatf("lane %0d has %0d wrong contributions", index, contrib_errors[index]));
      check(miss_errors[index] == 0, $sformatf("lane %0d has %0d wrong miss flags", index, miss_errors[index]));
      check(gap_errors[index] == 0, $sformatf("lane %0d stream has %0d gaps", index, gap_errors[index]));
      check(latency_errors[index] == 0, $sformatf("lane %0d started %0d steps off LANE_LATENCY", index,
                                                  latency_errors[index]));
    end

    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "lane testbench timed out");
  end

endmodule
