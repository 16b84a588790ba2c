module view_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        first_row,
  input  logic [15:0] set_phase,
  input  logic [15:0] set_view_step,
  input  logic [15:0] set_line_step,
  input  logic        advance,
  output logic        pos_valid,
  output logic [11:0] pos_x,
  output logic        pos_y_odd,
  output logic        pos_line_start,
  output logic        pos_frame_start,
  output logic [8:0]  pos_view,
  output logic        pos_last
);

  localparam logic [11:0] LAST_X = 12'd3839;

  // frame settings
  logic [15:0] pixel_step;
  logic [15:0] line_step;

  // accumulators of the position after the offered one
  logic [15:0] next_acc [3];
  logic [11:0] next_x;
  logic        next_odd;
  logic        next_valid;

  // accumulators of pixel 0 of the next line
  logic [15:0] line_acc [3];

  // start values, row 0 of a frame from the ports
  logic [15:0] double_step;
  logic [15:0] quad_step;
  logic [15:0] first_acc [3];
  logic [15:0] first_next [3];
  logic [15:0] first_line [3];
  logic [15:0] start_acc [3];

  logic next_line_end;
  logic take;

  assign double_step = {set_view_step[14:0], 1'b0};
  assign quad_step = {set_view_step[13:0], 2'b00};

  assign first_acc[0] = set_phase;
  assign first_acc[1] = set_phase + set_view_step;
  assign first_acc[2] = set_phase + double_step;
  assign first_next[0] = set_phase + set_view_step + double_step;
  assign first_next[1] = set_phase + quad_step;
  assign first_next[2] = set_phase + set_view_step + quad_step;
  assign first_line[0] = set_phase + set_line_step;
  assign first_line[1] = set_phase + set_view_step + set_line_step;
  assign first_line[2] = set_phase + double_step + set_line_step;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      start_acc[s] = first_row ? first_acc[s] : line_acc[s];
    end
  end

  assign next_line_end = (next_x == LAST_X);
  assign take = pos_valid & advance;

  // settings latch
  always_ff @(posedge clk) begin
    if (start & first_row) begin
      pixel_step <= set_view_step + double_step;
      line_step <= set_line_step;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (start) begin
      for (int s = 0; s < 3; s++) begin
        next_acc[s] <= first_row ? first_next[s] : line_acc[s] + pixel_step;
        line_acc[s] <= first_row ? first_line[s] : line_acc[s] + line_step;
      end
    end else if (take & next_valid) begin
      if (next_line_end) begin
        if (~next_odd) begin
          for (int s = 0; s < 3; s++) begin
            next_acc[s] <= line_acc[s];
            line_acc[s] <= line_acc[s] + line_step;
          end
        end
      end else begin
        for (int s = 0; s < 3; s++) begin
          next_acc[s] <= next_acc[s] + pixel_step;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_x <= 12'd0;
      next_odd <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b1;
      next_x <= 12'd1;
      next_odd <= 1'b0;
    end else if (take & next_valid) begin
      if (next_line_end) begin
        next_valid <= ~next_odd;
        next_x <= 12'd0;
        next_odd <= 1'b1;
      end else begin
        next_x <= next_x + 12'd1;
      end
    end
  end

  // offered position
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= 1'b0;
    end else if (start) begin
      pos_valid <= 1'b1;
    end else if (take & ~next_valid) begin
      pos_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_x <= 12'd0;
      pos_y_odd <= 1'b0;
      pos_line_start <= 1'b0;
      pos_frame_start <= 1'b0;
      pos_last <= 1'b0;
    end else if (start) begin
      pos_x <= 12'd0;
      pos_y_odd <= 1'b0;
      pos_line_start <= 1'b1;
      pos_frame_start <= first_row;
      pos_last <= 1'b0;
    end else if (take & next_valid) begin
      pos_x <= next_x;
      pos_y_odd <= next_odd;
      pos_line_start <= (next_x == 12'd0);
      pos_frame_start <= 1'b0;
      pos_last <= next_line_end & next_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pos_view <= {start_acc[2][15:13], start_acc[1][15:13], start_acc[0][15:13]};
    end else if (take & next_valid) begin
      pos_view <= {next_acc[2][15:13], next_acc[1][15:13], next_acc[0][15:13]};
    end
  end

endmodule
