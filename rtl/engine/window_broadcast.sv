module window_broadcast (
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] we,
  input  logic half,
  input  logic [3:0] rowpair,
  input  logic vpar,
  input  logic [4:0] colpair,
  input  logic [31:0] data,

  output logic [7:0] lane_we,
  output logic lane_half [8],
  output logic [3:0] lane_rowpair [8],
  output logic lane_vpar [8],
  output logic [4:0] lane_colpair [8],
  output logic [31:0] lane_data [8]
);

  // two registered levels, one copy per side of the ring and then one per lane, each loaded only
  // for its own lanes so that synthesis keeps the copies apart
  logic [3:0] side_we [2];
  logic side_half [2];
  logic [3:0] side_rowpair [2];
  logic side_vpar [2];
  logic [4:0] side_colpair [2];
  logic [31:0] side_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) for (int side = 0; side < 2; side++) side_we[side] <= '0;
    else for (int side = 0; side < 2; side++) side_we[side] <= we[4*side +: 4];
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (we[4*side +: 4] != 4'd0) begin
        side_half[side] <= half;
        side_rowpair[side] <= rowpair;
        side_vpar[side] <= vpar;
        side_colpair[side] <= colpair;
        side_data[side] <= data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_we <= '0;
    else for (int lane = 0; lane < 8; lane++) lane_we[lane] <= side_we[lane / 4][lane % 4];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (side_we[lane / 4][lane % 4]) begin
        lane_half[lane] <= side_half[lane / 4];
        lane_rowpair[lane] <= side_rowpair[lane / 4];
        lane_vpar[lane] <= side_vpar[lane / 4];
        lane_colpair[lane] <= side_colpair[lane / 4];
        lane_data[lane] <= side_data[lane / 4];
      end
    end
  end

endmodule
