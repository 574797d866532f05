module column_math
  import engine_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // run constants, held while any column is in flight
  input  logic [17:0]                 r6,
  input  logic signed [31:0]          u0,
  input  logic signed [31:0]          v0,

  input  logic                        in_valid,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic signed [9:0]           x2,
  input  logic signed [9:0]           y2,
  input  logic signed [9:0]           z2_first,
  input  logic signed [17:0]          cos_term,
  input  logic signed [17:0]          sin_term,

  output logic                        out_valid,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic signed [U_Q_WIDTH-1:0] u_q,
  output logic [W16_WIDTH-1:0]        w16,
  output logic signed [V18_WIDTH-1:0] v18_first,
  output logic [M17_WIDTH:0]          v18_step,
  output logic                        geometry_error
);

  localparam int LAST = COLUMN_MATH_LATENCY - 1;

  // valid and tag
  logic [LAST:0]          valid;
  logic [TAG_WIDTH-1:0]   tag [LAST+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LAST-1:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int stage = 1; stage <= LAST; stage++)
      tag[stage] <= tag[stage-1];
  end

  assign out_valid = valid[LAST];
  assign out_tag = tag[LAST];

  // input
  logic signed [9:0]  x2_0, y2_0;
  logic signed [17:0] cos_0, sin_0;
  logic signed [9:0]  z2 [16];

  always_ff @(posedge clk) begin
    x2_0 <= x2;
    y2_0 <= y2;
    cos_0 <= cos_term;
    sin_0 <= sin_term;
    z2[0] <= z2_first;
    for (int stage = 1; stage < 16; stage++)
      z2[stage] <= z2[stage-1];
  end

  // projection products
  logic signed [27:0] x_cos_1, y_sin_1, y_cos_1, x_sin_1;

  always_ff @(posedge clk) begin
    x_cos_1 <= x2_0 * cos_0;
    y_sin_1 <= y2_0 * sin_0;
    y_cos_1 <= y2_0 * cos_0;
    x_sin_1 <= x2_0 * sin_0;
  end

  // depth and lateral
  logic signed [28:0] depth_2;
  logic signed [28:0] lateral [2:15];

  always_ff @(posedge clk) begin
    depth_2 <= 29'(x_cos_1) + 29'(y_sin_1);
    lateral[2] <= 29'(y_cos_1) - 29'(x_sin_1);
    for (int stage = 3; stage < 16; stage++)
      lateral[stage] <= lateral[stage-1];
  end

  // distance
  logic signed [31:0] distance_3;

  always_ff @(posedge clk)
    distance_3 <= $signed({2'b00, r6, 12'd0}) - 32'(depth_2);

  // exponent
  logic [30:0] distance_4;
  logic [3:0]  shift [4:14];
  logic        low [4:18];

  always_ff @(posedge clk) begin
    distance_4 <= distance_3[30:0];
    low[4] <= distance_3[31] || distance_3[30:17] == '0;
    shift[4] <= '0;
    for (int bit_index = 17; bit_index <= 30; bit_index++)
      if (distance_3[bit_index])
        shift[4] <= 4'(bit_index - 17);
    for (int stage = 5; stage < 15; stage++)
      shift[stage] <= shift[stage-1];
    for (int stage = 5; stage < 19; stage++)
      low[stage] <= low[stage-1];
  end

  // normalize
  logic [17:0] normal [5:7];

  always_ff @(posedge clk) begin
    normal[5] <= 18'(distance_4 >> shift[4]);
    normal[6] <= normal[5];
    normal[7] <= normal[6];
  end

  // seed lookup
  logic [16:0] seed_6;
  logic [16:0] seed [7:9];

  seed_table seed_rom (
    .clk   (clk),
    .index (normal[5][16:7]),
    .seed  (seed_6)
  );

  always_ff @(posedge clk) begin
    seed[7] <= seed_6;
    seed[8] <= seed[7];
    seed[9] <= seed[8];
  end

  // newton step
  logic [34:0] newton_product_8;
  logic [17:0] newton_factor_9;
  logic [34:0] refined_product_10;
  logic [20:0] reciprocal_11;

  always_ff @(posedge clk) begin
    newton_product_8 <= normal[7] * seed[7];
    newton_factor_9 <= 18'(((36'd1 << 35) - 36'(newton_product_8) + 36'd65536) >> 17);
    refined_product_10 <= seed[9] * newton_factor_9;
    reciprocal_11 <= 21'((36'(refined_product_10) + 36'd8192) >> 14);
  end

  // magnification
  logic [34:0] scaled_low_12;
  logic [21:0] scaled_high_12;
  logic [38:0] scaled_13;
  logic [38:0] scaled_rounded_14;
  logic [M17_WIDTH-1:0] m17 [15:18];
  logic        big [15:18];

  always_ff @(posedge clk) begin
    scaled_low_12 <= r6 * reciprocal_11[16:0];
    scaled_high_12 <= r6 * reciprocal_11[20:17];
    scaled_13 <= {scaled_high_12, 17'd0} + 39'(scaled_low_12);
    scaled_rounded_14 <= scaled_13 + (39'd1 << (5'(shift[13]) + 5'd7));
    m17[15] <= M17_WIDTH'(scaled_rounded_14 >> (5'(shift[14]) + 5'd8));
    big[15] <= (scaled_rounded_14 >> (5'(shift[14]) + 5'd8)) >= 39'(1 << M17_WIDTH);
    for (int stage = 16; stage < 19; stage++) begin
      m17[stage] <= m17[stage-1];
      big[stage] <= big[stage-1];
    end
  end

  // m17 products
  logic [35:0]        square_16;
  logic [34:0]        lateral_low_16;
  logic signed [30:0] lateral_high_16;
  logic signed [28:0] column_z_16;

  always_ff @(posedge clk) begin
    square_16 <= m17[15] * m17[15];
    lateral_low_16 <= m17[15] * lateral[15][16:0];
    lateral_high_16 <= $signed({1'b0, m17[15]}) * $signed(lateral[15][28:17]);
    column_z_16 <= $signed({1'b0, m17[15]}) * z2[15];
  end

  // weight, u and v
  logic [18:0]                 weight_17;
  logic [W16_WIDTH-1:0]        weight_18;
  logic                        heavy_18;
  logic signed [47:0]          u_product_17;
  logic signed [24:0]          u_offset_18;
  logic signed [V18_WIDTH-1:0] v18_first_17, v18_first_18;

  always_ff @(posedge clk) begin
    weight_17 <= 19'((37'(square_16) + 37'd131072) >> 18);
    u_product_17 <= {lateral_high_16, 17'd0} + 48'($signed({1'b0, lateral_low_16}));
    v18_first_17 <= ($signed(V18_WIDTH'(v0)) <<< 6) + V18_WIDTH'(column_z_16);

    weight_18 <= weight_17[W16_WIDTH-1:0];
    heavy_18 <= weight_17[18:17] != '0;
    u_offset_18 <= 25'((u_product_17 + 48'sd4194304) >>> 23);
    v18_first_18 <= v18_first_17;
  end

  // output
  always_ff @(posedge clk) begin
    u_q <= U_Q_WIDTH'(u0) + U_Q_WIDTH'(u_offset_18);
    w16 <= weight_18;
    v18_first <= v18_first_18;
    v18_step <= {m17[18], 1'b0};
    geometry_error <= low[18] || big[18] || heavy_18;
  end

endmodule
