module column_math_tb;
  import engine_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [17:0]                 r6;
  logic signed [31:0]          u0, v0;
  logic                        in_valid;
  logic [15:0]                 in_tag;
  logic signed [9:0]           x2, y2, z2_first;
  logic signed [17:0]          cos_term, sin_term;
  logic                        out_valid;
  logic [15:0]                 out_tag;
  logic signed [U_Q_WIDTH-1:0] u_q;
  logic [W16_WIDTH-1:0]        w16;
  logic signed [V18_WIDTH-1:0] v18_first;
  logic [M17_WIDTH:0]          v18_step;
  logic                        geometry_error;

  column_math #(.TAG_WIDTH(16)) dut (.*);

  typedef struct {
    longint u_q, w16, v18_first, v18_step;
    int     error;
  } expected_t;

  expected_t expected [$];
  int passed = 0;
  int failed = 0;
  int issued = 0;
  int latency_errors = 0;
  int cycle = 0;
  int issue_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  // compare in order of issue
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      expected_t want;
      bit ok;
      if (expected.size() == 0) begin
        $display("FAIL output with nothing expected");
        failed++;
      end else begin
        want = expected.pop_front();
        if (cycle - issue_cycle.pop_front() != COLUMN_MATH_LATENCY)
          latency_errors++;
        ok = int'(geometry_error) == want.error;
        if (want.error == 0)
          ok = ok && longint'(u_q) == want.u_q && longint'(w16) == want.w16 &&
               longint'(v18_first) == want.v18_first && longint'(v18_step) == want.v18_step;
        if (ok)
          passed++;
        else begin
          failed++;
          if (failed <= 10)
            $display("FAIL tag %0d: u_q %0d/%0d w16 %0d/%0d v18_first %0d/%0d v18_step %0d/%0d error %0d/%0d",
                     out_tag, u_q, want.u_q, w16, want.w16, v18_first, want.v18_first,
                     v18_step, want.v18_step, geometry_error, want.error);
        end
      end
    end
  end

  initial begin
    string path;
    int file, count;
    int vx2, vy2, vz2, vc, vs, vu0, vv0;
    longint vr6;
    expected_t want;

    in_valid = 1'b0;
    in_tag = '0;
    {x2, y2, z2_first, cos_term, sin_term, r6, u0, v0} = '0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one column per cycle, draining whenever the run constants change
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d\n", vx2, vy2, vz2, vc, vs, vr6, vu0, vv0,
                      want.u_q, want.w16, want.v18_first, want.v18_step, want.error);
      if (count != 13) begin
        if (count > 0)
          $fatal(1, "unparsed vector line after %0d vectors", issued);
        break;
      end
      if (issued > 0 && (18'(vr6) != r6 || vu0 != u0 || vv0 != v0)) begin
        in_valid <= 1'b0;
        repeat (COLUMN_MATH_LATENCY + 2) @(posedge clk);
      end
      r6 <= 18'(vr6);
      u0 <= vu0;
      v0 <= vv0;
      x2 <= 10'(vx2);
      y2 <= 10'(vy2);
      z2_first <= 10'(vz2);
      cos_term <= 18'(vc);
      sin_term <= 18'(vs);
      in_valid <= 1'b1;
      in_tag <= 16'(issued);
      expected.push_back(want);
      issue_cycle.push_back(cycle);
      issued++;
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (COLUMN_MATH_LATENCY + 4) @(posedge clk);

    if (issued == 0) begin
      $display("FAIL no vectors read from %s", path);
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
