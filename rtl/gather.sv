module gather (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          start,
  input  logic          set,
  output logic          busy,
  input  logic          pos_valid,
  input  logic [11:0]   pos_x,
  input  logic          pos_y_odd,
  input  logic          pos_line_start,
  input  logic          pos_frame_start,
  input  logic [8:0]    pos_view,
  input  logic          pos_last,
  output logic          advance,
  output logic          disp_rd,
  output logic [7:0]    disp_addr,
  input  logic [1023:0] disp_rdata,
  output logic          color_rd,
  output logic [7:0]    color_addr,
  input  logic [255:0]  color_upper_rdata,
  input  logic [255:0]  color_lower_rdata,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [29:0]   out_data,
  output logic          out_line_start,
  output logic          out_frame_start
);

  localparam int DEPTH = 8;

  // pipeline control, stages 1 to 6
  logic [6:1]  valid;
  logic [11:0] x1;
  logic [11:0] x2;
  logic [3:0]  x3;
  logic [8:0]  view1;
  logic [8:0]  view2;
  logic [8:0]  view3;
  logic [5:1]  odd;
  logic [6:1]  line_start;
  logic [6:1]  frame_start;
  logic [6:1]  last;
  logic        first_word3;
  logic        word_238_3;
  logic        last_word3;

  logic [3:0]  outstanding;
  logic        transfer;

  // The pipeline never stalls. A position is taken only while the output
  // queue has room for every pixel in flight, so memory data always meet
  // their pixel at a fixed stage.
  assign advance = pos_valid & (outstanding < 4'(DEPTH));
  assign transfer = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], advance};
    end
  end

  always_ff @(posedge clk) begin
    x1 <= pos_x;
    view1 <= pos_view;
    x2 <= x1;
    view2 <= view1;
    x3 <= x2[3:0];
    view3 <= view2;
    first_word3 <= (x2[11:4] == 8'd0);
    word_238_3 <= (x2[11:4] == 8'd238);
    last_word3 <= (x2[11:4] == 8'd239);
    odd <= {odd[4:1], pos_y_odd};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_start <= '0;
      frame_start <= '0;
      last <= '0;
    end else begin
      line_start <= {line_start[5:1], pos_line_start};
      frame_start <= {frame_start[5:1], pos_frame_start};
      last <= {last[5:1], pos_last};
    end
  end

  // row state
  logic set_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_row <= 1'b0;
    end else if (start) begin
      set_row <= set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(advance) - 4'(transfer);
    end
  end

  // disparity reads
  // The word for pixels 32w..32w+31 is read when pixel 32w-1 is taken, and
  // lands in the word registers just after that pixel has used the old word.
  logic [6:0] disp_word;
  logic       disp_load;
  logic       disp_trigger;

  assign disp_trigger = advance & (pos_x[4:0] == 5'd31) & ~pos_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_rd <= 1'b0;
      disp_load <= 1'b0;
      disp_addr <= '0;
      disp_word <= '0;
    end else begin
      disp_load <= disp_rd;
      if (start) begin
        disp_rd <= 1'b1;
        disp_addr <= {set, 7'd0};
        disp_word <= 7'd1;
      end else if (disp_trigger) begin
        disp_rd <= 1'b1;
        disp_addr <= {set_row, disp_word};
        disp_word <= (disp_word == 7'd119) ? 7'd0 : disp_word + 7'd1;
      end else begin
        disp_rd <= 1'b0;
      end
    end
  end

  // color reads
  // Three reads at start fill window slots 1 to 3. Then pixel 16W+15 in stage 2
  // reads word W+3, which shifts in as that pixel leaves stage 4. The count
  // wraps at 240, so the slots past pixel 1919 already hold the next line.
  logic [7:0] color_word;
  logic [1:0] preload;
  logic       color_shift;
  logic       color_trigger;

  assign color_trigger = valid[2] & (x2[3:0] == 4'd15) & ~last[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      color_rd <= 1'b0;
      color_shift <= 1'b0;
      color_addr <= '0;
      color_word <= '0;
      preload <= '0;
    end else begin
      color_shift <= color_rd;
      if (start) begin
        color_rd <= 1'b1;
        color_addr <= 8'd0;
        color_word <= 8'd1;
        preload <= 2'd2;
      end else if ((preload != 2'd0) | color_trigger) begin
        color_rd <= 1'b1;
        color_addr <= color_word;
        color_word <= (color_word == 8'd239) ? 8'd0 : color_word + 8'd1;
        if (preload != 2'd0) begin
          preload <= preload - 2'd1;
        end
      end else begin
        color_rd <= 1'b0;
      end
    end
  end

  // clock gates
  logic word_clk;
  logic window_clk;
  logic tap_enable;
  logic [2:0] tap_clk;

  assign tap_enable = valid[3] | valid[4] | valid[5] | rst;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(disp_load | rst),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(color_shift | rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // disparity words and position select
  logic [63:0] disparities;

  for (genvar v = 0; v < 8; v++) begin : g_view
    disparity_select u_select (
      .clk(clk),
      .word_clk(word_clk),
      .rdata(disp_rdata[128*v +: 128]),
      .position(x2[4:1]),
      .disparity(disparities[8*v +: 8])
    );
  end

  // color window, slot k holds word W-1+k of the pixel in stage 4
  logic [959:0] upper_window;
  logic [959:0] lower_window;

  always_ff @(posedge window_clk) begin
    upper_window <= {color_upper_rdata[239:0], upper_window[959:240]};
    lower_window <= {color_lower_rdata[239:0], lower_window[959:240]};
  end

  // tap paths
  logic [29:0] samples;

  for (genvar s = 0; s < 3; s++) begin : g_tap
    clock_gate u_tap_gate (
      .clk(clk),
      .enable(tap_enable),
      .test_enable(scan_en),
      .gated_clk(tap_clk[s])
    );

    bilinear_tap #(
      .CHANNEL(s)
    ) u_tap (
      .clk(tap_clk[s]),
      .disparities(disparities),
      .view(view3[3*s +: 3]),
      .x_low(x3),
      .first_word(first_word3),
      .word_238(word_238_3),
      .last_word(last_word3),
      .upper_window(upper_window),
      .lower_window(lower_window),
      .odd(odd[5]),
      .sample(samples[20 - 10*s +: 10])
    );
  end

  // output queue
  logic [32:0]  entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fill;
  logic [3:0]   fill_next;
  logic         out_last;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      entry[write_pointer] <= {last[6], frame_start[6], line_start[6], samples};
    end
  end

  assign fill_next = fill + 4'(valid[6]) - 4'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(valid[6]);
      read_pointer <= read_pointer + 3'(transfer);
      fill <= fill_next;
      out_valid <= (fill_next != 4'd0);
    end
  end

  logic [32:0] head;

  assign head = entry[read_pointer];
  assign out_data = head[29:0];
  assign out_line_start = out_valid & head[30];
  assign out_frame_start = out_valid & head[31];
  assign out_last = head[32];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (transfer & out_last) begin
      busy <= 1'b0;
    end
  end

endmodule
