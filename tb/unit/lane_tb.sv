module lane_tb;
  import engine_pkg::*;

  localparam int GROUPS = 2;
  localparam int SAMPLES = WINDOW_COLUMNS * WINDOW_ROWS;

  logic clk;
  logic rst_n;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // run constants and step inputs
  logic [17:0]        r6;
  logic signed [31:0] u0, v0;
  logic [8:0]         nu, nv;
  logic               step_start, step_first, step_bank;
  logic               view_valid [LANES];
  logic signed [17:0] cos_term [LANES];
  logic signed [17:0] sin_term [LANES];
  logic signed [9:0]  x2_base, y2_base, z2_base;
  logic signed [9:0]  u_org [LANES];
  logic signed [9:0]  v_org [LANES];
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
      .u0              (u0),
      .v0              (v0),
      .nu              (nu),
      .nv              (nv),
      .step_start      (step_start),
      .step_view_valid (view_valid[index]),
      .cos_term        (cos_term[index]),
      .sin_term        (sin_term[index]),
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

  // vectors
  int          window_sample [GROUPS][LANES][SAMPLES];
  int          expected_contrib [GROUPS][LANES][STEP_VOXELS];
  bit          expected_miss [GROUPS][LANES][STEP_VOXELS];
  bit          group_valid [GROUPS][LANES];
  int          group_cos [GROUPS][LANES];
  int          group_sin [GROUPS][LANES];
  int          group_u_org [GROUPS][LANES];
  int          group_v_org [GROUPS][LANES];
  int unsigned expected_acc [GROUPS][STEP_VOXELS];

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

  task automatic read_vectors(input string path);
    int file, count, value, miss, first_valid;
    int unsigned word;
    int h_r6, h_u0, h_v0, h_nu, h_nv, h_x2, h_y2, h_z2;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    count = $fscanf(file, "%d %d %d %d %d %d %d %d\n", h_r6, h_u0, h_v0, h_nu, h_nv, h_x2, h_y2, h_z2);
    if (count != 8)
      $fatal(1, "unparsed header in %s", path);
    r6 = 18'(h_r6);
    u0 = h_u0;
    v0 = h_v0;
    nu = 9'(h_nu);
    nv = 9'(h_nv);
    x2_base = 10'(h_x2);
    y2_base = 10'(h_y2);
    z2_base = 10'(h_z2);
    for (int group = 0; group < GROUPS; group++) begin
      for (int index = 0; index < LANES; index++) begin
        count = $fscanf(file, "%d %d %d %d %d\n", first_valid, group_cos[group][index], group_sin[group][index],
                        group_u_org[group][index], group_v_org[group][index]);
        if (count != 5)
          $fatal(1, "unparsed lane line in %s", path);
        group_valid[group][index] = first_valid != 0;
        for (int sample = 0; sample < SAMPLES; sample++) begin
          if ($fscanf(file, "%d\n", value) != 1)
            $fatal(1, "unparsed window sample in %s", path);
          window_sample[group][index][sample] = value;
        end
        for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
          if ($fscanf(file, "%d %d\n", value, miss) != 2)
            $fatal(1, "unparsed contribution in %s", path);
          expected_contrib[group][index][voxel] = value;
          expected_miss[group][index][voxel] = miss != 0;
        end
      end
      for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
        if ($fscanf(file, "%d\n", word) != 1)
          $fatal(1, "unparsed accumulator word in %s", path);
        expected_acc[group][voxel] = word;
      end
    end
    $fclose(file);
  endtask

  // one lane's window into one half, as the fetch broadcast writes it
  task automatic write_window(input int group, input int index, input bit half);
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int pair = 0; pair < WINDOW_COLUMNS / 2; pair++) begin
        @(negedge clk);
        foreach (win_we[other])
          win_we[other] = other == index;
        win_half = half;
        win_vpar = row[0];
        win_rowpair = 4'(row >> 1);
        win_colpair = 5'(pair);
        win_data = {16'(window_sample[group][index][row * WINDOW_COLUMNS + 2 * pair + 1]),
                    16'(window_sample[group][index][row * WINDOW_COLUMNS + 2 * pair])};
      end
    end
    @(negedge clk);
    foreach (win_we[other])
      win_we[other] = 1'b0;
  endtask

  int steps_done;

  always @(posedge clk)
    if (rst_n && step_done)
      steps_done++;

  // per-lane stream checks
  int start_cycle [GROUPS];
  int stream_count [LANES];
  int stream_group [LANES];
  int stream_first [LANES];
  int stream_last [LANES];
  int contrib_errors [LANES];
  int miss_errors [LANES];
  int gap_errors [LANES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int index = 0; index < LANES; index++) begin
      if (rst_n && contrib_valid[index]) begin
        automatic int group = stream_group[index];
        automatic int voxel = stream_count[index] % STEP_VOXELS;
        if (voxel == 0)
          stream_first[index] = cycle;
        else if (stream_last[index] != cycle - 1)
          gap_errors[index]++;
        stream_last[index] = cycle;
        if (group < GROUPS) begin
          if (int'(contrib[index]) != expected_contrib[group][index][voxel]) begin
            contrib_errors[index]++;
            if (contrib_errors[index] <= 3)
              $display("FAIL group %0d lane %0d voxel %0d contrib %0d expected %0d", group, index, voxel,
                       contrib[index], expected_contrib[group][index][voxel]);
          end
          if (window_miss[index] != expected_miss[group][index][voxel])
            miss_errors[index]++;
        end
        stream_count[index]++;
        if (voxel == STEP_VOXELS - 1)
          stream_group[index]++;
      end
    end
  end

  // one step on all lanes
  task automatic start_step(input int group, input bit half);
    wait (idle[0]);
    @(negedge clk);
    for (int index = 0; index < LANES; index++) begin
      view_valid[index] = group_valid[group][index];
      cos_term[index] = 18'(group_cos[group][index]);
      sin_term[index] = 18'(group_sin[group][index]);
      u_org[index] = 10'(group_u_org[group][index]);
      v_org[index] = 10'(group_v_org[group][index]);
    end
    step_half = half;
    step_first = group == 0;
    step_bank = 1'b1;
    step_start = 1'b1;
    start_cycle[group] = cycle;
    @(negedge clk);
    step_start = 1'b0;
  endtask

  initial begin
    string path;
    int acc_errors, acc_reads;

    passed = 0;
    failed = 0;
    cycle = 0;
    steps_done = 0;
    rst_n = 1'b0;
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
      stream_count[index] = 0;
      stream_group[index] = 0;
      contrib_errors[index] = 0;
      miss_errors[index] = 0;
      gap_errors[index] = 0;
    end
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    read_vectors(path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // first windows, then the second windows written while the first step runs
    for (int index = 0; index < LANES; index++)
      write_window(0, index, 1'b0);
    start_step(0, 1'b0);
    for (int index = 0; index < LANES; index++)
      write_window(1, index, 1'b1);
    start_step(1, 1'b1);
    wait (steps_done == GROUPS);
    repeat (LANE_LATENCY + 40) @(negedge clk);

    for (int index = 0; index < LANES; index++) begin
      check(stream_count[index] == GROUPS * STEP_VOXELS,
            $sformatf("lane %0d gave %0d contributions", index, stream_count[index]));
      check(contrib_errors[index] == 0, $sformatf("lane %0d has %0d wrong contributions", index, contrib_errors[index]));
      check(miss_errors[index] == 0, $sformatf("lane %0d has %0d wrong miss flags", index, miss_errors[index]));
      check(gap_errors[index] == 0, $sformatf("lane %0d stream has %0d gaps", index, gap_errors[index]));
      check(stream_first[index] - start_cycle[1] == LANE_LATENCY,
            $sformatf("lane %0d latency %0d", index, stream_first[index] - start_cycle[1]));
    end

    // read the bank back and compare with the model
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
            if (rd_data != expected_acc[GROUPS-1][acc_reads]) begin
              acc_errors++;
              if (acc_errors <= 3)
                $display("FAIL accumulator %0d: %0d expected %0d", acc_reads, rd_data, expected_acc[GROUPS-1][acc_reads]);
            end
            acc_reads++;
          end
        end
      end
    join
    check(acc_errors == 0, $sformatf("%0d wrong accumulator words", acc_errors));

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
