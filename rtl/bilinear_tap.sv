module bilinear_tap #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic [63:0]  disparities,
  input  logic [2:0]   view,
  input  logic [3:0]   x_low,
  input  logic         first_word,
  input  logic         word_238,
  input  logic         last_word,
  input  logic [959:0] upper_window,
  input  logic [959:0] lower_window,
  input  logic         odd,
  output logic [9:0]   sample
);

  localparam int LSB = 20 - 10 * CHANNEL;

  // neighbour index, relative to the window
  logic signed [7:0]  disparity;
  logic        [8:0]  left_offset;
  logic        [4:0]  left_raw;
  logic        [4:0]  right_raw;
  logic        [4:0]  low_index;
  logic        [4:0]  high_index;
  logic        [4:0]  left_index;
  logic        [4:0]  right_index;

  assign disparity = disparities[8*view +: 8];
  assign left_offset = {2'b01, x_low[3:1], x_low[0], 3'b000} - 9'(disparity);
  assign left_raw = left_offset[8:4];
  assign right_raw = 5'(({5'(x_low[3:1]) + 5'd9, x_low[0], 3'b000} - 9'(disparity)) >> 4);
  assign low_index = first_word ? 5'd8 : 5'd0;
  assign high_index = last_word ? 5'd15 : (word_238 ? 5'd23 : 5'd31);

  always_comb begin
    left_index = left_raw;
    if (left_raw < low_index) begin
      left_index = low_index;
    end
    if (left_raw > high_index) begin
      left_index = high_index;
    end
    right_index = right_raw;
    if (right_raw < low_index) begin
      right_index = low_index;
    end
    if (right_raw > high_index) begin
      right_index = high_index;
    end
  end

  logic [4:0] left_q;
  logic [4:0] right_q;
  logic [3:0] fraction_q;

  always_ff @(posedge clk) begin
    left_q <= left_index;
    right_q <= right_index;
    fraction_q <= left_offset[3:0];
  end

  // window select
  logic [9:0] upper_channel [32];
  logic [9:0] lower_channel [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      upper_channel[i] = upper_window[30*i + LSB +: 10];
      lower_channel[i] = lower_window[30*i + LSB +: 10];
    end
  end

  logic [9:0] a_q;
  logic [9:0] b_q;
  logic [9:0] c_q;
  logic [9:0] d_q;
  logic [3:0] fraction_r;

  always_ff @(posedge clk) begin
    a_q <= upper_channel[left_q];
    b_q <= upper_channel[right_q];
    c_q <= lower_channel[left_q];
    d_q <= lower_channel[right_q];
    fraction_r <= fraction_q;
  end

  // row sums
  // An even line (fy 0) counts the upper row twice, so both kinds of line take
  // one multiply: sample = (16 (a + c) + fx ((b + d) - (a + c)) + 16) >> 5.
  logic        [10:0] left_sum_q;
  logic signed [11:0] slope_q;
  logic        [3:0]  fraction_s;
  logic        [9:0]  c_or_a;
  logic        [9:0]  d_or_b;

  assign c_or_a = odd ? c_q : a_q;
  assign d_or_b = odd ? d_q : b_q;

  always_ff @(posedge clk) begin
    left_sum_q <= {1'b0, a_q} + {1'b0, c_or_a};
    slope_q <= {2'b00, b_q} + {2'b00, d_or_b} - {2'b00, a_q} - {2'b00, c_or_a};
    fraction_s <= fraction_r;
  end

  // interpolation, round half up
  logic signed [16:0] total;

  assign total = $signed({2'b00, left_sum_q, 4'b0000}) + $signed({1'b0, fraction_s}) * slope_q + 17'sd16;
  assign sample = 10'(total >>> 5);

endmodule
