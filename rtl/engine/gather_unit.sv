module gather_unit
  import engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [8:0]                  nu,
  input  logic [8:0]                  nv,

  input  logic                        step_start,
  input  logic                        step_view_valid,
  input  logic signed [9:0]           u_org,
  input  logic signed [9:0]           v_org,
  input  logic                        step_half,
  output logic                        busy,

  input  logic                        column_valid,
  input  logic signed [U_Q_WIDTH-1:0] u_q,
  input  logic [W16_WIDTH-1:0]        w16,
  input  logic signed [V23_WIDTH-1:0] v23_first,
  input  logic [M22_WIDTH:0]          v23_step,

  input  logic                        win_we,
  input  logic                        win_half,
  input  logic [3:0]                  win_rowpair,
  input  logic                        win_vpar,
  input  logic [4:0]                  win_colpair,
  input  logic [31:0]                 win_data,

  output logic                        contrib_valid,
  output logic signed [CONTRIB_WIDTH-1:0] contrib,
  output logic                        window_miss
);

  localparam int LAST = GATHER_LATENCY - 1;

  // step registers
  logic              view_valid, half;
  logic signed [9:0] u_origin, v_origin;

  always_ff @(posedge clk) begin
    if (step_start) begin
      view_valid <= step_view_valid;
      half <= step_half;
      u_origin <= u_org;
      v_origin <= v_org;
    end
  end

  // voxel walk
  logic [3:0] voxel;
  logic       walking;
  logic [LAST-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel <= '0;
      walking <= 1'b0;
      valid <= '0;
    end else begin
      if (column_valid) begin
        voxel <= 4'd1;
        walking <= 1'b1;
      end else if (walking) begin
        voxel <= voxel + 4'd1;
        if (voxel == 4'd15)
          walking <= 1'b0;
      end
      valid <= {valid[LAST-2:0], column_valid || walking};
    end
  end

  assign busy = walking || valid != '0 || contrib_valid;

  // stage 0: v and column values
  logic signed [V23_WIDTH-1:0] v23;
  logic [M22_WIDTH:0]          v_increment;
  logic signed [20:0]          column_0;
  logic [11:0]                 fraction_u [0:6];
  logic [W16_WIDTH-1:0]        weight [0:16];

  always_ff @(posedge clk) begin
    if (column_valid) begin
      v23 <= v23_first;
      v_increment <= v23_step;
      column_0 <= u_q[U_Q_WIDTH-1:12];
      fraction_u[0] <= u_q[11:0];
      weight[0] <= w16;
    end else begin
      v23 <= v23 + V23_WIDTH'(v_increment);
    end
    for (int stage = 1; stage < 7; stage++)
      fraction_u[stage] <= fraction_u[stage-1];
    for (int stage = 1; stage < 17; stage++)
      weight[stage] <= weight[stage-1];
  end

  // stage 1: detector edges and window offsets
  logic               column_off_1 [2];
  logic               row_off_1 [2];
  logic signed [21:0] column_offset_1 [2];
  logic signed [21:0] row_offset_1 [2];
  logic [11:0]        fraction_v [1:11];
  logic signed [20:0] row_0;

  assign row_0 = v23[V23_WIDTH-1:23];

  always_ff @(posedge clk) begin
    column_off_1[0] <= column_0 < 0 || column_0 >= $signed({12'd0, nu});
    column_off_1[1] <= column_0 < -1 || column_0 >= $signed({12'd0, nu}) - 21'sd1;
    row_off_1[0] <= row_0 < 0 || row_0 >= $signed({12'd0, nv});
    row_off_1[1] <= row_0 < -1 || row_0 >= $signed({12'd0, nv}) - 21'sd1;
    column_offset_1[0] <= 22'(column_0) - 22'(u_origin);
    column_offset_1[1] <= 22'(column_0) - 22'(u_origin) + 22'sd1;
    row_offset_1[0] <= 22'(row_0) - 22'(v_origin);
    row_offset_1[1] <= 22'(row_0) - 22'(v_origin) + 22'sd1;
    fraction_v[1] <= v23[22:11];
    for (int stage = 2; stage <= 11; stage++)
      fraction_v[stage] <= fraction_v[stage-1];
  end

  // stage 2: tap masks and bank addresses
  logic [1:0] column_off_2, row_off_2, column_out_2, row_out_2;
  logic       column_odd [2:4];
  logic       row_odd [2:4];
  logic [4:0] column_pair [2];
  logic [3:0] row_pair [2];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 2; tap++) begin
      column_off_2[tap] <= column_off_1[tap];
      row_off_2[tap] <= row_off_1[tap];
      column_out_2[tap] <= column_offset_1[tap][21:6] != '0;
      row_out_2[tap] <= row_offset_1[tap][21:5] != '0;
    end
    column_odd[2] <= column_offset_1[0][0];
    row_odd[2] <= row_offset_1[0][0];
    column_pair[0] <= column_offset_1[0][0] ? column_offset_1[1][5:1] : column_offset_1[0][5:1];
    column_pair[1] <= column_offset_1[0][5:1];
    row_pair[0] <= row_offset_1[0][0] ? row_offset_1[1][4:1] : row_offset_1[0][4:1];
    row_pair[1] <= row_offset_1[0][4:1];
    for (int stage = 3; stage <= 4; stage++) begin
      column_odd[stage] <= column_odd[stage-1];
      row_odd[stage] <= row_odd[stage-1];
    end
  end

  // tap zero and miss flags
  logic [3:0] zero [3:4];
  logic       miss [3:19];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        zero[3][2*b+a] <= column_off_2[a] || row_off_2[b] || column_out_2[a] || row_out_2[b];
      end
    end
    miss[3] <= (!column_off_2[0] && !row_off_2[0] && (column_out_2[0] || row_out_2[0])) ||
               (!column_off_2[1] && !row_off_2[0] && (column_out_2[1] || row_out_2[0])) ||
               (!column_off_2[0] && !row_off_2[1] && (column_out_2[0] || row_out_2[1])) ||
               (!column_off_2[1] && !row_off_2[1] && (column_out_2[1] || row_out_2[1]));
    for (int stage = 4; stage <= 4; stage++)
      zero[stage] <= zero[stage-1];
    for (int stage = 4; stage <= 19; stage++)
      miss[stage] <= miss[stage-1];
  end

  // window banks, index {vpar, upar}
  logic [3:0][15:0] bank_data_3;
  logic [3:0][15:0] bank_data_4;

  for (genvar bank = 0; bank < 4; bank++) begin : window_bank
    (* no_rw_check *) logic [15:0] memory [1024];
    logic [15:0] read_data;

    always_ff @(posedge clk)
      if (win_we && win_vpar == bank[1])
        memory[{win_half, win_rowpair, win_colpair}] <= bank[0] ? win_data[31:16] : win_data[15:0];

    always_ff @(posedge clk)
      read_data <= memory[{half, row_pair[bank / 2], column_pair[bank % 2]}];

    assign bank_data_3[bank] = read_data;
  end

  always_ff @(posedge clk)
    bank_data_4 <= bank_data_3;

  // stage 5: taps in place, masked
  logic signed [15:0] tap [4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        tap[2*b+a] <= zero[4][2*b+a] ? 16'sd0 :
                      $signed(bank_data_4[2 * (int'(row_odd[4]) ^ b) + (int'(column_odd[4]) ^ a)]);
      end
    end
  end

  // Every multiplier has two registers on each side, so that one of each pair can be placed next to
  // the DSP site. In the full engine the sites of a lane can lie 30 rows away from its logic.

  // u interpolation
  logic signed [16:0] u_difference_6 [2];
  logic signed [16:0] u_difference_7 [2];
  logic [11:0]        fraction_u_7;
  logic signed [15:0] u_base [6:9][2];
  logic signed [29:0] u_product_8 [2];
  logic signed [29:0] u_product_9 [2];
  logic signed [17:0] row_value_10 [2];

  always_ff @(posedge clk) begin
    fraction_u_7 <= fraction_u[6];
    for (int b = 0; b < 2; b++) begin
      u_difference_6[b] <= 17'(tap[2*b+1]) - 17'(tap[2*b]);
      u_difference_7[b] <= u_difference_6[b];
      u_base[6][b] <= tap[2*b];
      for (int stage = 7; stage <= 9; stage++)
        u_base[stage][b] <= u_base[stage-1][b];
      u_product_8[b] <= $signed({1'b0, fraction_u_7}) * u_difference_7[b];
      u_product_9[b] <= u_product_8[b];
      row_value_10[b] <= 18'((30'($signed({u_base[9][b], 12'd1024})) + u_product_9[b]) >>> 11);
    end
  end

  // v interpolation, the odd bit of the 19-bit difference added outside the multiplier
  logic signed [18:0] v_difference_11;
  logic signed [17:0] v_difference_12;
  logic [11:0]        fraction_v_12;
  logic signed [17:0] v_base [11:15];
  logic signed [30:0] v_product_13, v_product_14;
  logic [12:0]        v_extra [12:14];
  logic signed [31:0] v_term_15;
  logic signed [17:0] value_16;

  always_ff @(posedge clk) begin
    v_difference_11 <= 19'(row_value_10[1]) - 19'(row_value_10[0]);
    v_base[11] <= row_value_10[0];
    for (int stage = 12; stage <= 15; stage++)
      v_base[stage] <= v_base[stage-1];
    v_difference_12 <= v_difference_11[18:1];
    fraction_v_12 <= fraction_v[11];
    v_extra[12] <= (v_difference_11[0] ? 13'(fraction_v[11]) : 13'd0) + 13'd2048;
    v_extra[13] <= v_extra[12];
    v_extra[14] <= v_extra[13];
    v_product_13 <= $signed({1'b0, fraction_v_12}) * v_difference_12;
    v_product_14 <= v_product_13;
    v_term_15 <= (32'(v_product_14) <<< 1) + 32'($signed({1'b0, v_extra[14]}));
    value_16 <= v_base[15] + 18'(v_term_15 >>> 12);
  end

  // weight and output
  logic signed [17:0]  value_17;
  logic [W16_WIDTH-1:0] weight_17;
  logic signed [35:0]  weighted_18, weighted_19;

  always_ff @(posedge clk) begin
    value_17 <= value_16;
    weight_17 <= weight[16];
    weighted_18 <= value_17 * $signed({1'b0, weight_17});
    weighted_19 <= weighted_18;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_valid <= 1'b0;
      contrib <= '0;
      window_miss <= 1'b0;
    end else begin
      contrib_valid <= valid[LAST-1];
      contrib <= view_valid ? CONTRIB_WIDTH'((weighted_19 + 36'sd1024) >>> 11) : '0;
      window_miss <= valid[LAST-1] && view_valid && miss[19];
    end
  end

endmodule
