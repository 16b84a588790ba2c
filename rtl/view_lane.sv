module view_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         first_row,
  input  logic         set,
  input  logic [63:0]  set_gain,
  input  logic [7:0]   set_depth_zero,
  input  logic [3:0]   set_shift,
  output logic         busy,
  output logic         depth_req,
  output logic [7:0]   depth_addr,
  input  logic         depth_grant,
  input  logic         depth_rvalid,
  input  logic [63:0]  depth_rdata,
  output logic         wr_valid,
  output logic [2:0]   wr_view,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_ready
);

  localparam int VIEWS = 8 / LANES;
  localparam int VIEW_BITS = (VIEWS > 1) ? $clog2(VIEWS) : 1;
  localparam logic [VIEW_BITS-1:0] LAST_VIEW = VIEW_BITS'(VIEWS - 1);

  // a single view still needs a one-bit index, held at zero here
  localparam logic [VIEW_BITS-1:0] VIEW_MASK = (VIEWS > 1) ? '1 : '0;

  logic lane_clk;
  logic hold;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(busy | start | rst),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // row settings
  logic [7:0] gain [VIEWS];
  logic [7:0] depth_zero;
  logic [3:0] shift;
  logic       set_row;
  logic       start_reverse;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int v = 0; v < VIEWS; v++) begin
        gain[v] <= 8'd0;
      end
      depth_zero <= 8'd128;
      shift <= 4'd4;
      set_row <= 1'b0;
    end else if (start) begin
      if (first_row) begin
        for (int v = 0; v < VIEWS; v++) begin
          gain[v] <= set_gain[8*(LANE + LANES*v) +: 8];
        end
        depth_zero <= set_depth_zero;
        shift <= set_shift;
      end
      set_row <= set;
    end
  end

  assign start_reverse = first_row ? set_gain[8*LANE + 7] : gain[0][7];

  // depth word requests, in scan order of each view
  logic [VIEW_BITS-1:0] request_view;
  logic [7:0]           request_count;
  logic                 request_done;
  logic [1:0]           reserved;
  logic                 word_used;
  logic                 request_view_last;
  logic [VIEW_BITS-1:0] request_view_next;
  logic                 next_request_reverse;

  assign depth_req = busy & ~request_done & (reserved != 2'd3);
  assign request_view_last = (request_view == LAST_VIEW);
  assign request_view_next = request_view_last ? request_view : request_view + VIEW_BITS'(1);
  assign next_request_reverse = gain[request_view_next & VIEW_MASK][7];

  // the grant arrives late, so it only selects between precomputed values
  logic                 request_wrap;
  logic [7:0]           step_addr;
  logic [7:0]           next_addr;

  assign request_wrap = (request_count == 8'd239);
  assign step_addr = gain[request_view & VIEW_MASK][7] ? depth_addr - 8'd1 : depth_addr + 8'd1;
  assign next_addr = request_wrap ? (next_request_reverse ? 8'd239 : 8'd0) : step_addr;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      request_view <= '0;
      request_count <= '0;
      request_done <= 1'b0;
      depth_addr <= '0;
    end else if (start) begin
      request_view <= '0;
      request_count <= '0;
      request_done <= 1'b0;
      depth_addr <= start_reverse ? 8'd239 : 8'd0;
    end else if (depth_grant) begin
      request_count <= request_wrap ? 8'd0 : request_count + 8'd1;
      depth_addr <= next_addr;
      if (request_wrap) begin
        request_done <= request_view_last;
        request_view <= request_view_next;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(depth_grant) - 2'(word_used);
    end
  end

  // depth word buffer
  logic [63:0] depth_word [3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [1:0]  present;
  logic [63:0] read_word;

  always_ff @(posedge lane_clk) begin
    if (depth_rvalid) begin
      depth_word[write_slot] <= depth_rdata;
    end
  end

  always_comb begin
    case (read_slot)
      2'd0: read_word = depth_word[0];
      2'd1: read_word = depth_word[1];
      default: read_word = depth_word[2];
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      write_slot <= '0;
      read_slot <= '0;
      present <= '0;
    end else begin
      if (depth_rvalid) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (word_used) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      present <= present + 2'(depth_rvalid) - 2'(word_used);
    end
  end

  // pixel issue
  logic [VIEW_BITS-1:0] pixel_view;
  logic [10:0]          pixel_position;
  logic                 pixel_done;
  logic                 pixel_reverse;
  logic                 issue;
  logic [2:0]           byte_index;

  assign pixel_reverse = gain[pixel_view & VIEW_MASK][7];
  assign issue = busy & ~pixel_done & (present != 2'd0) & ~hold;
  assign word_used = issue & (pixel_position[2:0] == 3'd7);
  assign byte_index = pixel_reverse ? ~pixel_position[2:0] : pixel_position[2:0];

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      pixel_view <= '0;
      pixel_position <= '0;
      pixel_done <= 1'b0;
    end else if (issue) begin
      if (pixel_position == 11'd1919) begin
        pixel_position <= '0;
        if (pixel_view == LAST_VIEW) begin
          pixel_done <= 1'b1;
        end else begin
          pixel_view <= pixel_view + VIEW_BITS'(1);
        end
      end else begin
        pixel_position <= pixel_position + 11'd1;
      end
    end
  end

  // stage 0, depth byte
  logic                 valid0;
  logic [7:0]           depth0;
  logic [10:0]          position0;
  logic [VIEW_BITS-1:0] view0;
  logic                 first0;
  logic                 end0;

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      valid0 <= 1'b0;
    end else if (~hold) begin
      valid0 <= issue;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (~hold) begin
      depth0 <= read_word[8*byte_index +: 8];
      position0 <= pixel_position;
      view0 <= pixel_view;
      first0 <= (pixel_position == 11'd0);
      end0 <= (pixel_position == 11'd1919);
    end
  end

  // stage 1, gain times depth offset
  logic                 valid1;
  logic signed [16:0]   product1;
  logic [10:0]          position1;
  logic [VIEW_BITS-1:0] view1;
  logic                 first1;
  logic                 end1;
  logic signed [8:0]    depth_offset;

  assign depth_offset = $signed({1'b0, depth0}) - $signed({1'b0, depth_zero});

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      valid1 <= 1'b0;
    end else if (~hold) begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (~hold) begin
      product1 <= $signed(gain[view0 & VIEW_MASK]) * depth_offset;
      position1 <= position0;
      view1 <= view0;
      first1 <= first0;
      end1 <= end0;
    end
  end

  // stage 2, shift and clamp
  logic                 valid2;
  logic signed [7:0]    disparity2;
  logic [10:0]          position2;
  logic [VIEW_BITS-1:0] view2;
  logic                 first2;
  logic                 end2;
  logic signed [16:0]   shifted;
  logic signed [7:0]    clamped;

  assign shifted = product1 >>> shift;

  always_comb begin
    clamped = shifted[7:0];
    if (shifted > 17'sd127) begin
      clamped = 8'sd127;
    end
    if (shifted < -17'sd128) begin
      clamped = -8'sd128;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      valid2 <= 1'b0;
    end else if (~hold) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (~hold) begin
      disparity2 <= clamped;
      position2 <= position1;
      view2 <= view1;
      first2 <= first1;
      end2 <= end1;
    end
  end

  // stage 3, target position
  // A reverse view runs on mirrored positions (1919 - x), so the stages below
  // treat both directions alike and only the written word is mirrored back.
  logic                 valid3;
  logic signed [7:0]    disparity3;
  logic signed [11:0]   target3;
  logic signed [11:0]   after3;
  logic                 reverse3;
  logic [VIEW_BITS-1:0] view3;
  logic                 first3;
  logic                 end3;
  logic signed [4:0]    offset;
  logic                 reverse2;
  logic signed [11:0]   target;

  assign offset = 5'((9'(disparity2) + 9'sd8) >>> 4);
  assign reverse2 = gain[view2 & VIEW_MASK][7];
  assign target = $signed({1'b0, position2}) + (reverse2 ? -12'(offset) : 12'(offset));

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      valid3 <= 1'b0;
    end else if (~hold) begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (~hold) begin
      disparity3 <= disparity2;
      target3 <= target;
      after3 <= target + 12'sd1;
      reverse3 <= reverse2;
      view3 <= view2;
      first3 <= first2;
      end3 <= end2;
    end
  end

  // stage 4, furthest position compared and updated in one cycle
  logic [11:0]          next_free;
  logic signed [7:0]    last_written;
  logic [11:0]          free_now;
  logic                 visible;
  logic signed [7:0]    farther;
  logic signed [7:0]    hole_fill;

  assign free_now = first3 ? 12'd0 : next_free;
  assign visible = (target3 >= $signed(free_now));
  assign farther = ((last_written < disparity3) ^ reverse3) ? last_written : disparity3;
  assign hole_fill = (free_now == 12'd0) ? disparity3 : farther;

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      next_free <= '0;
      last_written <= '0;
    end else if (valid3 & ~hold) begin
      if (visible) begin
        next_free <= after3;
        last_written <= disparity3;
      end else begin
        next_free <= free_now;
      end
    end
  end

  logic                 valid4;
  logic                 visible4;
  logic                 reverse4;
  logic                 end4;
  logic                 row_end4;
  logic [VIEW_BITS-1:0] view4;
  logic [7:0]           disparity4;
  logic [7:0]           fill4;
  logic [3:0]           first_byte4;
  logic [6:0]           word4;
  logic [4:0]           target4;

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      valid4 <= 1'b0;
    end else if (~hold) begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (~hold) begin
      visible4 <= visible;
      reverse4 <= reverse3;
      end4 <= end3;
      row_end4 <= end3 & (view3 == LAST_VIEW);
      view4 <= view3;
      disparity4 <= disparity3;
      fill4 <= hole_fill;
      first_byte4 <= free_now[3:0];
      word4 <= free_now[10:4];
      target4 <= target3[4:0] - {free_now[4], 4'b0000};
    end
  end

  // stage 5, word assembly
  logic                 room;
  logic                 accept;
  logic                 emit;
  logic [127:0]         emit_data;
  logic [6:0]           emit_word;
  logic [VIEW_BITS-1:0] emit_view;
  logic                 owed;

  lane_word_assembler #(
    .VIEW_BITS(VIEW_BITS)
  ) u_assembler (
    .clk(lane_clk),
    .rst(rst),
    .start(start),
    .pixel_valid(valid4),
    .visible(visible4),
    .reverse(reverse4),
    .view_end(end4),
    .view(view4),
    .disparity(disparity4),
    .fill(fill4),
    .first_byte(first_byte4),
    .word(word4),
    .target(target4),
    .room(room),
    .accept(accept),
    .hold(hold),
    .emit(emit),
    .emit_data(emit_data),
    .emit_word(emit_word),
    .emit_view(emit_view),
    .owed(owed)
  );

  // write queue, head first
  logic [127:0]         queue_data [2];
  logic [6:0]           queue_word [2];
  logic [VIEW_BITS-1:0] queue_view [2];
  logic [1:0]           queued;
  logic                 taken;

  assign room = (queued != 2'd2);
  assign taken = wr_valid & wr_ready;
  assign wr_valid = (queued != 2'd0);
  assign wr_data = queue_data[0];
  assign wr_addr = {set_row, queue_word[0]};
  assign wr_view = 3'(LANE + LANES * int'(queue_view[0]));

  always_ff @(posedge lane_clk) begin
    if ((queued == 2'd0) | ((queued == 2'd1) & taken)) begin
      queue_data[0] <= emit_data;
      queue_word[0] <= emit_word;
      queue_view[0] <= emit_view;
    end else if (taken) begin
      queue_data[0] <= queue_data[1];
      queue_word[0] <= queue_word[1];
      queue_view[0] <= queue_view[1];
    end
    if ((queued == 2'd1) & ~taken) begin
      queue_data[1] <= emit_data;
      queue_word[1] <= emit_word;
      queue_view[1] <= emit_view;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(emit) - 2'(taken);
    end
  end

  // row completion
  logic row_done;

  always_ff @(posedge lane_clk) begin
    if (rst | start) begin
      row_done <= 1'b0;
    end else if (accept & row_end4) begin
      row_done <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (row_done & ~owed & (queued == 2'(taken))) begin
      busy <= 1'b0;
    end
  end

endmodule
