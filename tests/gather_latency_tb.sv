module gather_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 0.481;
  localparam int PAIR_PIXELS = 7680;
  localparam int ROW_PAIRS = 2;
  localparam int WATCHDOG_CYCLES = 40000;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          start = 1'b0;
  logic          first_row = 1'b0;
  logic          set = 1'b0;
  logic          busy;
  logic          advance;
  logic          pos_valid;
  logic [11:0]   pos_x;
  logic          pos_y_odd;
  logic          pos_line_start;
  logic          pos_frame_start;
  logic [8:0]    pos_view;
  logic          pos_last;
  logic          disp_rd;
  logic [7:0]    disp_addr;
  logic [1023:0] disp_rdata;
  logic          color_rd;
  logic [7:0]    color_addr;
  logic [255:0]  color_upper_rdata;
  logic [255:0]  color_lower_rdata;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [29:0]   out_data;
  logic          out_line_start;
  logic          out_frame_start;

  always #(CORE_HALF) clk = ~clk;

  view_map u_view_map (
    .clk(clk),
    .rst(rst),
    .start(start),
    .first_row(first_row),
    .abort(1'b0),
    .set_phase(16'h0000),
    .set_view_step(16'h2000),
    .set_line_step(16'h2000),
    .advance(advance),
    .pos_valid(pos_valid),
    .pos_x(pos_x),
    .pos_y_odd(pos_y_odd),
    .pos_line_start(pos_line_start),
    .pos_frame_start(pos_frame_start),
    .pos_view(pos_view),
    .pos_last(pos_last)
  );

  gather u_gather (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .set(set),
    .busy(busy),
    .pos_valid(pos_valid),
    .pos_x(pos_x),
    .pos_y_odd(pos_y_odd),
    .pos_line_start(pos_line_start),
    .pos_frame_start(pos_frame_start),
    .pos_view(pos_view),
    .pos_last(pos_last),
    .advance(advance),
    .disp_rd(disp_rd),
    .disp_addr(disp_addr),
    .disp_rdata(disp_rdata),
    .color_rd(color_rd),
    .color_addr(color_addr),
    .color_upper_rdata(color_upper_rdata),
    .color_lower_rdata(color_lower_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_line_start(out_line_start),
    .out_frame_start(out_frame_start)
  );

  // memories
  // Reads return a known word in the next cycle and an unknown one otherwise, as the macros do.
  // Disparities stay within plus or minus 2 pixels.
  always @(posedge clk) begin
    disp_rdata <= 'x;
    color_upper_rdata <= 'x;
    color_lower_rdata <= 'x;
    if (disp_rd) begin
      for (int view = 0; view < 8; view++) begin
        for (int entry = 0; entry < 16; entry++) begin
          disp_rdata[128*view + 8*entry +: 8] <= 8'(32'(view * 4 + entry) - 32'd16);
        end
      end
    end
    if (color_rd) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        color_upper_rdata[30*pixel +: 30] <= 30'(32'(color_addr) * 8 + 32'(pixel));
        color_lower_rdata[30*pixel +: 30] <= 30'(32'(color_addr) * 8 + 32'(pixel) + 32'h155);
      end
      color_upper_rdata[255:240] <= '0;
      color_lower_rdata[255:240] <= '0;
    end
  end

  // positions taken and pixels out
  int unsigned cycle = 0;
  int unsigned taken_cycle [$];
  logic [1:0]  taken_marks [$];
  int unsigned positions = 0;
  int unsigned pixels = 0;
  int unsigned longest = 0;
  int unsigned shortest = 0;
  int unsigned errors = 0;
  int unsigned max_latency = 12;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if ($isunknown({pos_valid, advance, out_valid})) begin
        errors++;
        $error("unknown handshake at cycle %0d: pos_valid %b advance %b out_valid %b",
               cycle, pos_valid, advance, out_valid);
      end
      if (pos_valid && advance) begin
        taken_cycle.push_back(cycle);
        taken_marks.push_back({pos_frame_start, pos_line_start});
        positions++;
      end
      if (out_valid && out_ready) begin
        if (taken_cycle.size() == 0) begin
          errors++;
          $error("pixel at cycle %0d with no position taken", cycle);
        end else begin
          int unsigned latency;
          logic [1:0]  marks;
          latency = cycle - taken_cycle.pop_front();
          marks = taken_marks.pop_front();
          if ({out_frame_start, out_line_start} !== marks) begin
            errors++;
            $error("pixel %0d carries frame and line start %b, its position %b", pixels,
                   {out_frame_start, out_line_start}, marks);
          end
          if (pixels == 0 || latency > longest) longest = latency;
          if (pixels == 0 || latency < shortest) shortest = latency;
          pixels++;
        end
      end
    end
  end

  // two row pairs, the first as row 0 of a frame
  task automatic render(input logic first, input logic which_set);
    @(posedge clk);
    start <= 1'b1;
    first_row <= first;
    set <= which_set;
    @(posedge clk);
    start <= 1'b0;
    first_row <= 1'b0;
    @(posedge clk);
    while (busy !== 1'b0) @(posedge clk);
  endtask

  initial begin
    if ($value$plusargs("max_latency=%d", max_latency)) begin
      $display("limit: %0d cycles from a position taken to its pixel", max_latency);
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    for (int pair = 0; pair < ROW_PAIRS; pair++) begin
      render(pair == 0, 1'(pair));
    end
    repeat (16) @(posedge clk);

    if (pixels != ROW_PAIRS * PAIR_PIXELS || positions != pixels) begin
      errors++;
      $error("%0d positions taken and %0d pixels out, expected %0d of each", positions, pixels,
             ROW_PAIRS * PAIR_PIXELS);
    end
    $display("%0d pixels, latency %0d to %0d cycles", pixels, shortest, longest);
    $display("FIGURE gather_latency_cycles %0d", longest);
    if (longest > max_latency) begin
      errors++;
      $error("gather latency %0d cycles, above %0d", longest, max_latency);
    end
    if (errors == 0) begin
      $display("GATHER LATENCY PASS");
    end else begin
      $display("GATHER LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog: %0d cycles, %0d pixels out", WATCHDOG_CYCLES, pixels);
    $display("GATHER LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
