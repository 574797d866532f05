module lane_coord_tb;
  import engine_pkg::*;

  localparam int STEPS = 24;

  logic clk;
  logic rst_n;
  logic checking;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [17:0]                 r6;
  logic signed [31:0]          u0, v0;
  logic                        step_start;
  logic signed [17:0]          cos_term, sin_term;
  logic signed [9:0]           x2_base, y2_base, z2_base;
  logic                        busy;
  logic                        column_valid;
  logic signed [U_Q_WIDTH-1:0] u_q;
  logic [W16_WIDTH-1:0]        w16;
  logic signed [V18_WIDTH-1:0] v18_first;
  logic [M17_WIDTH:0]          v18_step;

  coord_unit dut (.*);

  // the pipelined column_math as reference, one column per cycle
  logic                        reference_in_valid;
  logic [9:0]                  reference_in_tag;
  logic signed [9:0]           reference_x2, reference_y2;
  logic                        reference_valid;
  logic [9:0]                  reference_tag;
  logic signed [U_Q_WIDTH-1:0] reference_u_q;
  logic [W16_WIDTH-1:0]        reference_w16;
  logic signed [V18_WIDTH-1:0] reference_v18_first;
  logic [M17_WIDTH:0]          reference_v18_step;
  logic                        reference_error;

  column_math #(.TAG_WIDTH(10)) reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .r6             (r6),
    .u0             (u0),
    .v0             (v0),
    .in_valid       (reference_in_valid),
    .in_tag         (reference_in_tag),
    .x2             (reference_x2),
    .y2             (reference_y2),
    .z2_first       (z2_base),
    .cos_term       (cos_term),
    .sin_term       (sin_term),
    .out_valid      (reference_valid),
    .out_tag        (reference_tag),
    .u_q            (reference_u_q),
    .w16            (reference_w16),
    .v18_first      (reference_v18_first),
    .v18_step       (reference_v18_step),
    .geometry_error (reference_error)
  );

  logic signed [U_Q_WIDTH-1:0] want_u_q [TILE_COLUMNS];
  logic [W16_WIDTH-1:0]        want_w16 [TILE_COLUMNS];
  logic signed [V18_WIDTH-1:0] want_v18_first [TILE_COLUMNS];
  logic [M17_WIDTH:0]          want_v18_step [TILE_COLUMNS];
  bit                          want_error [TILE_COLUMNS];

  int passed;
  int failed;
  int cycle;
  int columns_seen;
  int column_errors;
  int spacing_errors;
  int first_column_cycle;
  int last_column_cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial forever begin
    @(posedge clk);
    if (reference_valid) begin
      want_u_q[reference_tag] = reference_u_q;
      want_w16[reference_tag] = reference_w16;
      want_v18_first[reference_tag] = reference_v18_first;
      want_v18_step[reference_tag] = reference_v18_step;
      want_error[reference_tag] = reference_error;
    end
    if (checking && column_valid) begin
      if (columns_seen == 0)
        first_column_cycle = cycle;
      else if (cycle - last_column_cycle != COLUMN_VOXELS)
        spacing_errors++;
      last_column_cycle = cycle;
      if (!want_error[columns_seen] &&
          (u_q != want_u_q[columns_seen] || w16 != want_w16[columns_seen] ||
           v18_first != want_v18_first[columns_seen] || v18_step != want_v18_step[columns_seen])) begin
        column_errors++;
        if (column_errors <= 5)
          $display("FAIL column %0d: u_q %0d/%0d w16 %0d/%0d v18_first %0d/%0d v18_step %0d/%0d", columns_seen,
                   u_q, want_u_q[columns_seen], w16, want_w16[columns_seen], v18_first,
                   want_v18_first[columns_seen], v18_step, want_v18_step[columns_seen]);
      end
      columns_seen++;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    int start_cycle;
    real angle, radius;

    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    checking = 1'b0;
    step_start = 1'b0;
    reference_in_valid = 1'b0;
    reference_in_tag = '0;
    reference_x2 = '0;
    reference_y2 = '0;
    {cos_term, sin_term, x2_base, y2_base, z2_base, r6, u0, v0} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int step = 0; step < STEPS; step++) begin
      // step inputs, the later steps with random bases and angles over the whole circle
      angle = 2.0 * 3.14159265358979 * $urandom_range(0, 9999) / 10000.0;
      radius = step < 4 ? 832.0 : 200.0 + $urandom_range(0, 1800);
      r6 = 18'($rtoi(radius * 64.0));
      u0 = 32'($urandom_range(0, 2000000)) - 32'sd500000;
      v0 = 32'($urandom_range(0, 2000000)) - 32'sd500000;
      cos_term = 18'($rtoi($cos(angle) * 131071.0));
      sin_term = 18'($rtoi($sin(angle) * 131071.0));
      if (step == 1)
        sin_term = 18'sd0;
      if (step == 2)
        cos_term = -18'sd131071;
      x2_base = 10'(2 * 32 * $urandom_range(0, 7) - 255);
      y2_base = 10'(2 * 32 * $urandom_range(0, 7) - 255);
      z2_base = 10'(2 * 16 * $urandom_range(0, 15) - 255);
      if (step == 3) begin
        x2_base = -10'sd255;
        y2_base = -10'sd255;
      end

      // reference columns
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        @(negedge clk);
        reference_in_valid = 1'b1;
        reference_in_tag = 10'(column);
        reference_x2 = x2_base + 10'(2 * (column % 32));
        reference_y2 = y2_base + 10'(2 * (column / 32));
      end
      @(negedge clk);
      reference_in_valid = 1'b0;
      repeat (COLUMN_MATH_LATENCY + 2) @(negedge clk);

      // the unit under test
      columns_seen = 0;
      column_errors = 0;
      spacing_errors = 0;
      step_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      step_start = 1'b0;
      @(negedge clk);
      while (busy)
        @(negedge clk);
      check(columns_seen == TILE_COLUMNS, $sformatf("step %0d gave %0d columns", step, columns_seen));
      check(column_errors == 0, $sformatf("step %0d has %0d wrong columns", step, column_errors));
      check(spacing_errors == 0, $sformatf("step %0d has %0d columns off the 16-cycle grid", step, spacing_errors));
      check(first_column_cycle - start_cycle == COORD_LATENCY,
            $sformatf("step %0d first column after %0d cycles", step, first_column_cycle - start_cycle));
    end

    $display("coord_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "coord_unit failed");
    $finish;
  end

endmodule
