module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] rst_n_sync;

  always_ff @(posedge clk) begin
    rst_n_sync[0] <= rst_n;
    rst_n_sync[1] <= rst_n_sync[0];
  end

  assign rst = ~rst_n_sync[1];

endmodule
