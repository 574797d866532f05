module lane_coord_tb;
  import engine_pkg::*;

  localparam int STEPS = 24;

  logic clk;
  logic rst_n;
  logic checking;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [17:0]                  r6;
  logic                         step_start;
  logic signed [TERM_WIDTH-1:0] cos_term, sin_term;
  logic [19:0]                  u_origin, v_origin;
  logic signed [9:0]            x2_base, y2_base, z2_base;
  logic                         busy;
  logic                         column_valid;
  logic signed [U_Q_WIDTH-1:0]  u_q;
  logic [W16_WIDTH-1:0]         w16;
  logic signed [V23_WIDTH-1:0]  v23_first;
  logic [M22_WIDTH:0]           v23_step;

  coord_unit dut (.*);

  // the column arithmetic written out again in 64-bit integers, apart from the unit's own column_math
  typedef struct {
    longint u_q;
    longint w16;
    longint v23_first;
    longint v23_step;
    bit     error;
  } column_t;

  function automatic longint seed_value(int entry);
    longint q = 64'(2049 + 2 * entry);
    return ((64'sd1 <<< 29) + q) / (2 * q);
  endfunction

  function automatic column_t reference_column(int x2, int y2, int z2_first);
    column_t column;
    longint dq, tq, distance, normal, y0, e1, y1, m22;
    int     exponent;
    dq = longint'(x2) * longint'(cos_term) + longint'(y2) * longint'(sin_term);
    tq = longint'(y2) * longint'(cos_term) - longint'(x2) * longint'(sin_term);
    distance = (longint'(r6) <<< 17) - dq;
    column.error = distance < (64'sd1 <<< 22);
    if (column.error)
      return column;
    exponent = 22;
    for (int bit_index = 23; bit_index < 40; bit_index++)
      if (distance >= (64'sd1 <<< bit_index))
        exponent = bit_index;
    normal = exponent >= 23 ? distance >>> (exponent - 23) : distance <<< 1;
    y0 = seed_value(int'((normal >>> 13) & 1023));
    e1 = ((64'sd1 <<< 41) - normal * y0 + 512) >>> 10;
    y1 = (y0 * e1 + 65536) >>> 17;
    m22 = (longint'(r6) * y1 + (64'sd1 <<< (exponent - 10))) >>> (exponent - 9);
    column.w16 = (m22 * m22 + (64'sd1 <<< 27)) >>> 28;
    column.error = m22 >= (64'sd1 <<< 23) || column.w16 >= (64'sd1 <<< 17);
    column.u_q = longint'(u_origin) + ((m22 * tq + (64'sd1 <<< 32)) >>> 33);
    column.v23_first = (longint'(v_origin) <<< 11) + m22 * z2_first + 1024;
    column.v23_step = 2 * m22;
    return column;
  endfunction

  column_t want [TILE_COLUMNS];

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
    if (checking && column_valid) begin
      if (columns_seen == 0)
        first_column_cycle = cycle;
      else if (cycle - last_column_cycle != COLUMN_VOXELS)
        spacing_errors++;
      last_column_cycle = cycle;
      if (!want[columns_seen].error &&
          (longint'(u_q) != want[columns_seen].u_q || longint'(w16) != want[columns_seen].w16 ||
           longint'(v23_first) != want[columns_seen].v23_first ||
           longint'(v23_step) != want[columns_seen].v23_step)) begin
        column_errors++;
        if (column_errors <= 5)
          $display("FAIL column %0d: u_q %0d/%0d w16 %0d/%0d v23_first %0d/%0d v23_step %0d/%0d", columns_seen,
                   u_q, want[columns_seen].u_q, w16, want[columns_seen].w16, v23_first,
                   want[columns_seen].v23_first, v23_step, want[columns_seen].v23_step);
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
    {cos_term, sin_term, x2_base, y2_base, z2_base, r6, u_origin, v_origin} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int step = 0; step < STEPS; step++) begin
      // step inputs, the later steps with random bases and angles over the whole circle
      angle = 2.0 * 3.14159265358979 * $urandom_range(0, 9999) / 10000.0;
      radius = step < 4 ? 832.0 : 200.0 + $urandom_range(0, 1800);
      r6 = 18'($rtoi(radius * 64.0));
      u_origin = 20'($urandom_range(0, (1 << 20) - 1));
      v_origin = 20'($urandom_range(0, (1 << 20) - 1));
      if (step == 4) begin
        u_origin = '1;
        v_origin = '1;
      end
      cos_term = TERM_WIDTH'($rtoi($cos(angle) * 4194303.0));
      sin_term = TERM_WIDTH'($rtoi($sin(angle) * 4194303.0));
      if (step == 1)
        sin_term = '0;
      if (step == 2)
        cos_term = -(TERM_WIDTH'(1) <<< 22) + TERM_WIDTH'(1);
      x2_base = 10'(2 * 32 * $urandom_range(0, 7) - 255);
      y2_base = 10'(2 * 32 * $urandom_range(0, 7) - 255);
      z2_base = 10'(2 * 16 * $urandom_range(0, 15) - 255);
      if (step == 3) begin
        x2_base = -10'sd255;
        y2_base = -10'sd255;
      end

      // reference columns
      for (int column = 0; column < TILE_COLUMNS; column++)
        want[column] = reference_column(int'(x2_base) + 2 * (column % 32), int'(y2_base) + 2 * (column / 32),
                                        int'(z2_base));
      @(negedge clk);

      // the unit under test
      columns_seen = 0;
      column_errors = 0;
      spacing_errors = 0;
      step_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      step_start = 1'b0;

      // the fetch engine loads the next view's inputs while a step runs, and the unit must not see them
      cos_term = TERM_WIDTH'($urandom);
      sin_term = TERM_WIDTH'($urandom);
      x2_base = 10'($urandom);
      y2_base = 10'($urandom);
      z2_base = 10'($urandom);
      u_origin = 20'($urandom);
      v_origin = 20'($urandom);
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
