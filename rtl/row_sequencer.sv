module row_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             row_start,
  input  logic             row_frame_start,
  output logic             accept_line,
  output logic             accept_frame,
  output logic [1:0]       alloc_entry,
  output logic             alloc_buffer,
  input  logic             row_complete,
  input  logic [1:0]       row_complete_entry,
  input  logic             input_busy,
  input  logic             input_flushing,

  input  logic [63:0]      set_gain,
  input  logic [7:0]       set_depth_zero,
  input  logic [3:0]       set_shift,
  input  logic [15:0]      set_phase,
  input  logic [15:0]      set_view_step,
  input  logic [15:0]      set_line_step,
  input  logic             set_reload,
  input  logic             set_ready,

  output logic             warp_start,
  output logic             warp_first_row,
  output logic             warp_set,
  output logic             warp_buffer,
  output logic [63:0]      lane_gain,
  output logic [7:0]       lane_depth_zero,
  output logic [3:0]       lane_shift,
  input  logic [LANES-1:0] lane_busy,

  output logic             gather_start,
  output logic             gather_first_row,
  output logic             gather_set,
  output logic             gather_cut,
  output logic [1:0]       upper_entry,
  output logic [1:0]       lower_entry,
  output logic [15:0]      map_phase,
  output logic [15:0]      map_view_step,
  output logic [15:0]      map_line_step,
  input  logic             gather_busy,

  output logic             overrun_event,
  output logic             frame_aborted_event,
  output logic             frame_done_event
);

  localparam int ENTRIES = 3;
  localparam logic [10:0] ROWS = 11'd1080;

  function automatic logic [1:0] ring_next(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [1:0] ring_previous(input logic [1:0] entry);
    return (entry == 2'd0) ? 2'd2 : entry - 2'd1;
  endfunction

  function automatic logic pick(input logic [2:0] bits, input logic [1:0] entry);
    return |(bits & (3'b001 << entry));
  endfunction

  // row entries
  // Entry e stands for the row held in color ring entry e, with the depth buffer and disparity set
  // that the row holds at the moment. Rows take entries in ring order, which is also the order of
  // their warps and gathers.
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_depth_held;
  logic [ENTRIES-1:0] entry_set_held;
  logic [ENTRIES-1:0] entry_complete;
  logic [ENTRIES-1:0] entry_warp_started;
  logic [ENTRIES-1:0] entry_warped;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_current;
  logic [ENTRIES-1:0] entry_discard;
  logic [ENTRIES-1:0] entry_buffer;
  logic [ENTRIES-1:0] entry_set;

  logic [1:0]  color_next;
  logic        depth_next;
  logic        set_next;
  logic [1:0]  warp_pointer;
  logic [1:0]  gather_pointer;
  logic [1:0]  warp_entry;
  logic [1:0]  gather_entry;
  logic [1:0]  frame_first_entry;
  logic        frame_active;
  logic [10:0] row_index;
  logic        warp_active;
  logic        gather_active;

  // resources
  logic [1:0] depth_busy;
  logic [1:0] set_busy;
  logic       discard_pending;
  logic       resources_free;

  always_comb begin
    depth_busy = '0;
    set_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      depth_busy[entry_buffer[entry]] |= entry_depth_held[entry];
      set_busy[entry_set[entry]] |= entry_set_held[entry];
    end
  end

  assign discard_pending = |entry_discard;
  assign resources_free = ~pick(entry_busy, color_next) & ~depth_busy[depth_next] & ~discard_pending;

  // input rows
  // A frame start always ends the frame before it. Rows past the 1080th are dropped quietly, and a
  // row that finds its color entry or depth buffer held is dropped and aborts its frame.
  logic row_index_open;
  logic allocate;
  logic overrun;
  logic flush_abort;
  logic line_abort;
  logic [1:0] newest_entry;

  assign row_index_open = row_index != ROWS;
  assign accept_frame = resources_free;
  assign accept_line = resources_free & frame_active & row_index_open;
  assign alloc_entry = color_next;
  assign alloc_buffer = depth_next;
  assign allocate = row_start & (row_frame_start ? accept_frame : accept_line);
  assign overrun = row_start & ~resources_free & (row_frame_start | (frame_active & row_index_open));
  assign line_abort = overrun & ~row_frame_start;
  assign flush_abort = input_flushing & frame_active;
  assign newest_entry = ring_previous(color_next);

  // unit starts
  logic       abort;
  logic       warp_go;
  logic       warp_done;
  logic       gather_go;
  logic       gather_done;
  logic       release_discards;
  logic [1:0] gather_following;

  assign gather_following = ring_next(gather_pointer);

  // no unit starts while a frame is being aborted, nor in the cycle that aborts it
  assign abort = line_abort | flush_abort;

  assign warp_go = set_ready & ~warp_active & ~discard_pending & ~abort
                 & pick(entry_busy, warp_pointer) & pick(entry_complete, warp_pointer)
                 & ~pick(entry_warp_started, warp_pointer) & ~set_busy[set_next];

  assign gather_go = ~gather_active & ~discard_pending & ~abort
                   & pick(entry_busy, gather_pointer) & pick(entry_warped, gather_pointer)
                   & (pick(entry_last, gather_pointer)
                      | (pick(entry_busy, gather_following) & pick(entry_complete, gather_following)));

  assign warp_done = warp_active & ~warp_start & ~(|lane_busy);
  assign gather_done = gather_active & ~gather_start & ~gather_busy;

  // The rows of an aborted frame are let go together, once no unit and no input write still
  // uses any of them. The ring then rewinds to the first of them, so rows stay in ring order.
  assign release_discards = discard_pending & ~warp_active & ~gather_active & ~input_busy;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
      entry_depth_held <= '0;
      entry_set_held <= '0;
      entry_complete <= '0;
      entry_warp_started <= '0;
      entry_warped <= '0;
      entry_first <= '0;
      entry_last <= '0;
      entry_current <= '0;
      entry_discard <= '0;
      entry_buffer <= '0;
      entry_set <= '0;
    end else begin
      if (row_complete) begin
        entry_complete[row_complete_entry] <= 1'b1;
      end

      if (warp_go) begin
        entry_warp_started[warp_pointer] <= 1'b1;
        entry_set_held[warp_pointer] <= 1'b1;
        entry_set[warp_pointer] <= set_next;
      end

      if (warp_done) begin
        entry_warped[warp_entry] <= 1'b1;
        entry_depth_held[warp_entry] <= 1'b0;
      end

      if (gather_done && !pick(entry_discard, gather_entry)) begin
        entry_busy[gather_entry] <= 1'b0;
        entry_set_held[gather_entry] <= 1'b0;
      end

      if (row_start && row_frame_start) begin
        if (pick(entry_busy & entry_current & ~entry_discard, newest_entry)) begin
          entry_last[newest_entry] <= 1'b1;
        end
        entry_current <= '0;
      end

      if (abort) begin
        entry_discard <= entry_discard | (entry_busy & entry_current);
      end

      if (release_discards) begin
        entry_busy <= entry_busy & ~entry_discard;
        entry_depth_held <= entry_depth_held & ~entry_discard;
        entry_set_held <= entry_set_held & ~entry_discard;
        entry_discard <= '0;
      end

      if (allocate) begin
        entry_busy[color_next] <= 1'b1;
        entry_depth_held[color_next] <= 1'b1;
        entry_set_held[color_next] <= 1'b0;
        entry_complete[color_next] <= 1'b0;
        entry_warp_started[color_next] <= 1'b0;
        entry_warped[color_next] <= 1'b0;
        entry_first[color_next] <= row_frame_start;
        entry_last[color_next] <= ~row_frame_start & (row_index == ROWS - 11'd1);
        entry_current[color_next] <= 1'b1;
        entry_buffer[color_next] <= depth_next;
      end
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      color_next <= '0;
      depth_next <= 1'b0;
      set_next <= 1'b0;
      warp_pointer <= '0;
      gather_pointer <= '0;
      warp_entry <= '0;
      gather_entry <= '0;
      frame_first_entry <= '0;
    end else begin
      if (allocate) begin
        color_next <= ring_next(color_next);
        depth_next <= ~depth_next;
        if (row_frame_start) begin
          frame_first_entry <= color_next;
        end
      end

      if (warp_go) begin
        warp_pointer <= ring_next(warp_pointer);
        warp_entry <= warp_pointer;
        set_next <= ~set_next;
      end

      if (gather_go) begin
        gather_pointer <= gather_following;
        gather_entry <= gather_pointer;
      end

      if (release_discards) begin
        color_next <= frame_first_entry;
        if (!pick(entry_busy & ~entry_discard & ~entry_warp_started, warp_pointer)) begin
          warp_pointer <= frame_first_entry;
        end
        if (!pick(entry_busy & ~entry_discard, gather_pointer)) begin
          gather_pointer <= frame_first_entry;
        end
      end
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      row_index <= '0;
    end else begin
      if (row_start && row_frame_start) begin
        frame_active <= accept_frame;
        row_index <= 11'd1;
      end else if (allocate) begin
        row_index <= row_index + 11'd1;
      end else if (line_abort) begin
        frame_active <= 1'b0;
      end
      if (flush_abort) begin
        frame_active <= 1'b0;
      end
    end
  end

  // unit control
  always_ff @(posedge clk) begin
    if (rst) begin
      warp_active <= 1'b0;
      gather_active <= 1'b0;
      warp_start <= 1'b0;
      gather_start <= 1'b0;
      warp_first_row <= 1'b0;
      warp_set <= 1'b0;
      warp_buffer <= 1'b0;
      gather_first_row <= 1'b0;
      gather_set <= 1'b0;
      gather_cut <= 1'b0;
      upper_entry <= '0;
      lower_entry <= '0;
    end else begin
      warp_start <= warp_go;
      gather_start <= gather_go;

      // only a gather of the frame being aborted stops at its line end
      gather_cut <= abort & gather_active & pick(entry_current, gather_entry);

      if (warp_go) begin
        warp_active <= 1'b1;
        warp_first_row <= pick(entry_first, warp_pointer);
        warp_set <= set_next;
        warp_buffer <= pick(entry_buffer, warp_pointer);
      end else if (warp_done) begin
        warp_active <= 1'b0;
      end

      if (gather_go) begin
        gather_active <= 1'b1;
        gather_first_row <= pick(entry_first, gather_pointer);
        gather_set <= pick(entry_set, gather_pointer);
        upper_entry <= gather_pointer;
        lower_entry <= pick(entry_last, gather_pointer) ? gather_pointer : gather_following;
      end else if (gather_done) begin
        gather_active <= 1'b0;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 1'b0;
      frame_aborted_event <= 1'b0;
      frame_done_event <= 1'b0;
    end else begin
      overrun_event <= overrun;
      frame_aborted_event <= overrun | flush_abort;
      frame_done_event <= gather_done & pick(entry_last, gather_entry) & ~pick(entry_discard, gather_entry);
    end
  end

  // frame settings
  // Row 0 of a frame can start its warp or gather after the next frame start has already moved
  // new settings into the shadow. Each frame's settings are therefore kept with the depth buffer
  // and the color entry of its row 0, taken one cycle after its frame start reached the shadow.
  // Frames that start after a core reset and before the resent set has arrived copy the reset
  // values, so every copy takes the shadow again when that set arrives.
  logic       capture;
  logic [1:0] capture_entry;
  logic       capture_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      capture_entry <= '0;
      capture_buffer <= 1'b0;
    end else begin
      capture <= allocate & row_frame_start;
      capture_entry <= color_next;
      capture_buffer <= depth_next;
    end
  end

  logic [75:0] lane_settings [2];
  logic [47:0] map_settings [ENTRIES];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_lane_settings
    logic        settings_enable;
    logic        settings_clk;
    logic [75:0] settings;

    assign settings_enable = (capture & (capture_buffer == 1'(buffer))) | set_reload | rst;

    clock_gate u_lane_settings_gate (
      .clk         (clk),
      .enable      (settings_enable),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      settings <= {set_shift, set_depth_zero, set_gain};
    end

    assign lane_settings[buffer] = settings;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_map_settings
    logic        settings_enable;
    logic        settings_clk;
    logic [47:0] settings;

    assign settings_enable = (capture & (capture_entry == 2'(entry))) | set_reload | rst;

    clock_gate u_map_settings_gate (
      .clk         (clk),
      .enable      (settings_enable),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      settings <= {set_line_step, set_view_step, set_phase};
    end

    assign map_settings[entry] = settings;
  end

  // The units add to their settings in the start cycle, so the chosen copy is registered at the
  // decision and reaches them straight from flops.
  logic [47:0] map_choice;
  logic        lane_output_clk;
  logic        map_output_clk;

  always_comb begin
    map_choice = map_settings[2];
    if (gather_pointer == 2'd0) begin
      map_choice = map_settings[0];
    end else if (gather_pointer == 2'd1) begin
      map_choice = map_settings[1];
    end
  end

  clock_gate u_lane_output_gate (
    .clk         (clk),
    .enable      (warp_go | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_output_clk)
  );

  clock_gate u_map_output_gate (
    .clk         (clk),
    .enable      (gather_go | rst),
    .test_enable (scan_en),
    .gated_clk   (map_output_clk)
  );

  always_ff @(posedge lane_output_clk) begin
    {lane_shift, lane_depth_zero, lane_gain} <= lane_settings[pick(entry_buffer, warp_pointer)];
  end

  always_ff @(posedge map_output_clk) begin
    {map_line_step, map_view_step, map_phase} <= map_choice;
  end

endmodule
