module lane_word_assembler #(
  parameter int VIEW_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 pixel_valid,
  input  logic                 visible,
  input  logic                 reverse,
  input  logic                 view_end,
  input  logic [VIEW_BITS-1:0] view,
  input  logic [7:0]           disparity,
  input  logic [7:0]           fill,
  input  logic [3:0]           first_byte,
  input  logic [6:0]           word,
  input  logic [4:0]           target,
  input  logic                 room,
  output logic                 accept,
  output logic                 hold,
  output logic                 emit,
  output logic [127:0]         emit_data,
  output logic [6:0]           emit_word,
  output logic [VIEW_BITS-1:0] emit_view,
  output logic                 owed
);

  // word under assembly, in memory byte order
  logic [127:0]         current;
  logic [6:0]           current_word;
  logic                 current_reverse;
  logic [VIEW_BITS-1:0] current_view;
  logic                 ending;

  // byte controls in scan order, then in memory order
  logic [15:0] keep_scan;
  logic [15:0] fill_scan;
  logic [15:0] next_fill_scan;
  logic [15:0] keep;
  logic [15:0] fill_byte;
  logic [15:0] next_fill_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keep_scan[j] = (5'(j) < {1'b0, first_byte});
      fill_scan[j] = (5'(j) < target);
      next_fill_scan[j] = (5'(j + 16) < target);
    end
    for (int j = 0; j < 16; j++) begin
      keep[j] = reverse ? keep_scan[15 - j] : keep_scan[j];
      fill_byte[j] = reverse ? fill_scan[15 - j] : fill_scan[j];
      next_fill_byte[j] = reverse ? next_fill_scan[15 - j] : next_fill_scan[j];
    end
  end

  // Bytes past the target take the pixel's own value, which is what the row
  // end needs if no later pixel overwrites them.
  logic [127:0] merged;
  logic [127:0] next_word;
  logic [7:0]   scan_last_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merged[8*j +: 8] = keep[j] ? current[8*j +: 8] : (fill_byte[j] ? fill : disparity);
      next_word[8*j +: 8] = next_fill_byte[j] ? fill : disparity;
    end
  end

  assign scan_last_byte = current_reverse ? current[7:0] : current[127:120];

  // word completion
  logic       complete;
  logic       second;
  logic       in_row;
  logic       next_in_row;
  logic       pixel_emit;
  logic       owed_emit;
  logic [6:0] new_word;
  logic       new_in_row;
  logic [6:0] scan_word;
  logic       word_reverse;

  assign complete = (target >= 5'd15);
  assign second = (target == 5'd31);
  assign in_row = (word < 7'd120);
  assign next_in_row = (word < 7'd119);
  assign new_word = visible ? (complete ? word + 7'd1 : word) : current_word;
  assign new_in_row = (new_word < 7'd120);

  assign pixel_emit = pixel_valid & visible & complete & in_row;
  assign accept = pixel_valid & ~owed & (~pixel_emit | room);
  assign hold = pixel_valid & ~accept;
  assign owed_emit = owed & room;

  assign emit = (accept & pixel_emit) | owed_emit;
  assign emit_data = owed ? current : merged;
  assign scan_word = owed ? current_word : word;
  assign word_reverse = owed ? current_reverse : reverse;
  assign emit_word = word_reverse ? (7'd119 - scan_word) : scan_word;
  assign emit_view = owed ? current_view : view;

  always_ff @(posedge clk) begin
    if (accept) begin
      current_reverse <= reverse;
      current_view <= view;
      if (visible) begin
        current <= complete ? next_word : merged;
        current_word <= new_word;
      end
    end else if (owed_emit) begin
      current <= {16{scan_last_byte}};
      current_word <= current_word + 7'd1;
    end
  end

  // owed while the current word is complete or the view is filled to its end
  always_ff @(posedge clk) begin
    if (rst | start) begin
      owed <= 1'b0;
      ending <= 1'b0;
    end else if (accept) begin
      owed <= (visible & second & next_in_row) | (view_end & new_in_row);
      ending <= view_end & new_in_row;
    end else if (owed_emit) begin
      owed <= ending & (current_word < 7'd119);
      ending <= ending & (current_word < 7'd119);
    end
  end

endmodule
