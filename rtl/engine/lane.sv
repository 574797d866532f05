module lane
  import engine_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // run constants
  input  logic [17:0]                     r6,
  input  logic [8:0]                      nu,
  input  logic [8:0]                      nv,

  // step
  input  logic                            step_start,
  input  logic                            step_view_valid,
  input  logic signed [TERM_WIDTH-1:0]    cos_term,
  input  logic signed [TERM_WIDTH-1:0]    sin_term,
  input  logic [19:0]                     u_origin,
  input  logic [19:0]                     v_origin,
  input  logic signed [9:0]               x2_base,
  input  logic signed [9:0]               y2_base,
  input  logic signed [9:0]               z2_base,
  input  logic signed [9:0]               u_org,
  input  logic signed [9:0]               v_org,
  input  logic                            step_half,
  output logic                            idle,

  // window broadcast
  input  logic                            win_we,
  input  logic                            win_half,
  input  logic [3:0]                      win_rowpair,
  input  logic                            win_vpar,
  input  logic [4:0]                      win_colpair,
  input  logic [31:0]                     win_data,

  // voxel stream
  output logic                            contrib_valid,
  output logic signed [CONTRIB_WIDTH-1:0] contrib,
  output logic                            window_miss
);

  // broadcast register
  logic        write_enable, write_half, write_vpar;
  logic [3:0]  write_rowpair;
  logic [4:0]  write_colpair;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= win_we;
  end

  always_ff @(posedge clk) begin
    write_half <= win_half;
    write_rowpair <= win_rowpair;
    write_vpar <= win_vpar;
    write_colpair <= win_colpair;
    write_data <= win_data;
  end

  // coordinates
  logic                        coord_busy, column_valid;
  logic signed [U_Q_WIDTH-1:0] u_q;
  logic [W16_WIDTH-1:0]        w16;
  logic signed [V23_WIDTH-1:0] v23_first;
  logic [M22_WIDTH:0]          v23_step;

  coord_unit coordinates (
    .clk          (clk),
    .rst_n        (rst_n),
    .r6           (r6),
    .step_start   (step_start),
    .cos_term     (cos_term),
    .sin_term     (sin_term),
    .u_origin     (u_origin),
    .v_origin     (v_origin),
    .x2_base      (x2_base),
    .y2_base      (y2_base),
    .z2_base      (z2_base),
    .busy         (coord_busy),
    .column_valid (column_valid),
    .u_q          (u_q),
    .w16          (w16),
    .v23_first    (v23_first),
    .v23_step     (v23_step)
  );

  // gather, interpolate, weight
  logic gather_busy;

  gather_unit gather (
    .clk             (clk),
    .rst_n           (rst_n),
    .nu              (nu),
    .nv              (nv),
    .step_start      (step_start),
    .step_view_valid (step_view_valid),
    .u_org           (u_org),
    .v_org           (v_org),
    .step_half       (step_half),
    .busy            (gather_busy),
    .column_valid    (column_valid),
    .u_q             (u_q),
    .w16             (w16),
    .v23_first       (v23_first),
    .v23_step        (v23_step),
    .win_we          (write_enable),
    .win_half        (write_half),
    .win_rowpair     (write_rowpair),
    .win_vpar        (write_vpar),
    .win_colpair     (write_colpair),
    .win_data        (write_data),
    .contrib_valid   (contrib_valid),
    .contrib         (contrib),
    .window_miss     (window_miss)
  );

  assign idle = !coord_busy && !gather_busy;

endmodule
