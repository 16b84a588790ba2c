module view_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        first_row,
  input  logic        abort,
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
  logic [15:0] double_step;

  assign double_step = {set_view_step[14:0], 1'b0};

  // accumulators of the position after the offered one
  logic [15:0] next_acc [3];
  logic [11:0] next_x;
  logic        next_odd;
  logic        next_valid;

  // accumulators of pixel 0 of the coming line
  logic [15:0] line_acc [3];

  // The start cycle only loads the frame's settings and line base. Positions begin one cycle
  // later from a local flop, so no add follows the start pulse in the same cycle.
  logic launch;
  logic launch_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= 1'b0;
      launch_frame <= 1'b0;
    end else begin
      launch <= start;
      launch_frame <= start & first_row;
    end
  end

  // line cut
  // An aborted frame ends with the line on offer, so no position follows that line's x = 3839.
  logic stop;
  logic cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b0;
    end else begin
      stop <= abort | (stop & ~start);
    end
  end

  assign cut = stop | abort;

  logic next_line_end;
  logic take;
  logic offered_line_end;

  assign next_line_end = (next_x == LAST_X);
  assign take = pos_valid & advance;
  assign offered_line_end = pos_valid & (pos_x == LAST_X);

  // settings latch
  always_ff @(posedge clk) begin
    if (start & first_row) begin
      pixel_step <= set_view_step + double_step;
      line_step <= set_line_step;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (start & first_row) begin
      line_acc[0] <= set_phase;
      line_acc[1] <= set_phase + set_view_step;
      line_acc[2] <= set_phase + double_step;
    end else if (launch) begin
      for (int s = 0; s < 3; s++) begin
        next_acc[s] <= line_acc[s] + pixel_step;
        line_acc[s] <= line_acc[s] + line_step;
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
    end else if (launch) begin
      next_valid <= 1'b1;
      next_x <= 12'd1;
      next_odd <= 1'b0;
    end else if (take & next_valid) begin
      if (next_line_end) begin
        next_valid <= ~next_odd & ~cut;
        next_x <= 12'd0;
        next_odd <= 1'b1;
      end else begin
        next_x <= next_x + 12'd1;
      end
    end else if (cut & offered_line_end) begin
      next_valid <= 1'b0;
    end
  end

  // offered position
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_valid <= 1'b0;
    end else if (launch) begin
      pos_valid <= 1'b1;
    end else if (take & ~next_valid) begin
      pos_valid <= 1'b0;
    end
  end

  // A cut that arrives while x = 3839 of the first line is still on offer makes it the last.
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_x <= 12'd0;
      pos_y_odd <= 1'b0;
      pos_line_start <= 1'b0;
      pos_frame_start <= 1'b0;
      pos_last <= 1'b0;
    end else if (launch) begin
      pos_x <= 12'd0;
      pos_y_odd <= 1'b0;
      pos_line_start <= 1'b1;
      pos_frame_start <= launch_frame;
      pos_last <= 1'b0;
    end else if (take & next_valid) begin
      pos_x <= next_x;
      pos_y_odd <= next_odd;
      pos_line_start <= (next_x == 12'd0);
      pos_frame_start <= 1'b0;
      pos_last <= next_line_end & (next_odd | cut);
    end else if (cut & offered_line_end) begin
      pos_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pos_view <= {line_acc[2][15:13], line_acc[1][15:13], line_acc[0][15:13]};
    end else if (take & next_valid) begin
      pos_view <= {next_acc[2][15:13], next_acc[1][15:13], next_acc[0][15:13]};
    end
  end

endmodule
