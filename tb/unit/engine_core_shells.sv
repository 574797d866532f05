// out-of-context stand-ins for the lane and the accumulator tree; the kept flip-flops end every
// input and start every output, so only the engine's own paths are timed
module lane (
  input  logic clk, rst_n,
  input  logic [17:0] r6, input logic [8:0] nu, nv,
  input  logic step_start, input logic step_view_valid,
  input  logic signed [22:0] cos_term, sin_term, input logic [19:0] u_origin, v_origin,
  input  logic signed [9:0] x2_base, y2_base, z2_base,
  input  logic signed [9:0] u_org, v_org, input logic step_half,
  output logic idle,
  input  logic win_we, input logic win_half, input logic [3:0] win_rowpair, input logic win_vpar,
  input  logic [4:0] win_colpair, input logic [31:0] win_data,
  output logic contrib_valid, output logic signed [23:0] contrib, output logic window_miss);
  (* keep *) logic [43:0] window_q;
  (* keep *) logic [162:0] step_q;
  (* keep *) logic [36:0] run_q;
  always_ff @(posedge clk) begin
    window_q <= {win_we, win_half, win_rowpair, win_vpar, win_colpair, win_data};
    step_q <= {step_start, step_view_valid, cos_term, sin_term, x2_base, y2_base, z2_base, u_org, v_org, step_half,
               u_origin, v_origin, 24'd0};
    run_q <= {r6, nu, nv, rst_n};
    idle <= ^step_q;
    contrib_valid <= ^window_q;
    contrib <= window_q[23:0] ^ step_q[162:139] ^ run_q[23:0];
    window_miss <= ^run_q;
  end
endmodule

module acc_tree (
  input logic clk, rst_n,
  input logic step_start, input logic step_first, input logic step_bank,
  input logic in_valid, input logic signed [23:0] contrib [8],
  output logic step_done,
  input logic rd_en, input logic rd_bank, input logic [13:0] rd_addr,
  output logic rd_valid, output logic [31:0] rd_data);
  (* keep *) logic [196:0] in_q;
  (* keep *) logic [16:0] rd_q;
  always_ff @(posedge clk) begin
    in_q <= {rst_n, step_start, step_first, step_bank, in_valid, contrib[0], contrib[1], contrib[2], contrib[3],
             contrib[4], contrib[5], contrib[6], contrib[7]};
    rd_q <= {rd_en, rd_bank, rd_addr, 1'b0};
    step_done <= ^in_q;
    rd_valid <= rd_q[16];
    rd_data <= {in_q[31:0]} ^ {15'd0, rd_q};
  end
endmodule
