module coord_unit
  import engine_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [17:0]                  r6,

  input  logic                         step_start,
  input  logic signed [TERM_WIDTH-1:0] cos_term,
  input  logic signed [TERM_WIDTH-1:0] sin_term,
  input  logic [19:0]                  u_origin,
  input  logic [19:0]                  v_origin,
  input  logic signed [9:0]            x2_base,
  input  logic signed [9:0]            y2_base,
  input  logic signed [9:0]            z2_base,
  output logic                         busy,

  output logic                         column_valid,
  output logic signed [U_Q_WIDTH-1:0]  u_q,
  output logic [W16_WIDTH-1:0]         w16,
  output logic signed [V23_WIDTH-1:0]  v23_first,
  output logic [M22_WIDTH:0]           v23_step
);

  // step registers
  logic signed [TERM_WIDTH-1:0] cos_step, sin_step;
  logic signed [9:0]            x2_step, y2_step, z2_step;
  logic [19:0]                  u_origin_step, v_origin_step;

  // the fetch engine reloads its per-lane origin while this step still runs, so only the step
  // registers may feed the columns
  always_ff @(posedge clk) begin
    if (step_start) begin
      cos_step <= cos_term;
      sin_step <= sin_term;
      u_origin_step <= u_origin;
      v_origin_step <= v_origin;
      x2_step <= x2_base;
      y2_step <= y2_base;
      z2_step <= z2_base;
    end
  end

  // column sequence, one column every COLUMN_CYCLES from the cycle after step_start
  logic [3:0] phase;
  logic       issuing, issue;
  logic [9:0] column;
  logic [2:0] in_flight;

  assign issue = issuing && phase == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      issuing <= 1'b0;
      column <= '0;
      in_flight <= '0;
    end else begin
      phase <= step_start ? 4'd0 : phase + 4'd1;
      in_flight <= in_flight + 3'(issue) - 3'(column_valid);
      if (step_start) begin
        issuing <= 1'b1;
        column <= '0;
      end else if (issue) begin
        column <= column + 10'd1;
        if (column == 10'(TILE_COLUMNS - 1))
          issuing <= 1'b0;
      end
    end
  end

  assign busy = issuing || in_flight != '0;

  // shared column arithmetic, the same as the fetch engine's window bound
  logic signed [9:0] column_x2, column_y2;

  assign column_x2 = x2_step + 10'({column[4:0], 1'b0});
  assign column_y2 = y2_step + 10'({column[9:5], 1'b0});

  // interior columns are never checked against the geometry, the window bound checks the corners
  /* verilator lint_off UNUSEDSIGNAL */
  logic geometry_error;
  logic out_tag;
  /* verilator lint_on UNUSEDSIGNAL */

`ifdef PLANT_NEXT_ORIGIN
  // planted fault: the last three columns of a step take the fetch engine's live origin, which by
  // then holds the next step's
  logic late_column;

  assign late_column = column >= 10'(TILE_COLUMNS - 3);
`endif

  column_math #(.TAG_WIDTH(1)) arithmetic (
    .clk            (clk),
    .rst_n          (rst_n),
    .r6             (r6),
    .in_valid       (issue),
    .in_tag         (1'b0),
    .x2             (column_x2),
    .y2             (column_y2),
    .z2_first       (z2_step),
    .cos_term       (cos_step),
    .sin_term       (sin_step),
`ifdef PLANT_NEXT_ORIGIN
    .u_origin       (late_column ? u_origin : u_origin_step),
    .v_origin       (late_column ? v_origin : v_origin_step),
`else
    .u_origin       (u_origin_step),
    .v_origin       (v_origin_step),
`endif
    .out_valid      (column_valid),
    .out_tag        (out_tag),
    .u_q            (u_q),
    .w16            (w16),
    .v23_first      (v23_first),
    .v23_step       (v23_step),
    .geometry_error (geometry_error)
  );

endmodule
