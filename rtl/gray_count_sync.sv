module gray_count_sync #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_increment,

  input  logic             dest_clk,
  output logic [WIDTH-1:0] dest_count
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] count_gray;
  logic [WIDTH-1:0] gray_sync;

  assign count_next = count + WIDTH'(1);

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      count <= '0;
      count_gray <= '0;
    end else if (source_increment) begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // The Gray copy must stay the Gray code of the count, so it moves one bit per increment. After an
  // arbitrary start only reset makes the two agree, and the check runs once they do.
  assert property (@(posedge source_clk)
    count_gray == (count ^ (count >> 1)) |=> count_gray == (count ^ (count >> 1)));

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit u_sync_count (
      .clk (dest_clk),
      .d   (count_gray[bit_index]),
      .q   (gray_sync[bit_index])
    );
  end

  always_comb begin
    dest_count[WIDTH-1] = gray_sync[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      dest_count[bit_index] = dest_count[bit_index + 1] ^ gray_sync[bit_index];
    end
  end

endmodule
