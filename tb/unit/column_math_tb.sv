module column_math_tb;
  import engine_pkg::*;

  logic clk;
  logic rst_n;
  logic checking;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [17:0]                 r6;
  logic                        in_valid;
  logic [15:0]                 in_tag;
  logic signed [9:0]           x2, y2, z2_first;
  logic signed [TERM_WIDTH-1:0] cos_term, sin_term;
  logic [19:0]                 u_origin, v_origin;
  logic                        out_valid;
  logic [15:0]                 out_tag;
  logic signed [U_Q_WIDTH-1:0] u_q;
  logic [W16_WIDTH-1:0]        w16;
  logic signed [V23_WIDTH-1:0] v23_first;
  logic [M22_WIDTH:0]          v23_step;
  logic                        geometry_error;

  column_math #(.TAG_WIDTH(16)) dut (.*);

  typedef struct {
    logic [31:0] u_q;
    logic [47:0] w16;
    logic [63:0] v23_first;
    logic [63:0] v23_step;
    logic        error;
    int          issued;
  } expected_t;

  expected_t expected [$];
  int passed;
  int failed;
  int latency_errors;

  // outputs in order of issue
  always @(posedge clk)
    cycle <= cycle + 1;

  initial forever begin
    @(posedge clk);
    if (checking && out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL output with nothing expected");
        failed++;
      end else begin
        automatic expected_t want = expected.pop_front();
        automatic bit ok = geometry_error == want.error && u_q[32] == u_q[31];
        if (cycle - want.issued != COLUMN_MATH_LATENCY)
          latency_errors++;
        if (!want.error)
          ok = ok && u_q[31:0] == want.u_q && 48'(w16) == want.w16 &&
               v23_first == want.v23_first[V23_WIDTH-1:0] && 64'(v23_step) == want.v23_step;
        if (ok)
          passed++;
        else begin
          failed++;
          if (failed <= 10)
            $display("FAIL vector %0d: u_q %h/%h w16 %h/%h v23_first %h/%h v23_step %h/%h error %0d/%0d",
                     out_tag, u_q[31:0], want.u_q, w16, want.w16, v23_first, want.v23_first[V23_WIDTH-1:0],
                     v23_step, want.v23_step, geometry_error, want.error);
        end
      end
    end
  end

  initial begin
    string path, line;
    int file, count, vectors;
    logic [9:0]  vector_x2, vector_y2, vector_z2;
    logic [TERM_WIDTH-1:0] vector_cos, vector_sin;
    logic [17:0] vector_r6;
    logic [31:0] vector_u0, vector_v0;
    // intermediate fields of the vector line, covered by the outputs
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] depth, lateral, distance, exponent, normal, seed, factor, reciprocal, m22;
    /* verilator lint_on UNUSEDSIGNAL */
    expected_t   want;

    passed = 0;
    failed = 0;
    latency_errors = 0;
    cycle = 0;
    vectors = 0;
    rst_n = 1'b0;
    checking = 1'b0;
    in_valid = 1'b0;
    in_tag = '0;
    {x2, y2, z2_first, cos_term, sin_term, r6, u_origin, v_origin} = '0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // one column every COLUMN_CYCLES, draining only when r6 changes
    while ($fgets(line, file) != 0) begin
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      vector_x2, vector_y2, vector_z2, vector_cos, vector_sin, vector_r6, vector_u0, vector_v0,
                      depth, lateral, distance, exponent, normal, seed, factor, reciprocal, m22,
                      want.w16, want.u_q, want.v23_first, want.v23_step, want.error);
      if (count != 22)
        $fatal(1, "unparsed vector line %0d: %s", vectors + 1, line);
      if (vector_u0 >= 32'h100000 || vector_v0 >= 32'h100000)
        $fatal(1, "vector line %0d has an origin outside [0, 2^20): %h %h", vectors + 1, vector_u0, vector_v0);
      if (vectors > 0 && vector_r6 != r6) begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat (COLUMN_MATH_LATENCY + 2) @(negedge clk);
      end else begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat (COLUMN_CYCLES - 1) @(negedge clk);
      end
      r6 = vector_r6;
      u_origin = vector_u0[19:0];
      v_origin = vector_v0[19:0];
      x2 = vector_x2;
      y2 = vector_y2;
      z2_first = vector_z2;
      cos_term = vector_cos;
      sin_term = vector_sin;
      in_valid = 1'b1;
      in_tag = 16'(vectors);
      want.issued = cycle;
      expected.push_back(want);
      vectors++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (COLUMN_MATH_LATENCY + 4) @(negedge clk);

    if (vectors == 0) begin
      $display("FAIL no vectors in %s", path);
      failed++;
    end
    if (expected.size() != 0) begin
      $display("FAIL %0d columns never came out", expected.size());
      failed += expected.size();
    end
    if (latency_errors != 0) begin
      $display("FAIL %0d outputs at the wrong latency", latency_errors);
      failed++;
    end
    $display("column_math: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "column_math failed");
    $finish;
  end

endmodule
