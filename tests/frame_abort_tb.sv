// Frame abort bench: a frame aborted by a video reset whose row 0 took color ring entry 1 or 2, at the ports of
// view_renderer.
//
// The color ring pointer runs on across frame starts, so a frame that follows a frame of one row starts on entry 1,
// and one that follows two such frames on entry 2 (View renderer specification, section "Frames and rows"). The bench
// sends one-row frames of 1,920 pixels, then a frame of 64 pixels on entry +aborted_entry, which a video reset aborts
// while the row of the frame before it is still in its warp, so that row still holds its color entry when the aborted
// frame's rows are released. The frame that the aborted frame's start ended is still rendered whole, and every frame
// start sampled 7,711 core cycles or more after edge j of the video reset finds its color entry and depth buffer free
// (View renderer interface, section "Resets at the ports"). The bench sends the next frame's start at the first video
// edge that is 7,711 core cycles or more after edge j, and a closing frame start after that frame's row.
//
// Every frame of one row carries row 0 of frame 0 of the short_frame case under tests/cases, and the core keeps the
// register reset values, which are that frame's settings, so every complete frame must show that frame's panel
// pixels. The bench checks each panel pixel with its markers, the number of frames, that no pixel of the aborted
// frame reaches the panel, STATUS after the reset and at the end, and FRAME_COUNT. It prints FRAME ABORT PASS or FRAME
// ABORT FAIL, and exits through $fatal on a failure.
module frame_abort_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_PIXELS = 1920;
  localparam int FRAME_PIXELS = 7680;
  localparam int LINE_PIXELS = 3840;
  localparam int ABORTED_ROW_PIXELS = 64;
  localparam int ACCEPT_CYCLES = 7711;
  localparam int FRAME_WAIT_CYCLES = 60000;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam int CORE_FIRST_RISE_PS = 618;
  localparam int VIDEO_FIRST_RISE_PS = 5278;
  localparam int VIDEO_PERIOD_PS = 6734;
  localparam real VIDEO_HALF = 3.367;
  localparam real REG_HALF = 10.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        video_clk = 1'b0;
  logic        video_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        video_valid = 1'b0;
  logic        video_frame_start = 1'b0;
  logic        video_line_start = 1'b0;
  logic [29:0] video_rgb = '0;
  logic [7:0]  video_depth = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        panel_valid;
  logic        panel_ready = 1'b1;
  logic [29:0] panel_data;
  logic        panel_frame_start;
  logic        panel_line_start;
  logic [15:0] scan_out;

  view_renderer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .video_clk(video_clk),
    .video_rst_n(video_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .video_valid(video_valid),
    .video_frame_start(video_frame_start),
    .video_line_start(video_line_start),
    .video_rgb(video_rgb),
    .video_depth(video_depth),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .panel_valid(panel_valid),
    .panel_ready(panel_ready),
    .panel_data(panel_data),
    .panel_frame_start(panel_frame_start),
    .panel_line_start(panel_line_start),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("FRAME ABORT PASS");
      $finish;
    end
    $display("FRAME ABORT FAIL");
    $fatal(1, "%0d errors", error_count);
  endtask

  // clocks
  // core and video edges fall on even picoseconds and register edges on odd ones. each core edge goes to the even
  // picosecond nearest its exact time, so at 962 and 841.75 ps the core runs at exactly seven and eight edges to a
  // video period, and a core edge that would meet a video edge goes 2 ps later.
  real core_period_ns = 0.962;
  longint core_period_fs;

  initial begin
    longint cycle;
    longint rise_ps;
    longint fall_ps;
    longint next_rise_ps;
    if ($value$plusargs("core_period_ns=%f", core_period_ns)) ;
    core_period_fs = $rtoi(core_period_ns * 1.0e6 + 0.5);
    rise_ps = CORE_FIRST_RISE_PS;
    #(real'(rise_ps) / 1000.0);
    cycle = 0;
    forever begin
      core_clk = 1'b1;
      cycle++;
      next_rise_ps = CORE_FIRST_RISE_PS + 2 * ((cycle * core_period_fs + 1000) / 2000);
      if ((next_rise_ps - VIDEO_FIRST_RISE_PS) % VIDEO_PERIOD_PS == 0) next_rise_ps += 2;
      fall_ps = rise_ps + (next_rise_ps - rise_ps) / 2;
      #(real'(fall_ps - rise_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(next_rise_ps - fall_ps) / 1000.0);
      rise_ps = next_rise_ps;
    end
  end

  initial begin
    #1.911;
    forever begin
      #(VIDEO_HALF);
      video_clk = 1'b1;
      #(VIDEO_HALF);
      video_clk = 1'b0;
    end
  end

  initial begin
    #6.291;
    forever begin
      #(REG_HALF);
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
    end
  end

  // core edges, counted at every rising edge, and the count at the latest video edge
  longint core_edges = 0;
  longint core_at_video = 0;
  longint video_period_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  always @(posedge video_clk) begin
    video_period_edges = core_edges - core_at_video;
    core_at_video = core_edges;
  end

  // expected pixels: row 0 of frame 0 of the short_frame case and that frame's panel pixels
  logic [39:0] video_memory [0:16383];
  logic [31:0] panel_memory [0:65535];
  logic [31:0] frames_memory [0:15];

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case_dir=%s", folder)) folder = "tests/cases/short_frame";
    $readmemh({folder, "/video.hex"}, video_memory);
    $readmemh({folder, "/panel.hex"}, panel_memory);
    $readmemh({folder, "/frames.hex"}, frames_memory);
    if ($isunknown(video_memory[0]) || $isunknown(panel_memory[0]) || $isunknown(frames_memory[0])) begin
      fail({"the case files in ", folder, " could not be read"});
      finish_run();
    end
    if (int'(frames_memory[1]) != FRAME_PIXELS || video_memory[1][39] !== 1'b1 || video_memory[ROW_PIXELS + 1][39] !== 1'b1) begin
      fail("frame 0 of the case is not one row of 1,920 pixels with 7,680 panel pixels");
      finish_run();
    end
  endtask

  // panel checker
  // every complete frame must show the case frame's pixels and markers in order. a frame that ends early, a pixel
  // after the expected frames or a pixel without a frame start before it fails the run.
  int expected_frames = 0;
  int frames_seen = 0;
  int frames_complete = 0;
  int frame_pixel = -1;
  int pixels_checked = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && panel_valid === 1'b1 && panel_ready) begin
      logic [31:0] seen;
      logic [31:0] expected;
      seen = {panel_frame_start, panel_line_start, panel_data};
      if ($isunknown(seen)) begin
        fail($sformatf("panel pixel with unknown bits: %08h", seen));
      end else if (panel_frame_start) begin
        if (frame_pixel >= 0 && frame_pixel < FRAME_PIXELS)
          fail($sformatf("frame %0d ended after %0d of %0d pixels", frames_seen - 1, frame_pixel, FRAME_PIXELS));
        frames_seen++;
        frame_pixel = 0;
        if (frames_seen > expected_frames) fail($sformatf("frame %0d reaches the panel, %0d expected", frames_seen - 1,
                                                          expected_frames));
      end else if (frame_pixel < 0 || frame_pixel >= FRAME_PIXELS) begin
        fail($sformatf("panel pixel %08h outside a frame", seen));
      end
      if (frame_pixel >= 0 && frame_pixel < FRAME_PIXELS) begin
        expected = panel_memory[1 + frame_pixel];
        if (seen !== expected)
          fail($sformatf("frame %0d pixel %0d (line %0d, x %0d): expected %08h, seen %08h", frames_seen - 1, frame_pixel,
                         frame_pixel / LINE_PIXELS, frame_pixel % LINE_PIXELS, expected, seen));
        else pixels_checked++;
        frame_pixel++;
        if (frame_pixel == FRAME_PIXELS) frames_complete++;
      end
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_edges;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_edges = 0;
    do begin
      @(negedge reg_clk);
      wait_edges++;
    end while (reg_ack !== 1'b1 && wait_edges < 8);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %02h", address));
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  endtask

  task automatic check_status(input int overrun, input int aborted, input int done, input string what);
    logic [31:0] data;
    reg_access(1'b0, ADDRESS_STATUS, 32'h0, data);
    if (data[0] !== overrun[0] || data[1] !== aborted[0] || (done >= 0 && data[2] !== done[0]) || data[9] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, expected overrun %0d, frame_aborted %0d%s and core_in_reset 0", what, data,
                     overrun, aborted, done >= 0 ? $sformatf(", frame_done %0d", done) : ""));
  endtask

  task automatic clear_status();
    logic [31:0] ignored;
    reg_access(1'b1, ADDRESS_STATUS, 32'h7, ignored);
  endtask

  // video driver
  // idle cycles carry junk, markers included, which the port must ignore while video_valid is low
  task automatic video_idle(input int cycles);
    repeat (cycles) begin
      @(negedge video_clk);
      video_valid = 1'b0;
      video_frame_start = 1'b1;
      video_line_start = 1'b1;
      video_rgb = ~video_rgb;
      video_depth = video_depth + 8'd37;
    end
  endtask

  // a frame of one row: the case row's first length pixels, the first carrying the frame start
  task automatic send_frame(input int length, input bit first_now = 1'b0);
    for (int i = 0; i < length; i++) begin
      if (!(first_now && i == 0)) @(negedge video_clk);
      video_valid = 1'b1;
      video_frame_start = i == 0;
      video_line_start = i == 0;
      video_rgb = video_memory[1 + i][37:8];
      video_depth = video_memory[1 + i][7:0];
    end
    video_idle(16);
  endtask

  longint reset_edge_core = 0;

  task automatic pulse_video_reset();
    @(negedge video_clk);
    video_rst_n = 1'b0;
    @(posedge video_clk);
    reset_edge_core = core_edges;
    repeat (4) @(negedge video_clk);
    video_rst_n = 1'b1;
  endtask

  task automatic wait_complete(input int count, input string what);
    int cycles;
    cycles = 0;
    while (frames_complete < count && cycles < FRAME_WAIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (frames_complete < count)
      fail($sformatf("%s: %0d of %0d frames complete after %0d core cycles", what, frames_complete, count, cycles));
  endtask

  initial begin
    int aborted_entry;
    longint accept_edges;
    logic [31:0] count;

    if (!$value$plusargs("aborted_entry=%d", aborted_entry)) aborted_entry = 1;
    if (aborted_entry != 1 && aborted_entry != 2) begin
      fail($sformatf("+aborted_entry=%0d: the bench places the aborted frame on entry 1 or 2", aborted_entry));
      finish_run();
    end
    $display("core period %0.5f ns, aborted frame on color entry %0d", core_period_ns, aborted_entry);
    fork
      begin
        #(400000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    load_case();

    // power-up: all three resets together, with every clock running
    #200.0;
    @(negedge video_clk);
    video_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (20) @(negedge reg_clk);
    clear_status();
    check_status(0, 0, 0, "after power-up");

    // frames of one row before the aborted frame: entry 0, and entry 1 for an aborted frame on entry 2
    expected_frames = aborted_entry;
    for (int f = 0; f < aborted_entry; f++) send_frame(ROW_PIXELS);

    // the aborted frame ends the one before it, whose row is then in its warp, and the video reset aborts it
    send_frame(ABORTED_ROW_PIXELS);
    pulse_video_reset();
    repeat (30) @(negedge reg_clk);
    check_status(0, 1, -1, "after the video reset");
    clear_status();

    // the frame after the reset: its frame start is sampled at the first video edge 7,711 core cycles or more after
    // edge j, and takes the aborted frame's entry
    while (core_at_video - reset_edge_core + video_period_edges < ACCEPT_CYCLES) @(posedge video_clk);
    @(negedge video_clk);
    fork
      send_frame(ROW_PIXELS, 1'b1);
      begin
        @(posedge video_clk);
        accept_edges = core_at_video - reset_edge_core;
      end
    join
    $display("FIGURE frame start after the video reset: %0d core cycles after edge j", accept_edges);
    if (accept_edges < ACCEPT_CYCLES) fail($sformatf("the frame start came %0d core cycles after edge j, before %0d",
                                                     accept_edges, ACCEPT_CYCLES));
    expected_frames = aborted_entry + 1;

    // a closing frame start ends that frame and opens one that never completes
    @(negedge video_clk);
    video_valid = 1'b1;
    video_frame_start = 1'b1;
    video_line_start = 1'b1;
    video_idle(16);

    wait_complete(expected_frames, "after the closing frame start");
    repeat (3000) @(negedge core_clk);
    if (frame_pixel >= 0 && frame_pixel < FRAME_PIXELS)
      fail($sformatf("frame %0d ended after %0d of %0d pixels", frames_seen - 1, frame_pixel, FRAME_PIXELS));
    if (frames_seen != expected_frames)
      fail($sformatf("%0d frames reached the panel, expected %0d", frames_seen, expected_frames));
    repeat (10) @(negedge reg_clk);
    check_status(0, 0, 1, "at the end");
    reg_access(1'b0, ADDRESS_FRAME_COUNT, 32'h0, count);
    if (count !== 32'(expected_frames))
      fail($sformatf("FRAME_COUNT reads %0d, expected %0d", count, expected_frames));
    $display("frame abort: %0d frames complete, %0d panel pixels checked", frames_complete, pixels_checked);
    finish_run();
  end

endmodule
