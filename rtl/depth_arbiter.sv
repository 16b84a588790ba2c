module depth_arbiter #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [LANES-1:0]   depth_req,
  input  logic [8*LANES-1:0] depth_addr,
  output logic [LANES-1:0]   depth_grant,
  output logic [LANES-1:0]   depth_rvalid,
  output logic [63:0]        depth_rdata,

  input  logic               buffer,
  output logic               read_enable,
  output logic [7:0]         read_addr,
  input  logic [63:0]        buffer_rdata_0,
  input  logic [63:0]        buffer_rdata_1
);

  localparam int INDEX_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // round robin from the lane after the last grant
  logic [INDEX_WIDTH-1:0] first_lane;
  logic [INDEX_WIDTH-1:0] granted_lane;

  always_comb begin
    logic [INDEX_WIDTH-1:0] lane;
    depth_grant = '0;
    granted_lane = first_lane;
    for (int step = LANES - 1; step >= 0; step--) begin
      lane = first_lane + INDEX_WIDTH'(step);
      if (depth_req[lane]) begin
        depth_grant = '0;
        depth_grant[lane] = 1'b1;
        granted_lane = lane;
      end
    end
  end

  assign read_enable = |depth_req;
  assign read_addr = depth_addr[8*granted_lane +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= '0;
    end else if (read_enable) begin
      first_lane <= granted_lane + INDEX_WIDTH'(1);
    end
  end

  // read return
  // The macro reads at the edge after the grant and its output is registered at the next one.
  logic [LANES-1:0] grant_delayed;
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delayed <= '0;
      depth_rvalid <= '0;
    end else begin
      grant_delayed <= depth_grant;
      depth_rvalid <= grant_delayed;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((|grant_delayed) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    depth_rdata <= buffer ? buffer_rdata_1 : buffer_rdata_0;
  end

endmodule
