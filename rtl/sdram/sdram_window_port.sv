module sdram_window_port #(
  parameter int FREE_LAG = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        wreq_valid,
  output logic        wreq_ready,
  input  logic [24:0] wreq_addr,
  input  logic [15:0] wreq_tag,

  output logic        wrsp_valid,
  output logic [31:0] wrsp_data,
  output logic [15:0] wrsp_tag,
  output logic        wrsp_err,
  input  logic [8:0]  wrsp_free,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [21:0] req_burst,

  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_last,

  output logic        misaligned
);

  localparam int TAG_DEPTH = 8;

  logic notice_pending;
  logic open;
  // the flag alone opens the port, because it clears only with init_done set and init_done falls
  // only with rst_n, which sets it again. the controller's init_done is then off the request path
  assign open = !notice_pending;

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !notice_pending && !init_done) $error("%m: port open without init_done");
  end
`endif

  // tags of bursts in flight, in issue order
  logic [15:0] tag_fifo [TAG_DEPTH];
  logic [2:0] tag_write, tag_read;
  logic [3:0] tag_count;

  // words promised to the response fifo and not yet seen in wrsp_free
  logic [6:0] promised;
  logic [FREE_LAG:0] release_pipe;
  logic credit;
  logic [6:0] promised_kept, promised_granted;
  assign promised_kept = promised - (release_pipe[FREE_LAG] ? 7'd8 : 7'd0);
  assign promised_granted = promised_kept + 7'd8;

  // credit is a cycle old, so it keeps room for a burst granted in that cycle as well
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) credit <= 1'b0;
    else credit <= {1'b0, wrsp_free} >= {3'b000, promised} + 10'd16;

  assign req_valid = open && wreq_valid && credit && tag_count < 4'(TAG_DEPTH - 1);
  assign req_burst = wreq_addr[24:3];
  assign wreq_ready = req_grant;
  assign misaligned = req_grant && wreq_addr[2:0] != 3'b000;

  always_ff @(posedge clk) if (req_grant) tag_fifo[tag_write] <= wreq_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_pending <= 1'b1;
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
      promised <= '0;
      release_pipe <= '0;
      wrsp_valid <= 1'b0;
      wrsp_data <= '0;
      wrsp_tag <= '0;
      wrsp_err <= 1'b0;
    end else begin
      if (req_grant) tag_write <= tag_write + 1'b1;
      if (rd_last) tag_read <= tag_read + 1'b1;
      tag_count <= tag_count + req_grant - rd_last;

      release_pipe <= {release_pipe[FREE_LAG-1:0], rd_last};
      promised <= req_grant ? promised_granted : promised_kept;

      // one error response after every reset, before the port opens
      wrsp_valid <= rd_valid;
      wrsp_data <= rd_data;
      wrsp_tag <= tag_fifo[tag_read];
      wrsp_err <= 1'b0;
      if (init_done && notice_pending && wrsp_free != '0) begin
        notice_pending <= 1'b0;
        wrsp_valid <= 1'b1;
        wrsp_data <= '0;
        wrsp_tag <= '0;
        wrsp_err <= 1'b1;
      end
    end
  end

endmodule
