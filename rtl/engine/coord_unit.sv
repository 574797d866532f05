module coord_unit
  import engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [17:0]                 r6,
  input  logic signed [31:0]          u0,
  input  logic signed [31:0]          v0,

  input  logic                        step_start,
  input  logic signed [17:0]          cos_term,
  input  logic signed [17:0]          sin_term,
  input  logic signed [9:0]           x2_base,
  input  logic signed [9:0]           y2_base,
  input  logic signed [9:0]           z2_base,
  output logic                        busy,

  output logic                        column_valid,
  output logic signed [U_Q_WIDTH-1:0] u_q,
  output logic [W16_WIDTH-1:0]        w16,
  output logic signed [V18_WIDTH-1:0] v18_first,
  output logic [M17_WIDTH:0]          v18_step
);

  // a column enters every 16 cycles and its chain takes 28, so each register below loads once per
  // column at a fixed phase and holds for the next 16 cycles, and the two multipliers are shared by
  // phase. values still needed after the next column enters are copied to late registers at phase 15
  localparam int OUTPUT_DELAY = 28;

  // step registers
  logic signed [17:0] cos_step, sin_step;
  logic signed [9:0]  x2_step, y2_step, z2_step;

  always_ff @(posedge clk) begin
    if (step_start) begin
      cos_step <= cos_term;
      sin_step <= sin_term;
      x2_step <= x2_base;
      y2_step <= y2_base;
      z2_step <= z2_base;
    end
  end

  // phase and column sequence
  logic [3:0]  phase;
  logic        prologue, issuing, issue;
  logic [9:0]  column;
  logic [OUTPUT_DELAY-1:0] in_flight;

  assign issue = issuing && !prologue && phase == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      prologue <= 1'b0;
      issuing <= 1'b0;
      column <= '0;
      in_flight <= '0;
    end else begin
      phase <= step_start ? 4'd0 : phase + 4'd1;
      in_flight <= {in_flight[OUTPUT_DELAY-2:0], issue};
      if (step_start) begin
        prologue <= 1'b1;
        issuing <= 1'b1;
        column <= '0;
      end else begin
        if (phase == 4'd15)
          prologue <= 1'b0;
        if (issue) begin
          column <= column + 10'd1;
          if (column == 10'(TILE_COLUMNS - 1))
            issuing <= 1'b0;
        end
      end
    end
  end

  assign busy = issuing || prologue || in_flight != '0;
  assign column_valid = in_flight[OUTPUT_DELAY-1];

  // prologue magnitudes
  logic [9:0]  x2_magnitude, y2_magnitude;
  logic [17:0] cos_magnitude, sin_magnitude;

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      x2_magnitude <= 10'(x2_step < 0 ? -x2_step : x2_step);
      y2_magnitude <= 10'(y2_step < 0 ? -y2_step : y2_step);
      cos_magnitude <= 18'(cos_step < 0 ? -cos_step : cos_step);
      sin_magnitude <= 18'(sin_step < 0 ? -sin_step : sin_step);
    end
  end

  // shared reciprocal multiplier
  logic [17:0] recip_a, recip_b;
  logic [35:0] recip_product;

  logic [17:0] normal;
  logic [16:0] seed_raw, seed;
  logic [17:0] newton_factor;
  logic [20:0] reciprocal;

  always_ff @(posedge clk) begin
    case (phase)
      4'd1:    begin recip_a <= 18'(x2_magnitude); recip_b <= cos_magnitude; end
      4'd2:    begin recip_a <= 18'(y2_magnitude); recip_b <= sin_magnitude; end
      4'd3:    begin recip_a <= 18'(y2_magnitude); recip_b <= cos_magnitude; end
      4'd4:    begin recip_a <= 18'(x2_magnitude); recip_b <= sin_magnitude; end
      4'd6:    begin recip_a <= normal; recip_b <= 18'(seed); end
      4'd9:    begin recip_a <= 18'(seed); recip_b <= newton_factor; end
      4'd12:   begin recip_a <= r6; recip_b <= 18'(reciprocal[16:0]); end
      4'd13:   begin recip_a <= r6; recip_b <= 18'(reciprocal[20:17]); end
      default: ;
    endcase
    recip_product <= recip_a * recip_b;
  end

  // prologue sums
  logic signed [28:0] depth_sum, lateral_sum;
  logic signed [28:0] depth_row, lateral_row, depth_next, lateral_next;
  logic signed [28:0] term;

  assign term = 29'(recip_product[26:0]);

  logic signed [28:0] signed_term;
  logic               negative;

  always_comb begin
    case (phase)
      4'd3:    negative = x2_step[9] ^ cos_step[17];
      4'd4:    negative = y2_step[9] ^ sin_step[17];
      4'd5:    negative = y2_step[9] ^ cos_step[17];
      default: negative = x2_step[9] ^ sin_step[17];
    endcase
  end

  always_ff @(posedge clk) begin
    signed_term <= negative ? -term : term;
    if (prologue) begin
      case (phase)
        4'd4: depth_sum <= signed_term;
        4'd5: depth_sum <= depth_sum + signed_term;
        4'd6: lateral_sum <= signed_term;
        4'd7: lateral_sum <= lateral_sum - signed_term;
        default: ;
      endcase
    end
  end

  // column walk
  always_ff @(posedge clk) begin
    if (prologue && phase == 4'd8) begin
      depth_row <= depth_sum;
      lateral_row <= lateral_sum;
      depth_next <= depth_sum;
      lateral_next <= lateral_sum;
    end else if (issue) begin
      if (column[4:0] == 5'd31) begin
        depth_row <= depth_row + (29'(sin_step) <<< 1);
        lateral_row <= lateral_row + (29'(cos_step) <<< 1);
        depth_next <= depth_row + (29'(sin_step) <<< 1);
        lateral_next <= lateral_row + (29'(cos_step) <<< 1);
      end else begin
        depth_next <= depth_next + (29'(cos_step) <<< 1);
        lateral_next <= lateral_next - (29'(sin_step) <<< 1);
      end
    end
  end

  // distance and normalize
  logic signed [28:0] depth, lateral, lateral_late;
  logic signed [31:0] distance;
  logic [30:0]        distance_positive;
  logic [3:0]         shift, shift_late;

  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      depth <= depth_next;
      lateral <= lateral_next;
    end
    if (phase == 4'd1)
      distance <= $signed({2'b00, r6, 12'd0}) - 32'(depth);
    if (phase == 4'd2) begin
      distance_positive <= distance[30:0];
      shift <= '0;
      for (int bit_index = 17; bit_index <= 30; bit_index++)
        if (distance[bit_index])
          shift <= 4'(bit_index - 17);
    end
    if (phase == 4'd3)
      normal <= 18'(distance_positive >> shift);
    if (phase == 4'd15) begin
      lateral_late <= lateral;
      shift_late <= shift;
    end
  end

  // seed and newton step
  seed_table seed_rom (
    .clk   (clk),
    .index (normal[16:7]),
    .seed  (seed_raw)
  );

  always_ff @(posedge clk) begin
    if (phase == 4'd5)
      seed <= seed_raw;
    if (phase == 4'd8)
      newton_factor <= 18'(((37'd1 << 35) - 37'(recip_product) + 37'd65536) >> 17);
    if (phase == 4'd11)
      reciprocal <= 21'((37'(recip_product) + 37'd8192) >> 14);
  end

  // magnification
  logic [34:0] scaled_low;
  logic [21:0] scaled_high;
  logic [38:0] scaled, scaled_rounded;
  logic [M17_WIDTH-1:0] m17;

  always_ff @(posedge clk) begin
    if (phase == 4'd14)
      scaled_low <= recip_product[34:0];
    if (phase == 4'd15)
      scaled_high <= recip_product[21:0];
    if (phase == 4'd0)
      scaled <= {scaled_high, 17'd0} + 39'(scaled_low);
    if (phase == 4'd1)
      scaled_rounded <= scaled + (39'd1 << (5'(shift_late) + 5'd7));
    if (phase == 4'd2)
      m17 <= M17_WIDTH'(scaled_rounded >> (5'(shift_late) + 5'd8));
  end

  // shared output multiplier, operands biased to unsigned
  logic [17:0] output_b;
  logic [35:0] output_product;

  always_ff @(posedge clk) begin
    case (phase)
      4'd3:    output_b <= m17;
      4'd4:    output_b <= 18'(lateral_late[16:0]);
      4'd5:    output_b <= 18'(12'(lateral_late[28:17] + 12'd2048));
      4'd6:    output_b <= 18'(10'($unsigned(z2_step) + 10'd512));
      default: ;
    endcase
    output_product <= m17 * output_b;
  end

  // weight, u and v
  logic [35:0]                 square;
  logic [34:0]                 u_low;
  logic [29:0]                 u_high;
  logic [27:0]                 v_product;
  logic [W16_WIDTH-1:0]        weight;
  logic signed [30:0]          u_high_signed;
  logic signed [47:0]          u_product;
  logic signed [28:0]          v_offset;
  logic signed [24:0]          u_offset;
  logic signed [V18_WIDTH-1:0] v18_sum;

  always_ff @(posedge clk) begin
    case (phase)
      4'd5:  square <= output_product;
      4'd6: begin
        u_low <= output_product[34:0];
        weight <= W16_WIDTH'((37'(square) + 37'd131072) >> 18);
      end
      4'd7:  u_high <= output_product[29:0];
      4'd8: begin
        v_product <= output_product[27:0];
        u_high_signed <= $signed({1'b0, u_high}) - $signed({2'b00, m17, 11'd0});
      end
      4'd9: begin
        u_product <= {u_high_signed, 17'd0} + 48'($signed({1'b0, u_low}));
        v_offset <= $signed({1'b0, v_product}) - $signed({2'b00, m17, 9'd0});
      end
      4'd10: begin
        u_offset <= 25'((u_product + 48'sd4194304) >>> 23);
        v18_sum <= ($signed(V18_WIDTH'(v0)) <<< 6) + V18_WIDTH'(v_offset);
      end
      4'd11: begin
        u_q <= U_Q_WIDTH'(u0) + U_Q_WIDTH'(u_offset);
        w16 <= weight;
        v18_first <= v18_sum;
        v18_step <= {m17, 1'b0};
      end
      default: ;
    endcase
  end

endmodule
