module disparity_select (
  input  logic         clk,
  input  logic         word_clk,
  input  logic [127:0] rdata,
  input  logic [3:0]   position,
  output logic [7:0]   disparity
);

  logic [127:0] word;

  // word_clk pulses only in the cycle after a read
  always_ff @(posedge word_clk) begin
    word <= rdata;
  end

  always_ff @(posedge clk) begin
    disparity <= word[8*position +: 8];
  end

endmodule
