module fakeram7_256x256 (
  output logic [255:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] memory [256];

  // A write replaces the whole word. The output is unknown after every edge that did not read,
  // and an unknown control input with the macro enabled spoils what it may have written.
  always @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
