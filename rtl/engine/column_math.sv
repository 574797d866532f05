module column_math
  import engine_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // run constants, held while any column is in flight
  input  logic [17:0]                   r6,

  // at most one column in any COLUMN_CYCLES cycles
  input  logic                          in_valid,
  input  logic [TAG_WIDTH-1:0]          in_tag,
  input  logic signed [9:0]             x2,
  input  logic signed [9:0]             y2,
  input  logic signed [9:0]             z2_first,
  input  logic signed [TERM_WIDTH-1:0]  cos_term,
  input  logic signed [TERM_WIDTH-1:0]  sin_term,
  input  logic [19:0]                   u_origin,
  input  logic [19:0]                   v_origin,

  output logic                          out_valid,
  output logic [TAG_WIDTH-1:0]          out_tag,
  output logic signed [U_Q_WIDTH-1:0]   u_q,
  output logic [W16_WIDTH-1:0]          w16,
  output logic signed [V23_WIDTH-1:0]   v23_first,
  output logic [M22_WIDTH:0]            v23_step,
  output logic                          geometry_error
);

  // time-multiplexed over three multipliers (projections, reciprocal, products of m22). each register
  // loads in fixed stages of a column and is read within 16 stages of its last load, so a new column
  // every 16 cycles never overwrites a live value. later uses read the _mid, _late and _end copies
  localparam int LAST = COLUMN_MATH_LATENCY - 2;

  logic [LAST:0] at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      at <= '0;
    else
      at <= {at[LAST-1:0], in_valid};
  end

  // input
  logic signed [9:0]            x2_in, y2_in, z2_in, z2_mid, z2_late;
  logic signed [TERM_WIDTH-1:0] cos_in, sin_in;
  logic [TAG_WIDTH-1:0]         tag_in, tag_mid, tag_late, tag_end;
  logic [19:0]                  u_origin_in, u_origin_mid, u_origin_late;
  logic [19:0]                  v_origin_in, v_origin_mid, v_origin_late;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x2_in <= x2;
      y2_in <= y2;
      z2_in <= z2_first;
      cos_in <= cos_term;
      sin_in <= sin_term;
      tag_in <= in_tag;
      u_origin_in <= u_origin;
      v_origin_in <= v_origin;
    end
    if (at[15]) begin
      z2_mid <= z2_in;
      tag_mid <= tag_in;
      u_origin_mid <= u_origin_in;
      v_origin_mid <= v_origin_in;
    end
    if (at[31]) begin
      z2_late <= z2_mid;
      tag_late <= tag_mid;
      u_origin_late <= u_origin_mid;
      v_origin_late <= v_origin_mid;
    end
    if (at[47])
      tag_end <= tag_late;
  end

  // Every multiplier has two registers on each side, so that one of each pair can be placed next to
  // the DSP site. In the full engine the sites of a lane can lie 30 rows away from its logic, and
  // one register per side left 5.5 ns of routing on the multiplier path.

  // projection multiplier, terms split into 17 low bits and a signed high part
  logic signed [9:0]  project_a, project_a_near;
  logic signed [17:0] project_b, project_b_near;
  logic signed [27:0] project_product, project_product_near;

  logic signed [17:0] cos_low, cos_high, sin_low, sin_high;

  assign cos_low = $signed({1'b0, cos_in[16:0]});
  assign cos_high = 18'(cos_in >>> 17);
  assign sin_low = $signed({1'b0, sin_in[16:0]});
  assign sin_high = 18'(sin_in >>> 17);

  always_ff @(posedge clk) begin
    if (at[0])      begin project_a <= x2_in; project_b <= cos_low;  end
    else if (at[1]) begin project_a <= x2_in; project_b <= cos_high; end
    else if (at[2]) begin project_a <= y2_in; project_b <= sin_low;  end
    else if (at[3]) begin project_a <= y2_in; project_b <= sin_high; end
    else if (at[4]) begin project_a <= y2_in; project_b <= cos_low;  end
    else if (at[5]) begin project_a <= y2_in; project_b <= cos_high; end
    else if (at[6]) begin project_a <= x2_in; project_b <= sin_low;  end
    else if (at[7]) begin project_a <= x2_in; project_b <= sin_high; end
    project_a_near <= project_a;
    project_b_near <= project_b;
    project_product_near <= project_a_near * project_b_near;
    project_product <= project_product_near;
  end

  // depth and lateral
  logic signed [35:0] depth, lateral, lateral_mid, lateral_late;

  always_ff @(posedge clk) begin
    if (at[4]) depth <= 36'(project_product);
    if (at[5]) depth <= depth + (36'(project_product) <<< 17);
    if (at[6]) depth <= depth + 36'(project_product);
    if (at[7]) depth <= depth + (36'(project_product) <<< 17);
    if (at[8]) lateral <= 36'(project_product);
    if (at[9]) lateral <= lateral + (36'(project_product) <<< 17);
    if (at[10]) lateral <= lateral - 36'(project_product);
    if (at[11]) lateral <= lateral - (36'(project_product) <<< 17);
    if (at[22]) lateral_mid <= lateral;
    if (at[34]) lateral_late <= lateral_mid;
  end

  // distance, exponent and normalize
  logic signed [36:0] distance;
  logic [3:0]         shift, shift_late;
  logic               low, low_late;
  logic [23:0]        normal;

  always_ff @(posedge clk) begin
    if (at[8])
      distance <= $signed({2'b00, r6, 17'd0}) - 37'(depth);
    if (at[9]) begin
      low <= distance[36] || distance[35:22] == '0;
      shift <= '0;
      for (int bit_index = 23; bit_index <= 35; bit_index++)
        if (distance[bit_index])
          shift <= 4'(bit_index - 22);
    end
    if (at[10])
      normal <= 24'({distance[35:0], 1'b0} >> shift);
    if (at[22]) begin
      shift_late <= shift;
      low_late <= low;
    end
  end

  // seed
  logic [16:0] seed_raw, seed;

  seed_table seed_rom (
    .clk   (clk),
    .index (normal[22:13]),
    .seed  (seed_raw)
  );

  always_ff @(posedge clk)
    if (at[12])
      seed <= seed_raw;

  // reciprocal multiplier: dn y0, then y0 e1, then R6 y1, each as two partial products
  logic [16:0] recip_a, recip_b, recip_a_near, recip_b_near;
  logic [33:0] recip_product, recip_product_near;
  logic [31:0] newton_factor, reciprocal;
  logic [33:0] recip_low;
  logic [40:0] newton_product;
  logic [48:0] refined_product;
  logic [48:0] r6_top;
  logic [49:0] scaled_partial, scaled;
  logic [50:0] scaled_rounded;
  logic [37:0] magnification;

  always_ff @(posedge clk) begin
    if (at[13])      begin recip_a <= normal[16:0];               recip_b <= seed;        end
    else if (at[14]) begin recip_a <= 17'(normal[23:17]);         recip_b <= seed;        end
    else if (at[20]) begin recip_a <= newton_factor[16:0];        recip_b <= seed;        end
    else if (at[21]) begin recip_a <= 17'(newton_factor[31:17]);  recip_b <= seed;        end
    else if (at[27]) begin recip_a <= reciprocal[16:0];           recip_b <= r6[16:0];    end
    else if (at[28]) begin recip_a <= 17'(reciprocal[31:17]);     recip_b <= r6[16:0];    end
    recip_a_near <= recip_a;
    recip_b_near <= recip_b;
    recip_product_near <= recip_a_near * recip_b_near;
    recip_product <= recip_product_near;
  end

  always_ff @(posedge clk) begin
    if (at[17] || at[24])
      recip_low <= recip_product;
    if (at[18])
      newton_product <= 41'(recip_low) + (41'(recip_product) << 17);
    if (at[19])
      newton_factor <= 32'(((42'd1 << 41) + 42'd512 - 42'(newton_product)) >> 10);
    if (at[25])
      refined_product <= 49'(recip_low) + (49'(recip_product) << 17);
    if (at[26])
      reciprocal <= 32'((50'(refined_product) + 50'd65536) >> 17);
    if (at[27])
      r6_top <= r6[17] ? 49'(reciprocal) << 17 : '0;
    if (at[31])
      scaled_partial <= 50'(recip_product) + 50'(r6_top);
    if (at[32])
      scaled <= scaled_partial + (50'(recip_product) << 17);
    if (at[33])
      scaled_rounded <= 51'(scaled) + (51'd1 << (6'(shift_late) + 6'd12));
    if (at[34])
      magnification <= 38'(scaled_rounded >> (6'(shift_late) + 6'd13));
  end

  // m22 products: square, lateral and z, m22 and lateral split at bit 17
  logic [M22_WIDTH-1:0] m22;
  logic signed [17:0]   m22_low, m22_high, lateral_low, lateral_high;
  logic signed [17:0]   output_a, output_b, output_a_near, output_b_near;
  logic signed [35:0]   output_product, output_product_near;
  logic                 big;

  assign m22 = magnification[M22_WIDTH-1:0];
  assign m22_low = $signed({1'b0, m22[16:0]});
  assign m22_high = $signed(18'(m22[M22_WIDTH-1:17]));
  assign lateral_low = $signed({1'b0, lateral_late[16:0]});
  assign lateral_high = 18'(lateral_late >>> 17);

  always_ff @(posedge clk) begin
    if (at[35])      begin output_a <= m22_low;  output_b <= m22_low;             end
    else if (at[36]) begin output_a <= m22_low;  output_b <= m22_high;            end
    else if (at[37]) begin output_a <= m22_high; output_b <= m22_high;            end
    else if (at[38]) begin output_a <= m22_low;  output_b <= lateral_low;         end
    else if (at[39]) begin output_a <= m22_low;  output_b <= lateral_high;        end
    else if (at[40]) begin output_a <= m22_high; output_b <= lateral_low;         end
    else if (at[41]) begin output_a <= m22_high; output_b <= lateral_high;        end
    else if (at[42]) begin output_a <= m22_low;  output_b <= 18'(z2_late);        end
    else if (at[43]) begin output_a <= m22_high; output_b <= 18'(z2_late);        end
    output_a_near <= output_a;
    output_b_near <= output_b;
    output_product_near <= output_a_near * output_b_near;
    output_product <= output_product_near;
    if (at[35])
      big <= low_late || magnification[37:M22_WIDTH] != '0;
  end

  // weight, u and v
  logic [46:0]                 square;
  logic [18:0]                 weight;
  logic signed [57:0]          u_product;
  logic signed [24:0]          u_offset;
  logic signed [U_Q_WIDTH-1:0] u_sum;
  logic signed [V23_WIDTH-1:0] v_sum;

  always_ff @(posedge clk) begin
    if (at[39]) square <= 47'(output_product);
    if (at[40]) square <= square + (47'(output_product) << 18);
    if (at[41]) square <= square + (47'(output_product) << 34);
    if (at[42]) weight <= 19'((48'(square) + 48'd134217728) >> 28);

    if (at[42]) u_product <= 58'(output_product);
    if (at[43]) u_product <= u_product + (58'(output_product) <<< 17);
    if (at[44]) u_product <= u_product + (58'(output_product) <<< 17);
    if (at[45]) u_product <= u_product + (58'(output_product) <<< 34);
    if (at[46]) u_offset <= 25'((u_product + 58'sd4294967296) >>> 33);
    if (at[47]) u_sum <= $signed(U_Q_WIDTH'(u_origin_late)) + U_Q_WIDTH'(u_offset);

    // the 2^10 below the shifted v origin rounds v_q to nearest
    if (at[46]) v_sum <= $signed({13'd0, v_origin_late, 11'h400}) + V23_WIDTH'(output_product);
    if (at[47]) v_sum <= v_sum + (V23_WIDTH'(output_product) <<< 17);
  end

  // output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= at[LAST];
  end

  always_ff @(posedge clk) begin
    if (at[LAST]) begin
      out_tag <= tag_end;
      u_q <= u_sum;
      w16 <= weight[W16_WIDTH-1:0];
      v23_first <= v_sum;
      v23_step <= {m22, 1'b0};
      geometry_error <= big || weight[18:17] != '0;
    end
  end

endmodule
