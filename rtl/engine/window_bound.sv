module window_bound
  import engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic abort,

  // one step: group and tile corner bases
  input  logic start,
  input  logic [5:0] group,
  input  logic signed [9:0] x2_base,
  input  logic signed [9:0] y2_base,
  input  logic signed [9:0] z2_base,
  input  logic [8:0] n_views,
  input  logic [17:0] r6,

  // term table read, one cycle latency
  output logic term_read,
  output logic [8:0] term_view,
  input  logic signed [TERM_WIDTH-1:0] term_cos,
  input  logic signed [TERM_WIDTH-1:0] term_sin,
  input  logic [19:0] term_u_origin,
  input  logic [19:0] term_v_origin,

  // one result per lane, in lane order
  output logic result_valid,
  output logic [2:0] result_lane,
  output logic result_view_valid,
  output logic signed [TERM_WIDTH-1:0] result_cos,
  output logic signed [TERM_WIDTH-1:0] result_sin,
  output logic [19:0] result_u_origin,
  output logic [19:0] result_v_origin,
  output logic signed [23:0] result_u_org,
  output logic signed [23:0] result_v_org,
  output logic [1:0] result_status,
  output logic done
);

  localparam logic signed [33:0] MARGIN = 34'sd32;

  // feed: term read, then the four corner columns of the lane, one every COLUMN_CYCLES
  logic feeding;
  logic [2:0] feed_lane;
  logic [5:0] feed_phase;
  logic [5:0] feed_group;
  logic signed [9:0] x2_first, y2_first, z2_first;
  logic feed_view_valid;
  logic signed [TERM_WIDTH-1:0] feed_cos, feed_sin;
  logic [19:0] feed_u_origin, feed_v_origin;
  logic [8:0] view;

  assign view = {feed_group, feed_lane};

  always_ff @(posedge clk) begin
    if (start) begin
      feed_group <= group;
      x2_first <= x2_base;
      y2_first <= y2_base;
      z2_first <= z2_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_lane <= '0;
      feed_phase <= '0;
    end else if (abort) begin
      feeding <= 1'b0;
      feed_lane <= '0;
      feed_phase <= '0;
    end else if (start) begin
      feeding <= 1'b1;
      feed_lane <= '0;
      feed_phase <= '0;
    end else if (feeding) begin
      feed_phase <= feed_phase + 6'd1;
      if (feed_phase == 6'd63) begin
        feed_lane <= feed_lane + 3'd1;
        if (feed_lane == 3'd7) feeding <= 1'b0;
      end
    end
  end

  assign term_read = feeding && feed_phase == 6'd0;
  assign term_view = view;

  always_ff @(posedge clk) begin
    if (feeding && feed_phase == 6'd0) feed_view_valid <= view < n_views;
    if (feeding && feed_phase == 6'd1) begin
      feed_cos <= term_cos;
      feed_sin <= term_sin;
      feed_u_origin <= term_u_origin;
      feed_v_origin <= term_v_origin;
    end
  end

  // corner columns, cx fastest
  logic column_valid;
  logic [5:0] column_tag;
  logic signed [9:0] column_x2, column_y2;
  logic signed [TERM_WIDTH-1:0] column_cos, column_sin;
  logic [19:0] column_u_origin, column_v_origin;
  logic [1:0] corner;
  logic corner_view_valid;

  assign corner = feed_phase[5:4];
  assign corner_view_valid = feed_view_valid;
  assign column_valid = feeding && feed_phase[3:0] == 4'd1;
  assign column_tag = {corner_view_valid, feed_lane, corner};
  assign column_x2 = corner[0] ? x2_first + 10'sd62 : x2_first;
  assign column_y2 = corner[1] ? y2_first + 10'sd62 : y2_first;
  assign column_cos = feed_phase == 6'd1 ? term_cos : feed_cos;
  assign column_sin = feed_phase == 6'd1 ? term_sin : feed_sin;

  // the origin is added at the last stages of the shared pipeline, where the previous view's
  // columns may still be, so every corner column carries its own view's origin
  assign column_u_origin = feed_phase == 6'd1 ? term_u_origin : feed_u_origin;
  assign column_v_origin = feed_phase == 6'd1 ? term_v_origin : feed_v_origin;

  // terms and origins ride along per lane for the lanes' own step parameters
  logic signed [TERM_WIDTH-1:0] lane_cos [8];
  logic signed [TERM_WIDTH-1:0] lane_sin [8];
  logic [19:0] lane_u_origin [8];
  logic [19:0] lane_v_origin [8];

  always_ff @(posedge clk)
    if (column_valid && corner == 2'd0) begin
      lane_cos[feed_lane] <= term_cos;
      lane_sin[feed_lane] <= term_sin;
      lane_u_origin[feed_lane] <= term_u_origin;
      lane_v_origin[feed_lane] <= term_v_origin;
    end

  logic out_valid;
  logic [5:0] out_tag;
  logic signed [U_Q_WIDTH-1:0] u_q;
  // the weight plays no part in the bound
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W16_WIDTH-1:0] w16;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [V23_WIDTH-1:0] v23_first;
  logic [M22_WIDTH:0] v23_step;
  logic geometry_error;

  column_math #(.TAG_WIDTH(6)) u_column (
    .clk(clk),
    .rst_n(rst_n),
    .r6(r6),
    .in_valid(column_valid),
    .in_tag(column_tag),
    .x2(column_x2),
    .y2(column_y2),
    .z2_first(z2_first),
    .cos_term(column_cos),
    .sin_term(column_sin),
    .u_origin(column_u_origin),
    .v_origin(column_v_origin),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .u_q(u_q),
    .w16(w16),
    .v23_first(v23_first),
    .v23_step(v23_step),
    .geometry_error(geometry_error)
  );

  // active from start until the last result, so returns after an abort are ignored
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else if (abort) active <= 1'b0;
    else if (start) active <= 1'b1;
    else if (done) active <= 1'b0;
  end

  // v at the top and bottom voxel of each corner column, over three stages to keep one carry
  // chain per stage
  logic valid_a, valid_b, valid_c;
  logic [5:0] tag_a, tag_b, tag_c;
  logic error_a, error_b, error_c;
  logic signed [33:0] u_a, u_b, u_c;
  logic signed [V23_WIDTH:0] v23_top_a;
  logic signed [28:0] v23_span_a;
  logic signed [33:0] v_top_b;
  logic signed [V23_WIDTH:0] v23_bottom_b;
  logic signed [33:0] v_bottom_b;
  logic signed [33:0] v_low_c, v_high_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_a <= out_valid && active && !abort;
      valid_b <= valid_a && !abort;
      valid_c <= valid_b && !abort;
    end
  end

  assign v_bottom_b = 34'(v23_bottom_b >>> 11);

  always_ff @(posedge clk) begin
    tag_a <= out_tag;
    error_a <= geometry_error;
    u_a <= 34'(u_q);
    v23_top_a <= (V23_WIDTH+1)'(v23_first);
    v23_span_a <= $signed({1'b0, v23_step, 4'd0}) - $signed({5'd0, v23_step});

    tag_b <= tag_a;
    error_b <= error_a;
    u_b <= u_a;
    v_top_b <= 34'(v23_top_a >>> 11);
    v23_bottom_b <= v23_top_a + (V23_WIDTH+1)'(v23_span_a);

    tag_c <= tag_b;
    error_c <= error_b;
    u_c <= u_b;
    v_low_c <= v_top_b < v_bottom_b ? v_top_b : v_bottom_b;
    v_high_c <= v_top_b < v_bottom_b ? v_bottom_b : v_top_b;
  end

  // hull of the four corners; the next lane's first corner comes COLUMN_CYCLES after the last one
  logic signed [33:0] u_min, u_max, v_min, v_max;
  logic any_error;
  logic hull_valid;
  logic [2:0] hull_lane;
  logic hull_view_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hull_valid <= 1'b0;
    else hull_valid <= valid_c && tag_c[1:0] == 2'd3 && !abort;
  end

  always_ff @(posedge clk) begin
    if (valid_c) begin
      if (tag_c[1:0] == 2'd0) begin
        u_min <= u_c;
        u_max <= u_c;
        v_min <= v_low_c;
        v_max <= v_high_c;
        any_error <= error_c;
      end else begin
        if (u_c < u_min) u_min <= u_c;
        if (u_c > u_max) u_max <= u_c;
        if (v_low_c < v_min) v_min <= v_low_c;
        if (v_high_c > v_max) v_max <= v_high_c;
        if (error_c) any_error <= 1'b1;
      end
    end
    hull_lane <= tag_c[4:2];
    hull_view_valid <= tag_c[5];
  end

  // margins, then origin and end
  logic margin_valid;
  logic [2:0] margin_lane;
  logic margin_view_valid;
  logic margin_error;
  logic signed [33:0] u_start, u_stop, v_start, v_stop;
  logic signed [23:0] u_org, u_end, v_org, v_end;
  logic edge_valid;
  logic [2:0] edge_lane;
  logic edge_view_valid;
  logic edge_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_valid <= 1'b0;
      edge_valid <= 1'b0;
    end else begin
      margin_valid <= hull_valid && active && !abort;
      edge_valid <= margin_valid && active && !abort;
    end
  end

  always_ff @(posedge clk) begin
    margin_lane <= hull_lane;
    margin_view_valid <= hull_view_valid;
    margin_error <= any_error;
    u_start <= u_min - MARGIN;
    u_stop <= u_max + MARGIN;
    v_start <= v_min - MARGIN;
    v_stop <= v_max + MARGIN;

    edge_lane <= margin_lane;
    edge_view_valid <= margin_view_valid;
    edge_error <= margin_error;
    u_org <= 24'({u_start >>> 13, 1'b0});
    u_end <= 24'(u_stop >>> 12) + 24'sd1;
    v_org <= 24'(v_start >>> 12);
    v_end <= 24'(v_stop >>> 12) + 24'sd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      result_valid <= edge_valid && active && !abort;
      done <= edge_valid && active && !abort && edge_lane == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    result_lane <= edge_lane;
    result_view_valid <= edge_view_valid;
    result_cos <= edge_view_valid ? lane_cos[edge_lane] : '0;
    result_sin <= edge_view_valid ? lane_sin[edge_lane] : '0;
    result_u_origin <= edge_view_valid ? lane_u_origin[edge_lane] : '0;
    result_v_origin <= edge_view_valid ? lane_v_origin[edge_lane] : '0;
    result_u_org <= edge_view_valid ? u_org : 24'sd0;
    result_v_org <= edge_view_valid ? v_org : 24'sd0;
    if (!edge_view_valid) result_status <= 2'd0;
    else if (edge_error) result_status <= 2'd2;
    else if (u_end - u_org > 24'sd63 || v_end - v_org > 24'sd31) result_status <= 2'd1;
    else result_status <= 2'd0;
  end

endmodule
