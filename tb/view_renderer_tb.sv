module view_renderer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // geometry
  localparam int ROW_PIXELS = 1920;
  localparam int LINE_PIXELS = 3840;
  localparam int PAIR_PIXELS = 7680;
  localparam int DISPARITY_MIN = -128;
  localparam int DISPARITY_MAX = 127;

  // cases under tests/cases
  localparam int CASE_TOTAL = 6;
  localparam int WORKLOAD = 0;
  localparam int EXTREMES = 1;
  localparam int SIGN_CHANGE = 2;
  localparam int FLAT_ENDS = 3;
  localparam int LINE_LENGTHS = 4;
  localparam int SHORT_FRAME = 5;
  localparam int VIDEO_SPACE = 16384;
  localparam int PANEL_SPACE = 65536;
  localparam int REGS_SPACE = 64;
  localparam int FRAMES_SPACE = 16;
  localparam int CASE_ROWS = 16;
  localparam int CASE_FRAMES = 8;

  // register map
  localparam int SETTING_DEPTH_ZERO = 8;
  localparam int SETTING_SHIFT = 9;
  localparam int SETTING_PHASE = 10;
  localparam int SETTING_VIEW_STEP = 11;
  localparam int SETTING_LINE_STEP = 12;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ID = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h5652_0100;
  localparam int SETTING_COUNT = 13;
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_PENDING = 8;
  localparam int STATUS_CORE_RESET = 9;
  localparam logic [31:0] STATUS_UNUSED = 32'hFFFF_FCF8;

  // settings slots: case frames at case * CASE_FRAMES + frame, then the bench's own
  localparam int SLOT_TOTAL = 64;
  localparam int DEFAULT_SLOT = 60;
  localparam int VARIANT_SLOT = 61;
  localparam int STEEP_SLOT = 62;
  localparam int NOISE_SLOT = 63;

  // expected frames
  localparam int EXPECT_SPACE = 262144;
  localparam int FRAME_LIMIT = 256;
  localparam int COMPLETE = 0;
  localparam int ABORTABLE = 1;
  localparam int CUTTABLE = 2;

  // panel_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_DROPS = 2;

  localparam real VIDEO_HALF = 3.367;
  localparam real REG_HALF = 10.0;

  logic        core_clk;
  logic        core_rst_n;
  logic        video_clk;
  logic        video_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        video_valid;
  logic        video_frame_start;
  logic        video_line_start;
  logic [29:0] video_rgb;
  logic [7:0]  video_depth;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        panel_valid;
  logic        panel_ready;
  logic [29:0] panel_data;
  logic        panel_frame_start;
  logic        panel_line_start;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  real core_period = 0.962;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  // rising edges of core_clk and video_clk fall on even picoseconds, and those of reg_clk on odd ones. each rising edge
  // of the core clock goes to the even picosecond nearest its exact time, so the mean period is the one asked for, and
  // at 962 or 841.75 ps the core runs at exactly 7:1 or 8:1 to the video clock, with seven or eight fixed phases in a
  // video period. at both ratios the core's offset keeps its rising edges off the video clock's, and at other periods
  // a core edge that would meet a video one goes 2 ps later, so no two domains ever clock at the same instant and every
  // simulator orders the crossings alike. a stopped clock is held low and starts again at its next rising edge.
  localparam int CORE_FIRST_RISE_PS = 618;
  localparam int VIDEO_FIRST_RISE_PS = 5278;
  localparam int VIDEO_PERIOD_PS = 6734;
  int core_period_fs = 962000;
  bit video_running = 1'b1;
  bit core_running = 1'b1;
  bit reg_running = 1'b1;

  initial begin
    real period;
    longint cycle;
    longint rise_ps;
    longint fall_ps;
    longint next_rise_ps;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_period_fs = $rtoi(core_period * 1.0e6 + 0.5);
    core_clk = 1'b0;
    rise_ps = CORE_FIRST_RISE_PS;
    #(real'(rise_ps) / 1000.0);
    cycle = 0;
    forever begin
      core_clk = core_running;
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
    video_clk = 1'b0;
    #1.911;
    forever begin
      #(VIDEO_HALF);
      video_clk = video_running;
      #(VIDEO_HALF);
      video_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #6.291;
    forever begin
      #(REG_HALF);
      reg_clk = reg_running;
      #(REG_HALF);
      reg_clk = 1'b0;
    end
  end

  realtime core_rise = -1.0;
  realtime video_rise = -1.0;
  realtime reg_rise = -1.0;

  always @(posedge core_clk) begin
    core_rise = $realtime;
    if (core_rise == video_rise || core_rise == reg_rise) fail("core_clk rises together with another clock");
  end

  always @(posedge video_clk) begin
    video_rise = $realtime;
    if (video_rise == core_rise || video_rise == reg_rise) fail("video_clk rises together with another clock");
  end

  always @(posedge reg_clk) begin
    reg_rise = $realtime;
    if (reg_rise == core_rise || reg_rise == video_rise) fail("reg_clk rises together with another clock");
  end

  // reset tracking
  // each replica follows the domain's two-flop reset synchronizer, so the bench knows at which edges the domain
  // logic is in reset (edges j + 2 to k + 1) without looking inside the design.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] reg_sync = 2'b11;
  bit core_reset_applied = 1'b0;
  bit reg_reset_applied = 1'b0;
  bit core_judged = 1'b0;
  bit reg_judged = 1'b0;
  bit reg_req_at_edge = 1'b0;
  bit reg_write_at_edge = 1'b0;

  always @(posedge core_clk) begin
    core_reset_applied <= !core_sync[1];
    if (!core_sync[1]) core_judged <= 1'b1;
    core_sync <= {core_sync[0], core_rst_n};
  end

  int reg_edge_count = 0;

  always @(posedge reg_clk) begin
    reg_edge_count++;
    reg_reset_applied <= !reg_sync[1];
    if (!reg_sync[1]) reg_judged <= 1'b1;
    reg_sync <= {reg_sync[0], reg_rst_n};
    reg_req_at_edge <= reg_req;
    reg_write_at_edge <= reg_write;
  end

  // core cycle counts
  // spans are counted in rising edges of core_clk, not derived from the period. the core count at each rising edge of
  // video_clk is kept for a while, so that a span can start at a video edge.
  localparam int VIDEO_EDGE_RECORD = 1 << 18;
  longint core_edges = 0;
  longint video_edges = 0;
  longint core_edges_at_video [VIDEO_EDGE_RECORD];

  always @(posedge core_clk) core_edges <= core_edges + 1;

  always @(posedge video_clk) begin
    core_edges_at_video[(video_edges + 1) % VIDEO_EDGE_RECORD] = core_edges;
    video_edges <= video_edges + 1;
  end

  // core edge j + 2 of the latest core reset, numbered as core_edges counts it, and the reg_clk edges before it
  longint core_hold_edge = 0;
  int core_hold_reg_edges = 0;

  always @(posedge core_clk) begin
    if (!core_sync[1] && !core_reset_applied) begin
      core_hold_edge = core_edges + 1;
      core_hold_reg_edges = reg_edge_count;
    end
  end

  // the first rising edge of a running core_clk after the given time, numbered as core_edges counts it
  function automatic longint core_edge_after(input real time_ns);
    return core_edges + longint'($floor((time_ns - core_rise) / core_period)) + 1;
  endfunction

  // rising edges of core_clk since video edge number video_edge
  function automatic longint core_edges_since(input longint video_edge);
    if (video_edge > video_edges || video_edges - video_edge >= VIDEO_EDGE_RECORD) begin
      fail($sformatf("core edges since video edge %0d asked at video edge %0d", video_edge, video_edges));
      return -1;
    end
    return core_edges - core_edges_at_video[video_edge % VIDEO_EDGE_RECORD];
  endfunction

  // exact cycle counts
  // a few items check exact cycle counts, which are the RTL's own timing, measured on it at each core period listed
  // here, and not figures of the specification. at a period with no measured counts those items fail.
  localparam int TIMED_PERIODS = 1;
  localparam int TIMED_PERIOD_FS [TIMED_PERIODS] = '{962000};

  function automatic int timed_set();
    for (int set = 0; set < TIMED_PERIODS; set++) if (core_period_fs == TIMED_PERIOD_FS[set]) return set;
    return -1;
  endfunction

  // case data
  logic [39:0] video_memory [0:CASE_TOTAL*VIDEO_SPACE-1];
  logic [31:0] panel_memory [0:CASE_TOTAL*PANEL_SPACE-1];
  logic [47:0] regs_memory [0:CASE_TOTAL*REGS_SPACE-1];
  logic [31:0] frames_memory [0:CASE_TOTAL*FRAMES_SPACE-1];

  bit case_loaded [0:CASE_TOTAL-1];
  int case_video_count [0:CASE_TOTAL-1];
  int case_frames [0:CASE_TOTAL-1];
  int case_frame_video [0:CASE_TOTAL-1][0:CASE_FRAMES];
  int case_frame_first_row [0:CASE_TOTAL-1][0:CASE_FRAMES-1];
  int case_frame_rows [0:CASE_TOTAL-1][0:CASE_FRAMES-1];
  int case_frame_panel [0:CASE_TOTAL-1][0:CASE_FRAMES-1];
  int case_frame_length [0:CASE_TOTAL-1][0:CASE_FRAMES-1];
  bit case_frame_writes [0:CASE_TOTAL-1][0:CASE_FRAMES-1];
  int case_row_start [0:CASE_TOTAL-1][0:CASE_ROWS-1];
  int case_row_length [0:CASE_TOTAL-1][0:CASE_ROWS-1];
  int case_row_total [0:CASE_TOTAL-1];
  int settings_image [0:SLOT_TOTAL-1][0:SETTING_COUNT-1];

  function automatic string case_name(input int index);
    case (index)
      WORKLOAD: return "workload";
      EXTREMES: return "extremes";
      SIGN_CHANGE: return "sign_change";
      FLAT_ENDS: return "flat_ends";
      LINE_LENGTHS: return "line_lengths";
      default: return "short_frame";
    endcase
  endfunction

  function automatic int setting_mask(input int address);
    if (address < 9) return 32'hFF;
    if (address == 9) return 32'hF;
    return 32'hFFFF;
  endfunction

  function automatic void set_default_image(input int slot);
    for (int a = 0; a < SETTING_COUNT; a++) settings_image[slot][a] = 0;
    settings_image[slot][SETTING_DEPTH_ZERO] = 128;
    settings_image[slot][SETTING_SHIFT] = 4;
    settings_image[slot][SETTING_VIEW_STEP] = 32'h2000;
    settings_image[slot][SETTING_LINE_STEP] = 32'h2000;
  endfunction

  function automatic void close_case_row(input int index, input int frame, input int start, input int length);
    int row;
    row = case_row_total[index];
    if (row >= CASE_ROWS) begin
      fail($sformatf("case %s has more than %0d rows", case_name(index), CASE_ROWS));
      return;
    end
    case_row_start[index][row] = start;
    case_row_length[index][row] = length;
    case_row_total[index] = row + 1;
    case_frame_rows[index][frame] = case_frame_rows[index][frame] + 1;
  endfunction

  task automatic load_case(input int index);
    string folder;
    int video_base;
    int panel_base;
    int regs_base;
    int frames_base;
    int frame;
    int row_start;
    int row_length;
    bit row_open;
    int offset;
    logic [39:0] word;
    logic [47:0] entry;

    if (case_loaded[index]) return;
    folder = {"tests/cases/", case_name(index), "/"};
    video_base = index * VIDEO_SPACE;
    panel_base = index * PANEL_SPACE;
    regs_base = index * REGS_SPACE;
    frames_base = index * FRAMES_SPACE;
    $readmemh({folder, "video.hex"}, video_memory, video_base);
    $readmemh({folder, "panel.hex"}, panel_memory, panel_base);
    $readmemh({folder, "regs.hex"}, regs_memory, regs_base);
    $readmemh({folder, "frames.hex"}, frames_memory, frames_base);

    if ($isunknown(video_memory[video_base]) || video_memory[video_base] == 0 || int'(video_memory[video_base]) >= VIDEO_SPACE)
      fail({"unreadable video.hex of case ", case_name(index)});
    if ($isunknown(frames_memory[frames_base]) || frames_memory[frames_base] == 0 || frames_memory[frames_base] >= CASE_FRAMES)
      fail({"unreadable frames.hex of case ", case_name(index)});
    if ($isunknown(regs_memory[regs_base]) || int'(regs_memory[regs_base]) >= REGS_SPACE)
      fail({"unreadable regs.hex of case ", case_name(index)});
    if ($isunknown(panel_memory[panel_base]) || panel_memory[panel_base] >= PANEL_SPACE)
      fail({"unreadable panel.hex of case ", case_name(index)});
    if (error_count > 0) return;

    // rows as the input stage forms them
    case_video_count[index] = int'(video_memory[video_base]);
    case_row_total[index] = 0;
    frame = -1;
    row_open = 1'b0;
    row_start = 0;
    row_length = 0;
    for (int i = 1; i <= case_video_count[index]; i++) begin
      word = video_memory[video_base + i];
      if (word[39]) begin
        if (frame >= 0 && row_open) close_case_row(index, frame, row_start, row_length);
        frame++;
        if (frame > CASE_FRAMES - 1) begin
          fail({"too many frames in case ", case_name(index)});
          return;
        end
        case_frame_video[index][frame] = video_base + i;
        case_frame_first_row[index][frame] = case_row_total[index];
        case_frame_rows[index][frame] = 0;
        row_open = 1'b1;
        row_start = video_base + i;
        row_length = 1;
      end else if (frame < 0) begin
        row_open = 1'b0;
      end else if (word[38]) begin
        if (row_open) close_case_row(index, frame, row_start, row_length);
        row_open = 1'b1;
        row_start = video_base + i;
        row_length = 1;
      end else if (row_open) begin
        row_length++;
      end
      if (row_open && row_length == ROW_PIXELS) begin
        close_case_row(index, frame, row_start, row_length);
        row_open = 1'b0;
      end
    end

    // the closing frame start opens a frame that never completes
    case_frames[index] = frame;
    if (case_frames[index] != int'(frames_memory[frames_base]))
      fail($sformatf("case %s: %0d frames in video.hex, %0d in frames.hex", case_name(index), case_frames[index],
                     frames_memory[frames_base]));
    offset = panel_base + 1;
    for (int f = 0; f < case_frames[index]; f++) begin
      case_frame_panel[index][f] = offset;
      case_frame_length[index][f] = int'(frames_memory[frames_base + 1 + f]);
      if (case_frame_length[index][f] != case_frame_rows[index][f] * PAIR_PIXELS)
        fail($sformatf("case %s frame %0d: %0d panel pixels for %0d rows", case_name(index), f,
                       case_frame_length[index][f], case_frame_rows[index][f]));
      offset += case_frame_length[index][f];
    end
    if (offset - panel_base - 1 != int'(panel_memory[panel_base]))
      fail($sformatf("case %s: panel.hex holds %0d pixels, frames.hex %0d", case_name(index), panel_memory[panel_base],
                     offset - panel_base - 1));

    // settings of each frame: register reset values, then every write up to that frame
    for (int f = 0; f < CASE_FRAMES; f++) begin
      case_frame_writes[index][f] = 1'b0;
      if (f == 0) set_default_image(index * CASE_FRAMES);
      else for (int a = 0; a < SETTING_COUNT; a++) settings_image[index * CASE_FRAMES + f][a] = settings_image[index * CASE_FRAMES + f - 1][a];
      for (int i = 1; i <= int'(regs_memory[regs_base]); i++) begin
        entry = regs_memory[regs_base + i];
        if (int'(entry[47:40]) == f) begin
          case_frame_writes[index][f] = 1'b1;
          if (int'(entry[39:32]) < SETTING_COUNT)
            settings_image[index * CASE_FRAMES + f][int'(entry[39:32])] = int'(entry[31:0]) & setting_mask(int'(entry[39:32]));
        end
      end
    end
    case_loaded[index] = 1'b1;
  endtask

  // reference arithmetic
  // rebuilds expected frames that no case holds (frames cut or rebuilt by the reset runs). it is checked against the
  // workload case's panel.hex before any run relies on it.
  int model_row_start [0:7];
  int model_row_length [0:7];
  int model_row_count = 0;
  int model_disparity [0:7][0:7][0:ROW_PIXELS-1];

  function automatic logic [39:0] model_source(input int row, input int x);
    int length;
    length = model_row_length[row];
    return video_memory[model_row_start[row] + ((x < length) ? x : length - 1)];
  endfunction

  function automatic int model_gain(input int slot, input int view);
    int value;
    value = settings_image[slot][view] & 255;
    return (value >= 128) ? value - 256 : value;
  endfunction

  function automatic int model_disparity_of(input int depth, input int gain, input int depth_zero, input int shift);
    int value;
    value = (gain * (depth - depth_zero)) >>> shift;
    if (value < DISPARITY_MIN) value = DISPARITY_MIN;
    if (value > DISPARITY_MAX) value = DISPARITY_MAX;
    return value;
  endfunction

  function automatic void model_warp(input int row, input int view, input int slot);
    int gain;
    int depth_zero;
    int shift;
    int furthest;
    int last;
    bit written;
    int t;
    int d;
    int fill;
    int first;
    logic [39:0] word;

    gain = model_gain(slot, view);
    depth_zero = settings_image[slot][SETTING_DEPTH_ZERO] & 255;
    shift = settings_image[slot][SETTING_SHIFT] & 15;
    for (int p = 0; p < ROW_PIXELS; p++) model_disparity[row][view][p] = 0;
    written = 1'b0;
    last = 0;

    if (gain >= 0) begin
      furthest = -1;
      for (int x = 0; x < ROW_PIXELS; x++) begin
        word = model_source(row, x);
        d = model_disparity_of(int'(word[7:0]), gain, depth_zero, shift);
        t = x + ((d + 8) >>> 4);
        if (t > furthest) begin
          fill = (furthest == -1) ? d : ((last < d) ? last : d);
          first = (furthest + 1 > 0) ? furthest + 1 : 0;
          for (int p = first; p < t && p < ROW_PIXELS; p++) model_disparity[row][view][p] = fill;
          if (t >= 0 && t < ROW_PIXELS) model_disparity[row][view][t] = d;
          furthest = t;
          last = d;
          written = 1'b1;
        end
      end
      if (written) begin
        first = (furthest + 1 > 0) ? furthest + 1 : 0;
        for (int p = first; p < ROW_PIXELS; p++) model_disparity[row][view][p] = last;
      end
    end else begin
      furthest = ROW_PIXELS;
      for (int x = ROW_PIXELS - 1; x >= 0; x--) begin
        word = model_source(row, x);
        d = model_disparity_of(int'(word[7:0]), gain, depth_zero, shift);
        t = x + ((d + 8) >>> 4);
        if (t < furthest) begin
          fill = (furthest == ROW_PIXELS) ? d : ((last > d) ? last : d);
          first = (t + 1 > 0) ? t + 1 : 0;
          for (int p = first; p < furthest && p < ROW_PIXELS; p++) model_disparity[row][view][p] = fill;
          if (t >= 0 && t < ROW_PIXELS) model_disparity[row][view][t] = d;
          furthest = t;
          last = d;
          written = 1'b1;
        end
      end
      if (written) begin
        for (int p = 0; p < furthest && p < ROW_PIXELS; p++) model_disparity[row][view][p] = last;
      end
    end
  endfunction

  function automatic int model_channel(input logic [39:0] word, input int subpixel);
    case (subpixel)
      0: return int'(word[37:28]);
      1: return int'(word[27:18]);
      default: return int'(word[17:8]);
    endcase
  endfunction

  // expected panel stream
  logic [31:0] expect_memory [0:EXPECT_SPACE-1];
  int expect_write = 0;
  int frame_base [0:FRAME_LIMIT-1];
  int frame_length [0:FRAME_LIMIT-1];
  int frame_policy [0:FRAME_LIMIT-1];
  int frame_seen [0:FRAME_LIMIT-1];
  int frame_total = 0;

  // a quiet frame keeps its first mismatch for the run that expects it, which reports it once, so that one bad frame
  // does not use up the error limit
  bit frame_quiet [0:FRAME_LIMIT-1];
  int frame_errors [0:FRAME_LIMIT-1];
  string frame_error_text [0:FRAME_LIMIT-1];

  function automatic int add_frame(input int base, input int length, input int policy);
    if (frame_total >= FRAME_LIMIT) begin
      fail("expected frame table full");
      return frame_total - 1;
    end
    frame_base[frame_total] = base;
    frame_length[frame_total] = length;
    frame_policy[frame_total] = policy;
    frame_seen[frame_total] = 0;
    frame_quiet[frame_total] = 1'b0;
    frame_errors[frame_total] = 0;
    frame_error_text[frame_total] = "";
    frame_total++;
    return frame_total - 1;
  endfunction

  // renders model_row_* with one settings slot into expect_memory and returns the first entry
  function automatic int model_render(input int slot);
    int base;
    int phase;
    int view_step;
    int line_step;
    int lower;
    int y;
    int acc;
    int view;
    int d;
    int position16;
    int whole;
    int fraction;
    int a_x;
    int b_x;
    int a;
    int b;
    int c;
    int e;
    int top;
    int bottom;
    int out256;
    int value;
    int fy;
    logic [29:0] rgb;

    base = expect_write;
    if (base + model_row_count * PAIR_PIXELS > EXPECT_SPACE) begin
      fail("expected pixel memory full");
      return base;
    end
    for (int r = 0; r < model_row_count; r++)
      for (int v = 0; v < 8; v++) model_warp(r, v, slot);

    phase = settings_image[slot][SETTING_PHASE] & 32'hFFFF;
    view_step = settings_image[slot][SETTING_VIEW_STEP] & 32'hFFFF;
    line_step = settings_image[slot][SETTING_LINE_STEP] & 32'hFFFF;
    for (int r = 0; r < model_row_count; r++) begin
      lower = (r + 1 < model_row_count) ? r + 1 : r;
      for (int line = 0; line < 2; line++) begin
        y = 2 * r + line;
        fy = 8 * line;
        for (int x = 0; x < LINE_PIXELS; x++) begin
          for (int s = 0; s < 3; s++) begin
            acc = (phase + (3 * x + s) * view_step + y * line_step) & 32'hFFFF;
            view = acc >> 13;
            d = model_disparity[r][view][x >> 1];
            position16 = 8 * x - d;
            whole = position16 >>> 4;
            fraction = position16 & 15;
            a_x = (whole < 0) ? 0 : ((whole > ROW_PIXELS - 1) ? ROW_PIXELS - 1 : whole);
            b_x = (whole + 1 < 0) ? 0 : ((whole + 1 > ROW_PIXELS - 1) ? ROW_PIXELS - 1 : whole + 1);
            a = model_channel(model_source(r, a_x), s);
            b = model_channel(model_source(r, b_x), s);
            c = model_channel(model_source(lower, a_x), s);
            e = model_channel(model_source(lower, b_x), s);
            top = 16 * a + fraction * (b - a);
            bottom = 16 * c + fraction * (e - c);
            out256 = 16 * top + fy * (bottom - top);
            value = (out256 + 128) >> 8;
            rgb[29 - 10 * s -: 10] = value[9:0];
          end
          expect_memory[expect_write] = {(x == 0 && y == 0) ? 1'b1 : 1'b0, (x == 0) ? 1'b1 : 1'b0, rgb};
          expect_write++;
        end
      end
    end
    return base;
  endfunction

  function automatic void model_use_row(input int index, input int start, input int length);
    model_row_start[index] = start;
    model_row_length[index] = length;
    if (index + 1 > model_row_count) model_row_count = index + 1;
  endfunction

  // the bench's arithmetic must reproduce the reference model's case before it stands in for it
  task automatic model_check(input int index);
    int base;
    int mismatches;
    for (int f = 0; f < case_frames[index]; f++) begin
      model_row_count = 0;
      for (int r = 0; r < case_frame_rows[index][f]; r++)
        model_use_row(r, case_row_start[index][case_frame_first_row[index][f] + r],
                      case_row_length[index][case_frame_first_row[index][f] + r]);
      base = model_render(index * CASE_FRAMES + f);
      mismatches = 0;
      for (int i = 0; i < case_frame_length[index][f]; i++)
        if (expect_memory[base + i] !== panel_memory[case_frame_panel[index][f] + i]) begin
          if (mismatches < 3)
            fail($sformatf("bench arithmetic differs from case %s frame %0d at pixel %0d: %08h, case %08h",
                           case_name(index), f, i, expect_memory[base + i], panel_memory[case_frame_panel[index][f] + i]));
          mismatches++;
        end
      expect_write = base;
      if (mismatches > 0) fail($sformatf("bench arithmetic: %0d mismatches in case %s frame %0d", mismatches, case_name(index), f));
    end
  endtask

  function automatic int expect_case_frame(input int index, input int frame, input int policy);
    int base;
    base = expect_write;
    if (base + case_frame_length[index][frame] > EXPECT_SPACE) begin
      fail("expected pixel memory full");
      return frame_total;
    end
    for (int i = 0; i < case_frame_length[index][frame]; i++) begin
      expect_memory[expect_write] = panel_memory[case_frame_panel[index][frame] + i];
      expect_write++;
    end
    return add_frame(base, case_frame_length[index][frame], policy);
  endfunction

  function automatic int expect_model_frame(input int slot, input int policy);
    int base;
    base = model_render(slot);
    return add_frame(base, model_row_count * PAIR_PIXELS, policy);
  endfunction

  // panel checker
  int check_frame = 0;
  int check_pixel = 0;
  int frames_complete = 0;
  int frames_short = 0;
  int accepted_total = 0;
  int ready_mode = READY_ALWAYS;
  int ready_switch_after = 0;
  int stall_after = 0;
  int stall_length = 0;
  int stall_remaining = 0;
  bit ready_forced_low = 1'b0;
  int hold_frame = -1;
  int hold_pixel = -1;
  bit hold_reached = 1'b0;
  bit ready_previous = 1'b0;
  bit offered_waiting = 1'b0;
  logic [31:0] offered_word = '0;
  bit transfer_previous = 1'b0;
  bit await_frame_start = 1'b0;
  int abort_mark = -1;
  int abort_entry = -1;

  // row timing for FIGURE line_cycles (workload only)
  bit measure_rows = 1'b0;
  longint video_entry_edge [0:VIDEO_SPACE-1];
  longint pair_end_previous = 0;
  int line_cycles_worst = 0;

  function automatic bit may_end(input int frame, input int pixel);
    if (frame_policy[frame] == CUTTABLE) return 1'b1;
    if (frame_policy[frame] == ABORTABLE) return (pixel % LINE_PIXELS) == 0;
    return 1'b0;
  endfunction

  function automatic void close_frame();
    frame_seen[check_frame] = check_pixel;
    if (check_pixel == frame_length[check_frame]) frames_complete++;
    else frames_short++;
    check_frame++;
    check_pixel = 0;
  endfunction

  function automatic void measure_pair(input longint accept_edge);
    int pair;
    int row;
    int ready_index;
    longint start_edge;
    longint cycles;
    pair = check_pixel / PAIR_PIXELS - 1;
    if (check_frame >= case_frames[WORKLOAD]) return;
    if (pair + 1 < case_frame_rows[WORKLOAD][check_frame]) begin
      row = case_frame_first_row[WORKLOAD][check_frame] + pair + 1;
      ready_index = case_row_start[WORKLOAD][row] + case_row_length[WORKLOAD][row] - 1;
    end else begin
      ready_index = case_frame_video[WORKLOAD][check_frame + 1];
    end
    start_edge = accept_edge - core_edges_since(video_entry_edge[ready_index - WORKLOAD * VIDEO_SPACE]);
    if (pair_end_previous > start_edge) start_edge = pair_end_previous;
    cycles = accept_edge - start_edge;
    if (cycles > line_cycles_worst) line_cycles_worst = int'(cycles);
    pair_end_previous = accept_edge;
  endfunction

  function automatic void frame_fault(input string message);
    if (!frame_quiet[check_frame]) begin
      fail(message);
    end else begin
      if (frame_errors[check_frame] == 0) frame_error_text[check_frame] = message;
      frame_errors[check_frame]++;
    end
  endfunction

  function automatic void accept_pixel(input logic [31:0] seen, input longint accept_edge);
    logic [31:0] expected;
    bit done;
    done = 1'b0;
    accepted_total++;
    while (!done) begin
      if (check_frame >= frame_total) begin
        fail($sformatf("pixel %08h beyond the expected frames (%0d frames)", seen, frame_total));
        done = 1'b1;
      end else begin
        expected = expect_memory[frame_base[check_frame] + check_pixel];
        if (seen === expected) begin
          done = 1'b1;
        end else if (seen[31] === 1'b1 && may_end(check_frame, check_pixel)) begin
          close_frame();
        end else if (seen[31] === 1'b1 && check_pixel == 0 && check_frame + 1 < frame_total &&
                     seen === expect_memory[frame_base[check_frame + 1]]) begin
          frame_fault($sformatf("frame %0d was not rendered, the next frame came instead", check_frame));
          close_frame();
        end else begin
          frame_fault($sformatf("frame %0d line %0d x %0d: expected %08h, seen %08h", check_frame,
                                check_pixel / LINE_PIXELS, check_pixel % LINE_PIXELS, expected, seen));
          done = 1'b1;
        end
      end
    end
    if (check_frame < frame_total) begin
      check_pixel++;
      if (measure_rows && check_pixel % PAIR_PIXELS == 0) measure_pair(accept_edge);
      if (check_frame == hold_frame && check_pixel == hold_pixel) begin
        ready_forced_low = 1'b1;
        hold_reached = 1'b1;
      end
      if (check_pixel == frame_length[check_frame]) close_frame();
    end
    if (seen[31] === 1'b1) await_frame_start = 1'b0;
    if (stall_after > 0 && accepted_total == stall_after) stall_remaining = stall_length;
    if (ready_switch_after > 0 && accepted_total == ready_switch_after) ready_mode = READY_DROPS;
  endfunction

  // one decision per core cycle: ready for the coming edge, then the pixel that this edge transfers
  always @(negedge core_clk) begin
    bit ready_next;
    bit in_reset;
    logic [31:0] word;

    if (stall_remaining > 0) begin
      ready_next = 1'b0;
      stall_remaining--;
    end else if (ready_forced_low) begin
      ready_next = 1'b0;
    end else begin
      case (ready_mode)
        READY_ALTERNATE: ready_next = !ready_previous;
        READY_DROPS: ready_next = !ready_previous || ($urandom_range(3) != 0);
        default: ready_next = 1'b1;
      endcase
    end
    panel_ready = ready_next;
    ready_previous = ready_next;

    in_reset = !core_rst_n || core_sync != 2'b11 || core_reset_applied;
    if (core_reset_applied) await_frame_start = 1'b1;
    word = {panel_frame_start, panel_line_start, panel_data};

    if (core_judged) begin
      if ($isunknown(panel_valid)) begin
        fail("panel_valid unknown");
      end else if (panel_valid) begin
        if ($isunknown(word)) fail($sformatf("panel_data or markers unknown while panel_valid is high: %08h", word));
        if (core_reset_applied) fail("panel_valid high while the core is in reset");
        if (await_frame_start && !in_reset && panel_frame_start !== 1'b1)
          fail("pixel offered after a core reset before the first frame start");
      end
      if (offered_waiting && !in_reset) begin
        if (panel_valid !== 1'b1) fail("panel_valid dropped before the pixel was transferred");
        else if (word !== offered_word) fail($sformatf("offered pixel changed before transfer: %08h to %08h", offered_word, word));
      end
      if (transfer_previous && ready_next && !in_reset && panel_valid !== 1'b1 && check_frame < frame_total &&
          check_pixel % PAIR_PIXELS != 0 && !(frame_policy[check_frame] != COMPLETE && check_pixel % LINE_PIXELS == 0))
        fail($sformatf("gap in the panel stream within a pair of lines at frame %0d pixel %0d", check_frame, check_pixel));
      if (panel_valid === 1'b1 && ready_next && !core_reset_applied) accept_pixel(word, core_edges + 1);
      offered_waiting = panel_valid === 1'b1 && !ready_next && !in_reset;
      offered_word = word;
      transfer_previous = panel_valid === 1'b1 && ready_next && !in_reset;
    end
  end

  // an aborted frame ends with the line that was in progress at the abort; near a line end either boundary will do
  task automatic check_abort_prefix(input int frame, input string what);
    int expected;
    expected = (abort_mark / LINE_PIXELS + 1) * LINE_PIXELS;
    if (abort_mark < 0) begin
      fail({what, ": abort point not recorded"});
    end else if (frame_seen[frame] != expected &&
                 !(abort_mark % LINE_PIXELS >= LINE_PIXELS - 40 && frame_seen[frame] == expected + LINE_PIXELS)) begin
      fail($sformatf("%s: aborted at output pixel %0d, so the frame should end after %0d pixels, it gave %0d", what,
                     abort_mark, expected, frame_seen[frame]));
    end
  endtask

  function automatic void cut_outstanding();
    for (int f = check_frame; f < frame_total; f++) frame_policy[f] = CUTTABLE;
  endfunction

  task automatic wait_frames(input int count);
    while (check_frame < count) @(check_frame);
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic checker_finish();
    while (check_frame < frame_total) begin
      if (!may_end(check_frame, check_pixel))
        fail($sformatf("frame %0d: %0d of %0d pixels seen", check_frame, check_pixel, frame_length[check_frame]));
      close_frame();
    end
  endtask

  // register port monitor
  bit reg_ack_previous = 1'b0;
  int commit_acks = 0;
  real last_ack_time = 0.0;
  int last_ack_edge = 0;

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack && reg_reset_applied) fail("reg_ack high while the register port is in reset");
        if (reg_ack && reg_ack_previous) fail("reg_ack high for more than one cycle");
        if (reg_ack && !reg_req_at_edge) fail("reg_ack without a request");
        if (reg_ack && $isunknown(reg_rdata)) fail("reg_rdata unknown in the acknowledge cycle");
        if (!reg_ack && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h outside an acknowledge cycle", reg_rdata));
        if (reg_ack && reg_write_at_edge && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h in the acknowledge cycle of a write", reg_rdata));
        if (reg_ack) begin
          last_ack_time = $realtime;
          last_ack_edge = reg_edge_count;
        end
      end
    end
    reg_ack_previous = reg_ack === 1'b1;
  end

  // register driver
  // the request is raised at a falling edge, so the port first samples it at the next rising edge (edge n). an
  // ordinary access is acknowledged at edge n and seen one falling edge later; the requester drops reg_req after
  // edge n + 1, and the next request is first sampled at edge n + 3.
  int ack_wait = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            input bit raise_now = 1'b0, input int ack_limit = 8);
    if (!raise_now) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    ack_wait = 0;
    do begin
      @(negedge reg_clk);
      ack_wait++;
    end while (reg_ack !== 1'b1 && ack_wait < ack_limit);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d cycles for %s of address %02h", ack_limit, write ? "a write" : "a read", address));
    else if (address != ADDRESS_COMMIT || !write) begin
      if (ack_wait != 1) fail($sformatf("reg_ack for address %02h after %0d cycles, expected 1", address, ack_wait));
    end else begin
      commit_acks++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic write_settings(input int slot);
    for (int a = 0; a < SETTING_COUNT; a++) reg_write_word(a[7:0], settings_image[slot][a]);
  endtask

  task automatic commit_settings(input bit expect_pending);
    logic [31:0] data;
    reg_access(1'b1, ADDRESS_COMMIT, 32'h0, data, 1'b0, 200);
    if (expect_pending) reg_expect(ADDRESS_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "commit_pending after reg_ack");
  endtask

  // settings crossing edges
  // a COMMIT sampled at edge n with the handshake closed is taken at core edge c, the third after edge n. with both
  // clocks running the port raises reg_ack at edge n + COMMIT_ACK_EDGES, the requester seeing it one falling edge
  // later. a core reset whose edge j + 2 comes m rising reg_clk edges after c lets the port acknowledge at that same
  // count of edges after c when m is TAKE_EDGES_REQUIRED or more, and otherwise after the resend, which is sent at
  // edge r + RESEND_EDGE, r being the first register edge after j + 2. release 1.0 acts on the core's acknowledge
  // alone, and sends the resend at the third register edge after the core leaves its hold, which is the third core
  // edge after r + 2.
  localparam int TAKE_EDGES_REQUIRED = 1;
  localparam int COMMIT_ACK_EDGES = 3;
  localparam int RESEND_EDGE = 5;

  // both clocks running, the core released long before and the handshake closed
  task automatic commit_on_time(input bit expect_pending, input string what);
    int commit_edge;
    logic [31:0] data;
    @(negedge reg_clk);
    commit_edge = reg_edge_count + 1;
    reg_access(1'b1, ADDRESS_COMMIT, 32'h0, data, 1'b1, 200);
    if (last_ack_edge != commit_edge + COMMIT_ACK_EDGES)
      fail($sformatf("%s: reg_ack of the COMMIT sampled at edge n rose at edge n + %0d, expected n + %0d", what,
                     last_ack_edge - commit_edge, COMMIT_ACK_EDGES));
    if (expect_pending) reg_expect(ADDRESS_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "commit_pending after reg_ack");
  endtask

  task automatic wait_commit_pending(input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read_word(ADDRESS_STATUS, data);
      tries++;
    end while (data[STATUS_PENDING] !== 1'b1 && tries < 40);
    if (data[STATUS_PENDING] !== 1'b1) fail({what, ": commit_pending never read 1"});
  endtask

  task automatic check_status(input int overrun, input int aborted, input int done, input int pending, input string what);
    logic [31:0] data;
    reg_read_word(ADDRESS_STATUS, data);
    if (overrun >= 0 && data[STATUS_OVERRUN] !== overrun[0]) fail($sformatf("%s: STATUS %08h, overrun should be %0d", what, data, overrun));
    if (aborted >= 0 && data[STATUS_ABORTED] !== aborted[0]) fail($sformatf("%s: STATUS %08h, frame_aborted should be %0d", what, data, aborted));
    if (done >= 0 && data[STATUS_DONE] !== done[0]) fail($sformatf("%s: STATUS %08h, frame_done should be %0d", what, data, done));
    if (pending >= 0 && data[STATUS_PENDING] !== pending[0]) fail($sformatf("%s: STATUS %08h, commit_pending should be %0d", what, data, pending));
    if (data[STATUS_CORE_RESET] !== 1'b0) fail($sformatf("%s: STATUS %08h, core_in_reset should be 0", what, data));
    if ((data & STATUS_UNUSED) !== 32'h0) fail($sformatf("%s: STATUS %08h has unused bits set", what, data));
  endtask

  // video driver
  // idle cycles carry junk, markers included, because the port must ignore everything while video_valid is low.
  int video_row_pixels = 0;
  int video_stop_at = 1 << 30;
  int video_frame_sent = -1;
  int video_frame_pixels = 0;
  int committed_frame = -1;
  longint video_last_entry = 0;

  task automatic video_drive(input logic [39:0] word);
    video_valid = 1'b1;
    video_frame_start = word[39];
    video_line_start = word[38];
    video_rgb = word[37:8];
    video_depth = word[7:0];
    video_last_entry = video_edges + 1;
  endtask

  task automatic video_send(input logic [39:0] word);
    @(negedge video_clk);
    video_drive(word);
  endtask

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

  // a row of the bench's own frames; the first pixel can go out at the current falling edge
  task automatic send_row(input int start, input int length, input bit frame_start, input bit now = 1'b0,
                          input int trail = 1);
    logic [39:0] word;
    video_row_pixels = 0;
    for (int i = 0; i < length && i < video_stop_at; i++) begin
      word = video_memory[start + i];
      word[39] = frame_start && i == 0;
      word[38] = i == 0;
      if (now && i == 0) video_drive(word);
      else video_send(word);
      video_row_pixels = i + 1;
    end
    video_idle(trail);
  endtask

  // core clock pauses
  // the FIFO is left to drain before the pause, so it holds exactly the six pixels sent while the core clock is
  // stopped. pauses 241 pixels apart start at every write position of the FIFO in turn.
  bit core_pauses = 1'b0;
  localparam int PAUSE_PIXELS = 6;

  function automatic bit pause_due(input int row_pixel);
    return core_pauses && row_pixel % 240 == 120 + row_pixel / 240;
  endfunction

  task automatic send_case_video(input int index, input int blanking);
    logic [39:0] word;
    int frame;
    int row_pixel;
    int pause_left;
    frame = -1;
    row_pixel = 0;
    pause_left = 0;
    for (int i = 1; i <= case_video_count[index]; i++) begin
      word = video_memory[index * VIDEO_SPACE + i];
      if (word[39] || word[38]) begin
        if (i > 1) video_idle(blanking);
        if (word[39]) begin
          frame++;
          if (frame < case_frames[index]) while (committed_frame < frame) @(committed_frame);
          video_frame_sent = frame;
          video_frame_pixels = 0;
        end
        row_pixel = 0;
      end
      if (pause_due(row_pixel)) begin
        video_idle(4);
        core_running = 1'b0;
        pause_left = PAUSE_PIXELS;
      end
      video_send(word);
      row_pixel++;
      if (pause_left > 0) begin
        pause_left--;
        if (pause_left == 0) begin
          video_idle(2);
          core_running = 1'b1;
          video_idle(5);
        end
      end
      if (index * VIDEO_SPACE + i == abort_entry) abort_mark = check_pixel;
      video_entry_edge[i] = video_last_entry;
      video_frame_pixels++;
    end
    video_idle(4);
  endtask

  task automatic send_case_registers(input int index);
    logic [47:0] entry;
    for (int f = 0; f < case_frames[index]; f++) begin
      while (f > 0 && video_frame_sent < f && !(video_frame_sent == f - 1 && video_frame_pixels >= 64))
        @(video_frame_sent or video_frame_pixels);
      if (case_frame_writes[index][f]) begin
        for (int i = 1; i <= int'(regs_memory[index * REGS_SPACE]); i++) begin
          entry = regs_memory[index * REGS_SPACE + i];
          if (int'(entry[47:40]) == f) reg_write_word(entry[39:32], entry[31:0]);
        end
        commit_settings(1'b1);
      end
      committed_frame = f;
    end
  endtask

  // resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    $display("core_rst_n low at %0.3f ns for %0d cycles", $realtime, cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic power_up();
    #200.0;
    @(negedge video_clk);
    video_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (20) @(negedge reg_clk);
    reg_write_word(ADDRESS_STATUS, 32'h7);
    check_status(0, 0, 0, -1, "after power-up");
  endtask

  // runs on the cases
  task automatic run_case(input int index, input int blanking, input int first_policy, input int overrun = -1);
    int last;
    for (int f = 0; f < case_frames[index]; f++) last = expect_case_frame(index, f, (f == 0) ? first_policy : COMPLETE);
    committed_frame = -1;
    video_frame_sent = -1;
    fork
      send_case_registers(index);
      send_case_video(index, blanking);
    join
    if (overrun >= 0) check_status(overrun, -1, -1, -1, {"after the video of case ", case_name(index)});
    wait_frames(last + 1);
    drain(2500);
  endtask

  task automatic finish_case(input int index, input int overrun, input int aborted);
    check_status(overrun, aborted, 1, 0, {"end of case ", case_name(index)});
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
  endtask

  task automatic test_workload();
    measure_rows = 1'b1;
    run_case(WORKLOAD, 280, COMPLETE);
    finish_case(WORKLOAD, 0, 0);
    if (line_cycles_worst == 0) fail("no row was measured");
    if (line_cycles_worst > 15400) fail($sformatf("a row took %0d core cycles, more than the line period of 15,400", line_cycles_worst));
    $display("FIGURE line_cycles %0d", line_cycles_worst);
  endtask

  // alternating for the first pair only: at half rate a pair takes a whole line period, and longer would overrun
  task automatic test_backpressure();
    ready_mode = READY_ALTERNATE;
    ready_switch_after = PAIR_PIXELS;
    run_case(WORKLOAD, 280, COMPLETE);
    finish_case(WORKLOAD, 0, 0);
  endtask

  // with 16 clocks of blanking, row 3 arrives while the stalled gather still holds its color entry, about 4,000 cycles
  // before the entry is freed at 7:1. at 8:1 the margin is smaller and the frame ends a line later.
  task automatic test_stall();
    stall_after = 2000;
    stall_length = 10000;
    abort_entry = case_row_start[WORKLOAD][3];
    run_case(WORKLOAD, 16, ABORTABLE);
    $display("stalled frame aborted after %0d of %0d pixels", frame_seen[0], frame_length[0]);
    check_abort_prefix(0, "overrun in the stall");
    finish_case(WORKLOAD, 1, 1);
    reg_write_word(ADDRESS_STATUS, 32'h3);
    check_status(0, 0, 1, 0, "after clearing overrun and frame_aborted");

    // again at the nominal blanking, with a stall of 9,000 cycles in the second pair, which is within the 9,680 that
    // a pair can absorb at 7:1, and more at 8:1. the closing pixel above becomes a frame of one row at the first frame start, and the case's
    // writes assume the register reset values.
    abort_entry = -1;
    model_check(WORKLOAD);
    set_default_image(DEFAULT_SLOT);
    write_settings(DEFAULT_SLOT);
    model_row_count = 0;
    model_use_row(0, WORKLOAD * VIDEO_SPACE + case_video_count[WORKLOAD], 1);
    void'(expect_model_frame(WORKLOAD * CASE_FRAMES + case_frames[WORKLOAD], COMPLETE));
    stall_after = accepted_total + 2 * PAIR_PIXELS + 200;
    stall_length = 9000;
    run_case(WORKLOAD, 280, COMPLETE, 0);
    finish_case(WORKLOAD, 0, 0);
  endtask

  task automatic test_case(input int index);
    run_case(index, 16, COMPLETE);
    finish_case(index, 0, 0);
  endtask

  // steep rows
  // every 32 pixels, at an x of 7 modulo 16, views 0 and 2 see a far pixel followed by a near one as a jump of 17
  // positions, so one pixel completes two words and the lane holds for a cycle. the five pixels behind it step down through the disparities
  // that still land 8 pixels ahead, so each of them moves the result if its position slips. the held lanes fall
  // behind the others and finish their depth reads alone, while their neighbours scan the other way.
  function automatic void build_steep_row(input int start, input int phase, input int seed);
    int step;
    int depth;
    int red;
    int green;
    int blue;
    for (int x = 0; x < ROW_PIXELS; x++) begin
      step = (x - phase) & 31;
      depth = (step < 6) ? 213 - step : (x * 37 + seed) % 48;
      red = x[0] ? 1023 : 0;
      green = (x * 53 + seed * 7) % 1024;
      blue = x[1] ? 0 : 1023;
      video_memory[start + x] = {2'b00, red[9:0], green[9:0], blue[9:0], depth[7:0]};
    end
  endfunction

  task automatic steep_frame(input int index);
    int closing;
    int first;
    int gains [0:7];
    gains = '{32'h18, 32'hEC, 32'h18, 32'hF4, 32'h09, 32'hF9, 32'h05, 32'hFD};
    model_check(index);

    // the case's closing pixel becomes a frame of one row at the next frame start
    closing = index * VIDEO_SPACE + case_video_count[index];
    model_row_count = 0;
    model_use_row(0, closing, 1);
    void'(expect_model_frame(index * CASE_FRAMES + case_frames[index], COMPLETE));

    first = closing + 1;
    if (first + 2 * ROW_PIXELS > (index + 1) * VIDEO_SPACE) fail("no room for the steep rows");
    build_steep_row(first, 7, 1);
    build_steep_row(first + ROW_PIXELS, 23, 2);
    set_default_image(STEEP_SLOT);
    for (int v = 0; v < 8; v++) settings_image[STEEP_SLOT][v] = gains[v];
    write_settings(STEEP_SLOT);
    commit_settings(1'b1);

    model_row_count = 0;
    model_use_row(0, first, ROW_PIXELS);
    model_use_row(1, first + ROW_PIXELS, ROW_PIXELS);
    void'(expect_model_frame(STEEP_SLOT, COMPLETE));
    send_row(first, ROW_PIXELS, 1'b1);
    video_idle(16);
    send_row(first + ROW_PIXELS, ROW_PIXELS, 1'b0);
    video_idle(16);
    send_row(first, 1, 1'b1);
    video_idle(4);
    wait_frames(frame_total);
    drain(4000);
    check_status(0, 0, 1, 0, "end of the steep rows");
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT after the steep rows");
  endtask

  task automatic test_extremes();
    test_case(EXTREMES);
    steep_frame(EXTREMES);
  endtask

  // the core clock stops while pixels arrive, and the FIFO must hold them all
  task automatic test_line_lengths();
    core_pauses = 1'b1;
    run_case(LINE_LENGTHS, 16, COMPLETE);
    core_pauses = 1'b0;
    finish_case(LINE_LENGTHS, 0, 0);
  endtask

  // bench frames from workload rows
  // frames whose case needs no full row send short ones. a row of 640 pixels and the one after it outlast a warp, so
  // no row finds its depth buffer held, and a frame that a core reset cuts needs no more than 256.
  localparam int SHORT_ROW_PIXELS = 640;
  localparam int CORE_RESET_PIXELS = 256;
  int workload_row_next = 0;

  function automatic int next_workload_row();
    int row;
    row = workload_row_next;
    workload_row_next = (workload_row_next + 1) % case_row_total[WORKLOAD];
    return row;
  endfunction

  function automatic int expect_one_row(input int row, input int length, input int slot, input int policy);
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][row], length);
    return expect_model_frame(slot, policy);
  endfunction

  task automatic send_workload_row(input int row, input int length, input bit frame_start, input bit now = 1'b0,
                                   input int trail = 1);
    send_row(case_row_start[WORKLOAD][row], length, frame_start, now, trail);
  endtask

  task automatic send_closing_pixel();
    send_row(case_row_start[WORKLOAD][0], 1, 1'b1);
    video_idle(4);
  endtask

  task automatic prepare_model_run();
    load_case(WORKLOAD);
    model_check(WORKLOAD);
    set_default_image(DEFAULT_SLOT);
    for (int a = 0; a < SETTING_COUNT; a++) settings_image[VARIANT_SLOT][a] = settings_image[WORKLOAD * CASE_FRAMES + 1][a];
    settings_image[VARIANT_SLOT][SETTING_PHASE] = 32'h7777;
    settings_image[VARIANT_SLOT][0] = 32'h35;
    settings_image[VARIANT_SLOT][3] = 32'hC9;
  endtask

  // core reset sub-runs: one for each core phase in a video period, seven at 7:1 and eight at 8:1, then these
  localparam int CORE_PHASES_MAX = 8;
  localparam int CORE_STALL = 8;
  localparam int CORE_VIDEO_STOPPED = 9;
  localparam int CORE_LONG = 10;
  localparam int CORE_AFTER_COMMIT = 11;
  localparam int CORE_FIRST_FRAME = 12;

  int core_slot = 0;

  task automatic core_reset_action(input int kind);
    real release_time;
    int acks_before;
    logic [31:0] data;

    if (kind < CORE_PHASES_MAX) begin
      @(posedge video_clk);
      repeat (kind) @(posedge core_clk);
      pulse_core_reset(4);
      cut_outstanding();
      video_stop_at = video_row_pixels + 100;
    end else if (kind == CORE_STALL) begin
      ready_forced_low = 1'b1;
      repeat (100) @(negedge video_clk);
      pulse_core_reset(4);
      cut_outstanding();
      repeat (40) @(negedge core_clk);
      ready_forced_low = 1'b0;
      video_stop_at = video_row_pixels + 100;
    end else if (kind == CORE_VIDEO_STOPPED) begin
      video_running = 1'b0;
      #50.0;
      pulse_core_reset(4);
      cut_outstanding();
      #300.0;
      video_running = 1'b1;
      video_stop_at = video_row_pixels + 100;
    end else if (kind == CORE_LONG) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cut_outstanding();
      video_stop_at = video_row_pixels + 100;
      repeat (4) @(negedge reg_clk);
      reg_read_word(ADDRESS_STATUS, data);
      if (data[STATUS_CORE_RESET] !== 1'b1 || data[STATUS_ABORTED] !== 1'b1)
        fail($sformatf("STATUS %08h during a core reset, core_in_reset and frame_aborted should be set", data));
      reg_write_word(ADDRESS_STATUS, 32'h1 << STATUS_ABORTED);
      reg_read_word(ADDRESS_STATUS, data);
      if (data[STATUS_ABORTED] !== 1'b1) fail($sformatf("STATUS %08h, frame_aborted cleared while core_in_reset is set", data));
      core_slot = WORKLOAD * CASE_FRAMES + 1;
      write_settings(core_slot);
      acks_before = commit_acks;
      fork
        commit_settings(1'b0);
        begin
          repeat (12) @(negedge reg_clk);
          if (commit_acks != acks_before) fail("COMMIT acknowledged while the core is in reset");
          @(negedge core_clk);
          release_time = $realtime;
          core_rst_n = 1'b1;
        end
      join
      if (last_ack_time < release_time) fail("COMMIT acknowledged before the core left reset");
      reg_read_word(ADDRESS_STATUS, data);
      if (data[STATUS_CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS %08h right after the reg_ack of a COMMIT written in a core reset, core_in_reset should be 0", data));
    end else if (kind == CORE_AFTER_COMMIT) begin
      core_slot = WORKLOAD * CASE_FRAMES;
      write_settings(core_slot);
      commit_settings(1'b0);
      repeat (2) @(negedge core_clk);
      pulse_core_reset(4);
      cut_outstanding();
      video_stop_at = video_row_pixels + 100;
    end else begin
      // the register reset values are committed, so the frame is the same whether or not the resend has arrived
      core_slot = DEFAULT_SLOT;
      write_settings(core_slot);
      commit_settings(1'b0);
      while (video_row_pixels < 900) @(video_row_pixels);
      video_stop_at = video_row_pixels + 1;
      pulse_core_reset(4);
      cut_outstanding();
      // edges k and k + 1 are the core's last in reset, and the flush completes within eight video edges after them.
      // the frame start goes out at the next falling edge, so that the ninth video edge samples it.
      repeat (2) @(posedge core_clk);
      repeat (8) @(posedge video_clk);
    end
  endtask

  // core rising edges in a video period
  function automatic int core_phases();
    int phases;
    phases = (2 * 3367000 + core_period_fs / 2) / core_period_fs;
    if (phases > CORE_PHASES_MAX) begin
      fail($sformatf("%0d core phases in a video period, the core reset runs cover %0d", phases, CORE_PHASES_MAX));
      phases = CORE_PHASES_MAX;
    end
    return phases;
  endfunction

  task automatic core_reset_run(input int kind);
    int row;
    int trigger;
    row = next_workload_row();
    trigger = (kind == CORE_AFTER_COMMIT || kind == CORE_FIRST_FRAME) ? 300 : 450;
    video_stop_at = 1 << 30;
    video_row_pixels = 0;
    fork
      send_workload_row(row, ROW_PIXELS, 1'b1);
      begin
        while (video_row_pixels < trigger) @(video_row_pixels);
        core_reset_action(kind);
      end
    join
    video_stop_at = 1 << 30;

    // the frame after the reset
    row = next_workload_row();
    void'(expect_one_row(row, CORE_RESET_PIXELS, core_slot, COMPLETE));
    if (kind == CORE_FIRST_FRAME) begin
      send_workload_row(row, CORE_RESET_PIXELS, 1'b1);
      check_status(0, 1, -1, -1, $sformatf("after core reset run %0d", kind));
      reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after a core reset");
      reg_write_word(ADDRESS_STATUS, 32'h7);
    end else begin
      // the settings resend has no acknowledge, so the frame start waits 40 register cycles for it
      video_idle(8);
      repeat (40) @(negedge reg_clk);
      check_status(0, 1, -1, -1, $sformatf("after core reset run %0d", kind));
      reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after a core reset");
      reg_write_word(ADDRESS_STATUS, 32'h7);
      send_workload_row(row, CORE_RESET_PIXELS, 1'b1);
    end
  endtask

  // panel_ready stays high through the resets (but for the stall), so the panel port is offered a transfer from edge
  // k + 2, the first edge that accepts one
  task automatic test_reset_core();
    int row;
    prepare_model_run();
    core_slot = WORKLOAD * CASE_FRAMES;
    write_settings(core_slot);
    commit_settings(1'b1);
    row = next_workload_row();
    void'(expect_one_row(row, CORE_RESET_PIXELS, core_slot, COMPLETE));
    send_workload_row(row, CORE_RESET_PIXELS, 1'b1);
    for (int kind = 0; kind < core_phases(); kind++) core_reset_run(kind);
    for (int kind = CORE_STALL; kind <= CORE_FIRST_FRAME; kind++) core_reset_run(kind);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the core resets");
    reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
  endtask

  // video resets
  task automatic pulse_video_reset();
    @(negedge video_clk);
    video_rst_n = 1'b0;
    repeat (4) @(negedge video_clk);
    video_rst_n = 1'b1;
  endtask

  task automatic test_reset_video();
    int rows [0:2];
    int aborted;
    int row_x;
    int row_y;
    prepare_model_run();
    write_settings(WORKLOAD * CASE_FRAMES);
    commit_settings(1'b1);

    row_x = next_workload_row();
    void'(expect_one_row(row_x, SHORT_ROW_PIXELS, WORKLOAD * CASE_FRAMES, COMPLETE));
    send_workload_row(row_x, SHORT_ROW_PIXELS, 1'b1);
    video_idle(16);

    // a frame cut in its third row: the gather is in line 0 of the first pair, which must complete alone
    for (int i = 0; i < 3; i++) rows[i] = next_workload_row();
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][rows[0]], ROW_PIXELS);
    model_use_row(1, case_row_start[WORKLOAD][rows[1]], ROW_PIXELS);
    aborted = expect_model_frame(WORKLOAD * CASE_FRAMES, ABORTABLE);
    send_workload_row(rows[0], ROW_PIXELS, 1'b1);
    video_idle(16);
    send_workload_row(rows[1], ROW_PIXELS, 1'b0);
    video_idle(16);
    video_row_pixels = 0;
    fork
      send_workload_row(rows[2], 1000, 1'b0);
      begin
        wait (video_row_pixels >= 300);
        abort_mark = check_pixel;
        pulse_video_reset();
      end
    join
    video_idle(16);
    check_status(0, 1, -1, -1, "after a video reset in mid-frame");
    reg_write_word(ADDRESS_STATUS, 32'h7);
    drain(3000);

    // frame start at edges k to k + 5 after the release. the flush handshake ends at edge k + 4, so only edge k + 5
    // accepts. the short rows are 700 clocks apart, because a row that arrives within the warp of the row before it
    // finds that depth buffer held.
    for (int lead = 0; lead < 6; lead++) begin
      if (lead > 0) wait_frames(frame_total);
      row_x = next_workload_row();
      row_y = next_workload_row();
      if (lead == 5) void'(expect_one_row(row_x, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
      void'(expect_one_row(row_y, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
      pulse_video_reset();
      if (lead > 0) video_idle(lead - 1);
      send_workload_row(row_x, 64, 1'b1, lead == 0);
      video_idle(700);
      send_workload_row(row_y, 64, 1'b1);
      video_idle(700);
      send_closing_pixel();
    end
    wait_frames(frame_total);
    drain(2000);
    check_abort_prefix(aborted, "video reset in mid-frame");
    check_status(0, -1, 1, 0, "end of the video resets");
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
    video_reset_at_flush_end();
  endtask

  // video resets at the end of a joint flush
  // both domains are reset together, and the video reset that follows has its edge j at edge k + lead of the joint
  // release, so that it meets the end of the joint flush from either side. rows without a frame start arrive through
  // the end of the last flush, and none of them may reach the panel.
  // with a phase, core_clk also stops at the first core edge after video edge k + 2, gives two edges after the video
  // domain's last edge in reset, and stops again for two video periods and phase eighths of one, while no pixel
  // arrives. the flush then must stay open until the core has answered the video reset.
  bit flush_watch = 1'b0;
  bit flush_offered = 1'b0;
  bit flush_restart = 1'b0;

  always @(negedge core_clk) if (flush_watch && panel_valid === 1'b1) flush_offered = 1'b1;

  task automatic send_line_starts(input int count);
    logic [39:0] word;
    for (int i = 0; i < count; i++) begin
      word = video_memory[case_row_start[WORKLOAD][0] + i];
      word[39] = 1'b0;
      word[38] = i % 8 == 0;
      video_send(word);
    end
  endtask

  task automatic flush_end_step(input int lead, input int phase);
    string what;
    logic [31:0] count;
    logic [31:0] status;
    what = $sformatf("video reset at edge k + %0d of a joint reset", lead);
    if (phase >= 0) what = $sformatf("%s, core_clk stopped twice and restarted %0d/8 into a video period", what, phase);
    $display("%s", what);
    flush_offered = 1'b0;
    flush_restart = 1'b0;

    // joint reset
    @(negedge video_clk);
    core_rst_n = 1'b0;
    video_rst_n = 1'b0;
    video_idle(4);
    core_rst_n = 1'b1;
    video_rst_n = 1'b1;
    flush_watch = 1'b1;

    // the panel is watched for 200 register cycles, well past the settings resend and the first pair of lines
    fork
      begin
        repeat (lead - 1) @(negedge video_clk);
        pulse_video_reset();
      end
      begin
        if (phase < 0) begin
          send_line_starts(lead + 24);
        end else begin
          wait (flush_restart);
          send_line_starts(24);
        end
        video_idle(16);
      end
      begin
        if (phase >= 0) begin
          repeat (3) @(posedge video_clk);
          @(posedge core_clk);
          core_running = 1'b0;
          repeat (lead + 3) @(posedge video_clk);
          core_running = 1'b1;
          repeat (2) @(posedge core_clk);
          core_running = 1'b0;
          repeat (2) @(posedge video_clk);
          flush_restart = 1'b1;
          #(phase * VIDEO_HALF / 4.0);
          core_running = 1'b1;
        end
      end
      repeat (200) @(negedge reg_clk);
    join
    flush_watch = 1'b0;

    reg_read_word(ADDRESS_FRAME_COUNT, count);
    reg_read_word(ADDRESS_STATUS, status);
    if (flush_offered || count !== 32'h0 || status[STATUS_ABORTED] !== 1'b1)
      fail($sformatf("%s: panel pixel %s, FRAME_COUNT %0d, STATUS %08h; expected none, 0 and frame_aborted set", what,
                     flush_offered ? "offered" : "not offered", count, status));
    reg_write_word(ADDRESS_STATUS, 32'hF);
  endtask

  // panel_ready is held low through the steps, so that a pixel from a flush fails its step once and then waits. the
  // steps with core_clk stopped come last, because the FIFO's own assertion stops some simulators at the first that
  // fails.
  task automatic video_reset_at_flush_end();
    int row;
    ready_forced_low = 1'b1;
    for (int lead = 1; lead <= 8; lead++) flush_end_step(lead, -1);
    ready_forced_low = 1'b0;

    // a frame after the last flush
    row = next_workload_row();
    void'(expect_one_row(row, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
    send_workload_row(row, 64, 1'b1);
    video_idle(700);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "frame after the joint resets");
    reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT after the joint resets");

    ready_forced_low = 1'b1;
    for (int lead = 1; lead <= 8; lead++)
      for (int phase = 0; phase < 8; phase++) flush_end_step(lead, phase);
    ready_forced_low = 1'b0;
  endtask

  // register resets
  // the COMMIT is first sampled at edge n, and the register logic is in reset from edge n + 1 + delay, which sweeps
  // the reset across the COMMIT's handshake with the core. the transfer register must reach the core unchanged, and
  // reg_ack rises at edge n + COMMIT_ACK_EDGES unless the reset has begun by then. with hold_through the request stays
  // high through the reset, so edge k + 2 takes it as a new COMMIT of the reset values.
  task automatic register_reset_commit(input int delay, input bit hold_through, input int slot, output int applied);
    int fall;
    bit acked;
    bit dropped;
    string held;
    string outcome;
    logic [31:0] data;

    write_settings(slot);
    fall = delay - 1;
    acked = 1'b0;
    dropped = 1'b0;

    // falling edge m comes just before edge n + m; the reset is low for edges n + fall to n + fall + 3
    for (int step = -1; step <= fall + 4; step++) begin
      @(negedge reg_clk);
      if (step == fall) reg_rst_n = 1'b0;
      if (step == 0) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDRESS_COMMIT;
        reg_wdata = 32'h0;
      end
      if (step > 0 && !dropped) begin
        if (acked) begin
          reg_req = 1'b0;
          dropped = 1'b1;
        end else if (reg_ack === 1'b1) begin
          acked = 1'b1;
        end
      end
      if (step == fall + 2 && step > 0 && !acked && !dropped && !hold_through) begin
        reg_req = 1'b0;
        dropped = 1'b1;
      end
      if (step == fall + 4) reg_rst_n = 1'b1;
    end

    // edge k samples the release; the first access is sampled at edge k + 2
    repeat (2) @(negedge reg_clk);
    if (hold_through && !dropped && !acked) begin
      ack_wait = 0;
      do begin
        @(negedge reg_clk);
        ack_wait++;
      end while (reg_ack !== 1'b1 && ack_wait < 200);
      if (reg_ack !== 1'b1) fail("COMMIT held through a register reset was never acknowledged");
      @(negedge reg_clk);
      reg_req = 1'b0;
      applied = DEFAULT_SLOT;
    end else begin
      if (!dropped) begin
        reg_req = 1'b0;
        @(negedge reg_clk);
      end
      if (delay % 2 == 1) begin
        reg_access(1'b1, 8'h05, 32'h33, data, 1'b1);
        reg_expect(8'h05, 32'h33, 32'hFFFF_FFFF, "GAIN5 written in the first cycle after a register reset");
        reg_write_word(8'h05, 32'h0);
      end else begin
        reg_access(1'b0, ADDRESS_ID, 32'h0, data, 1'b1);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after a register reset", data));
      end
      applied = slot;
    end

    held = hold_through ? ", request held" : "";
    outcome = acked ? "acknowledged before the reset" : "not acknowledged";
    if (acked != (delay >= COMMIT_ACK_EDGES))
      fail($sformatf("COMMIT %s with the register logic in reset from edge n + %0d, reg_ack rising at n + %0d", outcome,
                     delay + 1, COMMIT_ACK_EDGES));
    $display("register reset from %0d cycles after the COMMIT%s: %s, next frame with settings slot %0d", delay + 1, held,
             outcome, applied);
    for (int a = 0; a < SETTING_COUNT; a++)
      reg_expect(a[7:0], settings_image[DEFAULT_SLOT][a], 32'hFFFF_FFFF, "working register after a register reset");
    check_status(0, 0, -1, -1, "after a register reset");
    wait_commit_pending("register reset");
  endtask

  task automatic test_reset_reg();
    int slot;
    int next_slot;
    int row;
    prepare_model_run();
    slot = WORKLOAD * CASE_FRAMES;
    write_settings(slot);
    commit_settings(1'b1);
    row = next_workload_row();
    void'(expect_one_row(row, ROW_PIXELS, slot, COMPLETE));
    for (int delay = 0; delay <= 7; delay++) begin
      video_row_pixels = 0;
      fork
        send_workload_row(row, ROW_PIXELS, 1'b1);
        if (delay < 7) begin
          while (video_row_pixels < 100) @(video_row_pixels);
          register_reset_commit(delay % 6, delay == 6, (delay % 2 == 0) ? WORKLOAD * CASE_FRAMES + 1 : WORKLOAD * CASE_FRAMES,
                                next_slot);
        end
      join
      video_idle(16);
      if (delay < 7) begin
        row = next_workload_row();
        void'(expect_one_row(row, ROW_PIXELS, next_slot, COMPLETE));
      end
    end
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the register resets");
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
    register_reset_in_core_reset();
  endtask

  // a register reset while the register side sees the core in reset returns the transfer register to the reset
  // values, so the committed set is lost and the core starts with the reset values
  task automatic register_reset_in_core_reset();
    logic [31:0] data;
    int tries;
    int row;
    write_settings(WORKLOAD * CASE_FRAMES + 1);
    commit_settings(1'b1);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    tries = 0;
    do begin
      reg_read_word(ADDRESS_STATUS, data);
      tries++;
    end while (data[STATUS_CORE_RESET] !== 1'b1 && tries < 10);
    if (data[STATUS_CORE_RESET] !== 1'b1) fail("core_in_reset never read 1 during a core reset");

    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the resend has no acknowledge, so the frame start waits for it
    repeat (40) @(negedge reg_clk);
    check_status(0, -1, 0, 0, "after a register reset within a core reset");
    reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after a core reset");
    reg_write_word(ADDRESS_STATUS, 32'h7);
    row = next_workload_row();
    void'(expect_one_row(row, SHORT_ROW_PIXELS, DEFAULT_SLOT, COMPLETE));
    send_workload_row(row, SHORT_ROW_PIXELS, 1'b1);
    video_idle(16);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the register reset within a core reset");
    reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
  endtask

  // registers
  task automatic check_register_map();
    logic [31:0] patterns [0:2];
    logic [7:0] unused [0:6];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    unused[0] = 8'h0D;
    unused[1] = 8'h0E;
    unused[2] = 8'h0F;
    unused[3] = 8'h14;
    unused[4] = 8'h3F;
    unused[5] = 8'h80;
    unused[6] = 8'hFF;

    for (int a = 0; a < SETTING_COUNT; a++)
      reg_expect(a[7:0], settings_image[DEFAULT_SLOT][a], 32'hFFFF_FFFF, "reset value");
    reg_expect(ADDRESS_COMMIT, 0, 32'hFFFF_FFFF, "COMMIT read");
    reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after power-up");
    reg_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 0; i < 7; i++) reg_expect(unused[i], 0, 32'hFFFF_FFFF, "unmapped address");

    for (int a = 0; a < SETTING_COUNT; a++) begin
      for (int p = 0; p < 3; p++) begin
        reg_write_word(a[7:0], patterns[p]);
        reg_expect(a[7:0], patterns[p] & setting_mask(a), 32'hFFFF_FFFF, "working register");
      end
      reg_write_word(a[7:0], settings_image[DEFAULT_SLOT][a]);
    end
    for (int a = 0; a < SETTING_COUNT; a++)
      reg_expect(a[7:0], settings_image[DEFAULT_SLOT][a], 32'hFFFF_FFFF, "working register restored");

    reg_write_word(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    reg_write_word(ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int i = 0; i < 7; i++) begin
      reg_write_word(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 0, 32'hFFFF_FFFF, "unmapped address after a write");
    end
    reg_write_word(ADDRESS_STATUS, 32'hFFFF_FCF8);
    check_status(0, 0, 0, -1, "after writing the read-only STATUS bits");
  endtask

  // events are released at a chosen register cycle against a W1C write of frame_done. the port cannot show which
  // cycle the event reached, so the sweep holds the result to the four-cycle bound at both ends and to one step.
  task automatic status_sweep(input int offset, input int count_before, output bit result);
    logic [31:0] data;
    real release_time;
    while (!hold_reached) @(hold_reached);
    reg_write_word(ADDRESS_STATUS, 32'h1 << STATUS_DONE);
    reg_read_word(ADDRESS_STATUS, data);
    if (data[STATUS_DONE] !== 1'b0) fail("frame_done set before the last pixel entered the panel output");

    if (offset < 0) begin
      fork
        reg_access(1'b1, ADDRESS_STATUS, 32'h1 << STATUS_DONE, data, 1'b0);
        begin
          repeat (2) @(negedge reg_clk);
          ready_forced_low = 1'b0;
          release_time = $realtime;
        end
      join
    end else begin
      @(negedge reg_clk);
      ready_forced_low = 1'b0;
      release_time = $realtime;
      repeat (offset) @(negedge reg_clk);
      reg_access(1'b1, ADDRESS_STATUS, 32'h1 << STATUS_DONE, data, 1'b1);
    end
    hold_reached = 1'b0;
    hold_frame = -1;

    // a sticky bit is only certain four register cycles after its event
    while ($realtime < release_time + 10.0 * REG_HALF) @(negedge reg_clk);
    reg_read_word(ADDRESS_STATUS, data);
    result = data[STATUS_DONE];
    $display("status sweep: clear %0d cycles after the release, frame_done reads %0d", offset, result);
    if (offset <= 0 && result !== 1'b1) fail($sformatf("frame_done lost by a clear %0d cycles before the event", -offset));
    if (offset >= 5 && result !== 1'b0) fail($sformatf("frame_done survived a clear %0d cycles after the event", offset));
    reg_expect(ADDRESS_FRAME_COUNT, count_before + 1, 32'hFFFF_FFFF, "FRAME_COUNT after the frame");
  endtask

  // FRAME_COUNT read back to back from the release of the frame's last pixels
  task automatic count_reads(input int count_before);
    logic [31:0] data;
    logic [31:0] previous;
    string values;
    while (!hold_reached) @(hold_reached);
    reg_expect(ADDRESS_FRAME_COUNT, count_before, 32'hFFFF_FFFF, "FRAME_COUNT before the last pixel");
    @(negedge reg_clk);
    ready_forced_low = 1'b0;
    hold_reached = 1'b0;
    hold_frame = -1;
    previous = count_before;
    values = "";
    for (int i = 0; i < 10; i++) begin
      reg_access(1'b0, ADDRESS_FRAME_COUNT, 32'h0, data, i == 0);
      values = {values, $sformatf(" %0d", data)};
      if (data !== count_before && data !== count_before + 1)
        fail($sformatf("FRAME_COUNT read %0d while advancing from %0d", data, count_before));
      if (previous == count_before + 1 && data !== previous) fail("FRAME_COUNT went back to the old count");
      previous = data;
    end
    $display("FRAME_COUNT from the release:%s", values);
    if (data !== count_before + 1) fail($sformatf("FRAME_COUNT %0d after the frame, expected %0d", data, count_before + 1));
  endtask

  task automatic test_registers();
    int row;
    int frame;
    int tiny_start;
    int done_before;
    int offset;
    bit result;
    bit result_previous;
    logic [31:0] data;
    prepare_model_run();
    check_register_map();

    // COMMIT with the video clock stopped
    video_running = 1'b0;
    write_settings(WORKLOAD * CASE_FRAMES);
    commit_on_time(1'b1, "COMMIT with the video clock stopped");
    repeat (30) @(negedge reg_clk);
    check_status(0, 0, 0, 1, "pending set while the video is stopped");
    video_running = 1'b1;
    repeat (4) @(negedge video_clk);

    // two COMMITs within one frame: the second set applies
    row = next_workload_row();
    void'(expect_one_row(row, SHORT_ROW_PIXELS, WORKLOAD * CASE_FRAMES, COMPLETE));
    video_row_pixels = 0;
    fork
      send_workload_row(row, SHORT_ROW_PIXELS, 1'b1);
      begin
        while (video_row_pixels < 1) @(video_row_pixels);
        repeat (5) @(negedge reg_clk);
        check_status(0, 0, 0, 0, "commit_pending after the frame start that applies it");
        write_settings(WORKLOAD * CASE_FRAMES + 1);
        commit_on_time(1'b1, "first of two COMMITs within a frame");
        write_settings(VARIANT_SLOT);
        commit_on_time(1'b1, "second of two COMMITs within a frame");
      end
    join
    video_idle(16);
    row = next_workload_row();
    void'(expect_one_row(row, SHORT_ROW_PIXELS, VARIANT_SLOT, COMPLETE));
    send_workload_row(row, SHORT_ROW_PIXELS, 1'b1);
    video_idle(16);
    wait_frames(1);
    repeat (6) @(negedge reg_clk);
    check_status(0, 0, 1, 0, "after the first frame");
    reg_write_word(ADDRESS_STATUS, 32'h0);
    check_status(0, 0, 1, 0, "after writing 0 to STATUS");

    // single-pixel frames, each rendered as 7,680 pixels of its color. the last three pixels of each frame are held
    // back by panel_ready, so the bench chooses the cycle of its frame_done event. frames 2, 6 and 10 carry the
    // count from 3 to 4, 7 to 8 and 11 to 12, where several binary bits change.
    tiny_start = case_row_start[WORKLOAD][2];
    result_previous = 1'b1;
    offset = -1;
    for (int i = 0; i < 12; i++) begin
      model_row_count = 0;
      model_use_row(0, tiny_start + 97 * i, 1);
      frame = expect_model_frame(VARIANT_SLOT, COMPLETE);
      hold_frame = frame - 1;
      hold_pixel = frame_length[frame - 1] - 3;
      send_row(tiny_start + 97 * i, 1, 1'b1);
      video_idle(4);
      done_before = frames_complete;
      if (i % 4 == 2) begin
        count_reads(done_before);
      end else begin
        status_sweep(offset, done_before, result);
        if (result && !result_previous) fail($sformatf("frame_done survived a clear at offset %0d but not earlier", offset));
        result_previous = result;
        offset++;
      end
    end
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the register run");
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
  endtask


  // frames cut short
  // frames of 4, 1, 5 and 2 rows follow each other without blanking, so the warp of each frame's last row and the
  // gather of the row before it run after the next frame start, and the new row 0 takes the next color entry. the
  // single-row frame's row is closed by the next frame start, so it is warped and gathered after that start. a set
  // committed during each frame is pending at the cut and must apply from the next frame only. the short rows leave
  // each color entry free in time: the single row is 1,200 pixels, and a gather takes about 1,100 video cycles at 7:1
  // and 970 at 8:1.
  int cut_rows [0:3][0:7];
  int cut_counts [0:3];
  int cut_last [0:3];
  int cut_frame_sent = -1;

  function automatic int cut_length(input int frame, input int row);
    return (row == cut_counts[frame] - 1) ? cut_last[frame] : ROW_PIXELS;
  endfunction

  task automatic test_frame_cuts();
    int slots [0:3];
    int count_base;
    prepare_model_run();
    count_base = frames_complete;
    cut_counts = '{4, 1, 5, 2};
    cut_last = '{1920, 1200, 1920, 700};
    slots = '{WORKLOAD * CASE_FRAMES, WORKLOAD * CASE_FRAMES + 1, VARIANT_SLOT, DEFAULT_SLOT};
    for (int f = 0; f < 4; f++) begin
      model_row_count = 0;
      for (int r = 0; r < cut_counts[f]; r++) begin
        cut_rows[f][r] = next_workload_row();
        model_use_row(r, case_row_start[WORKLOAD][cut_rows[f][r]], cut_length(f, r));
      end
      void'(expect_model_frame(slots[f], COMPLETE));
    end
    write_settings(slots[0]);
    commit_settings(1'b1);

    cut_frame_sent = -1;
    fork
      for (int f = 0; f < 4; f++) begin
        for (int r = 0; r < cut_counts[f]; r++) begin
          if (r == 0) cut_frame_sent = f;
          send_workload_row(cut_rows[f][r], cut_length(f, r), r == 0, 1'b0, 0);
        end
      end
      for (int f = 1; f < 4; f++) begin
        while (cut_frame_sent != f - 1) @(cut_frame_sent);
        repeat (2) @(negedge reg_clk);
        write_settings(slots[f]);
        commit_settings(1'b1);
        if (cut_frame_sent != f - 1) fail($sformatf("COMMIT for frame %0d ended after that frame had started", f));
      end
    join
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the cut frames");
    reg_expect(ADDRESS_FRAME_COUNT, frames_complete - count_base, 32'hFFFF_FFFF, "FRAME_COUNT after the cut frames");
  endtask

  // the case ends with a frame start whose one-pixel row is never closed; a core reset drops it before the cut frames
  task automatic test_short_frames();
    test_case(SHORT_FRAME);
    pulse_core_reset(4);
    cut_outstanding();
    repeat (40) @(negedge reg_clk);
    check_status(0, 1, 1, 0, "after the core reset that ends the short-frame case");
    reg_write_word(ADDRESS_STATUS, 32'h7);
    test_frame_cuts();
    first_pixel_timing();
  endtask

  // first pixel timing
  // single-row frames start 1,200 video clocks apart. each row's warp then starts while the gather of the row before
  // it still holds the other disparity set, and that gather ends first, so the frame's own gather waits for the warp
  // and its first pixel follows the frame start that closes its row by a fixed number of core cycles: the rising edges
  // of core_clk after the video edge that samples that frame start, up to the one that raises panel_valid.
  localparam int TIMING_FRAMES = 3;
  localparam int TIMING_SPACING = 1200;
  localparam int TIMING_ROW_PIXELS = 64;
  localparam int FIRST_PIXEL_CYCLES [TIMED_PERIODS][TIMING_FRAMES] = '{'{2200, 2200, 2196}};
  bit first_pixel_watch = 1'b0;
  longint first_pixel_from = 0;
  int first_pixel_cycles = -1;

  always @(posedge core_clk) begin
    if (first_pixel_watch && panel_valid === 1'b1 && panel_frame_start === 1'b1) begin
      first_pixel_cycles = int'(core_edges_since(first_pixel_from));
      first_pixel_watch = 1'b0;
    end
  end

  task automatic first_pixel_timing();
    int set;
    int rows [0:TIMING_FRAMES-1];
    int seen [0:TIMING_FRAMES-1];
    string line;
    logic [31:0] count_before;

    // the closing pixel of the cut frames becomes a frame of one row at the first frame start
    void'(expect_one_row(0, 1, DEFAULT_SLOT, COMPLETE));
    for (int f = 0; f < TIMING_FRAMES; f++) begin
      rows[f] = next_workload_row();
      void'(expect_one_row(rows[f], TIMING_ROW_PIXELS, DEFAULT_SLOT, COMPLETE));
    end
    reg_read_word(ADDRESS_FRAME_COUNT, count_before);

    for (int f = 0; f <= TIMING_FRAMES; f++) begin
      @(negedge video_clk);
      if (f > 0) begin
        first_pixel_from = video_edges + 1;
        first_pixel_cycles = -1;
        first_pixel_watch = 1'b1;
      end
      if (f < TIMING_FRAMES) begin
        send_workload_row(rows[f], TIMING_ROW_PIXELS, 1'b1, 1'b1, TIMING_SPACING - TIMING_ROW_PIXELS);
        if (f > 0) seen[f - 1] = first_pixel_cycles;
      end else begin
        send_row(case_row_start[WORKLOAD][0], 1, 1'b1, 1'b1, 4);
      end
    end
    wait_frames(frame_total);
    seen[TIMING_FRAMES - 1] = first_pixel_cycles;
    drain(2000);

    line = "";
    set = timed_set();
    if (set < 0) fail($sformatf("timing frames: no first-pixel counts were measured at a core period of %0d fs", core_period_fs));
    for (int f = 0; f < TIMING_FRAMES; f++) begin
      line = {line, $sformatf(" %0d", seen[f])};
      if (set >= 0 && seen[f] != FIRST_PIXEL_CYCLES[set][f])
        fail($sformatf("timing frame %0d: first pixel %0d core cycles after the frame start that closes its row, the RTL gives %0d at %0d fs",
                       f, seen[f], FIRST_PIXEL_CYCLES[set][f], core_period_fs));
    end
    $display("first pixel of each timing frame, core cycles after the frame start that closes its row:%s", line);
    check_status(0, 0, 1, 0, "end of the timing frames");
    reg_expect(ADDRESS_FRAME_COUNT, count_before + TIMING_FRAMES + 1, 32'hFFFF_FFFF, "FRAME_COUNT after the timing frames");
  endtask

  // power cycles
  // the transfer register keeps its contents through a register reset alone. at power-up those are unknown, and here
  // a committed set of random values stands in for them. all three resets are then asserted together for exactly four
  // reg_clk edges, at four phases of reg_clk, and the first frame, sent without a COMMIT, must be rendered with the
  // register reset values.
  task automatic power_cycle_frame(input string what);
    int rows [0:1];
    for (int a = 0; a < SETTING_COUNT; a++)
      reg_expect(a[7:0], settings_image[DEFAULT_SLOT][a], 32'hFFFF_FFFF, {"working register ", what});
    reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, {"FRAME_COUNT ", what});
    rows[0] = next_workload_row();
    rows[1] = next_workload_row();
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][rows[0]], SHORT_ROW_PIXELS);
    model_use_row(1, case_row_start[WORKLOAD][rows[1]], SHORT_ROW_PIXELS);
    void'(expect_model_frame(DEFAULT_SLOT, COMPLETE));
    send_workload_row(rows[0], SHORT_ROW_PIXELS, 1'b1);
    video_idle(16);
    send_workload_row(rows[1], SHORT_ROW_PIXELS, 1'b0);
    video_idle(16);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, {"after the first frame ", what});
    reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, {"FRAME_COUNT after the first frame ", what});
  endtask

  task automatic power_cycle(input int phase);
    for (int a = 0; a < SETTING_COUNT; a++) settings_image[NOISE_SLOT][a] = $urandom & setting_mask(a);
    write_settings(NOISE_SLOT);
    commit_settings(1'b1);

    @(posedge reg_clk);
    #(1.0 + 4.5 * phase);
    cut_outstanding();
    core_rst_n = 1'b0;
    video_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #(1.0 + 4.5 * phase);
    core_rst_n = 1'b1;
    video_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(negedge reg_clk);
    check_status(0, 0, 0, 0, $sformatf("after the power cycle at phase %0d", phase));
    power_cycle_frame($sformatf("after the power cycle at phase %0d", phase));
  endtask

  task automatic test_power_cycle();
    for (int phase = 0; phase < 4; phase++) power_cycle(phase);
    register_reset_at_core_release(0, WORKLOAD * CASE_FRAMES + 1);
    register_reset_at_core_release(1, WORKLOAD * CASE_FRAMES + 1);
  endtask

  // register resets as the core leaves reset
  // the core is released at the first falling core_clk edge after falling reg_clk edge r, and the register side sees
  // it in reset up to rising edge r + 1, which is release 1.0's timing. a register reset that falls at edge r - 1 is in
  // force from edge r + 1 (j + 2) and returns the transfer register to the reset values. one that falls at edge r is
  // in force from r + 2 and keeps the committed set. each case comes after a resend and one COMMIT. after an odd
  // number of commits and resends the release keeps the set at r + 1 as well, because its handshake is still open.
  task automatic register_reset_at_core_release(input int lag, input int slot);
    logic [31:0] data;
    int tries;
    int row;
    int applied;
    write_settings(slot);
    commit_settings(1'b1);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    cut_outstanding();
    tries = 0;
    do begin
      reg_read_word(ADDRESS_STATUS, data);
      tries++;
    end while (data[STATUS_CORE_RESET] !== 1'b1 && tries < 10);
    if (data[STATUS_CORE_RESET] !== 1'b1) fail("core_in_reset never read 1 during a core reset");
    repeat (4) @(negedge reg_clk);

    if (lag == 0) begin
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
    end else begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3 + lag) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // the resend has no acknowledge, so the frame start waits for it
    repeat (40) @(negedge reg_clk);
    applied = (lag == 0) ? DEFAULT_SLOT : slot;
    $display("register reset in force %0d reg_clk edges before the core is seen out of reset: settings slot %0d", 1 - lag,
             applied);
    check_status(0, -1, 0, 0, "after a register reset as the core leaves reset");
    reg_write_word(ADDRESS_STATUS, 32'h7);
    row = next_workload_row();
    void'(expect_one_row(row, CORE_RESET_PIXELS, applied, COMPLETE));
    send_workload_row(row, CORE_RESET_PIXELS, 1'b1);
    video_idle(16);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the register reset as the core leaves reset");
  endtask

  // frame starts soon after a core reset
  // the flush ends within eight video edges after the release, but the resent set needs several register cycles to
  // arrive. frames that start in between must be rendered with the committed set. row 0 of each has a single pixel,
  // so it is complete long before the set arrives.
  task automatic test_reset_settings();
    int rows [0:1];
    int leads [0:5];
    int slot;
    prepare_model_run();
    leads = '{0, 3, 6, 10, 14, 20};
    slot = WORKLOAD * CASE_FRAMES + 1;
    write_settings(slot);
    commit_settings(1'b1);
    for (int i = 0; i < 6; i++) begin
      rows[0] = next_workload_row();
      rows[1] = next_workload_row();
      model_row_count = 0;
      model_use_row(0, case_row_start[WORKLOAD][rows[0]], 1);
      model_use_row(1, case_row_start[WORKLOAD][rows[1]], SHORT_ROW_PIXELS);
      void'(expect_model_frame(slot, COMPLETE));

      // same timing as the first-frame run of the core resets, then the lead in video edges
      pulse_core_reset(4);
      cut_outstanding();
      repeat (2) @(posedge core_clk);
      repeat (8 + leads[i]) @(posedge video_clk);
      send_workload_row(rows[0], 1, 1'b1, 1'b0, 0);
      send_workload_row(rows[1], SHORT_ROW_PIXELS, 1'b0);
      video_idle(16);
      send_closing_pixel();
      wait_frames(frame_total);
      drain(2000);
      check_status(0, 1, 1, 0, $sformatf("after the frame %0d video edges behind the flush", leads[i]));
      reg_write_word(ADDRESS_STATUS, 32'h7);
    end
  endtask

  // core resets and status
  // a four-cycle core reset is shorter than a reg_clk period, and each phase must still set frame_aborted. the event
  // toggles restart from 0 at a core reset, which after an odd number of events must not read as a new event.
  task automatic test_reset_events();
    int rows [0:3];
    int slot;
    prepare_model_run();
    slot = WORKLOAD * CASE_FRAMES;
    write_settings(slot);
    commit_settings(1'b1);

    for (int phase = 0; phase < 8; phase++) begin
      @(posedge reg_clk);
      #(0.5 + 2.5 * phase);
      pulse_core_reset(4);
      repeat (40) @(negedge reg_clk);
      check_status(0, 1, 0, 0, $sformatf("after a four-cycle core reset at phase %0d", phase));
      reg_write_word(ADDRESS_STATUS, 32'h7);
      check_status(0, 0, 0, 0, "after clearing frame_aborted");
    end

    // one frame done, then one overrun: the third short row finds its depth buffer held by the warp of the first
    for (int i = 0; i < 4; i++) rows[i] = next_workload_row();
    void'(expect_one_row(rows[0], ROW_PIXELS, slot, COMPLETE));
    send_workload_row(rows[0], ROW_PIXELS, 1'b1);
    video_idle(400);
    send_workload_row(rows[1], 64, 1'b1, 1'b0, 0);
    send_workload_row(rows[2], 64, 1'b0, 1'b0, 0);
    send_workload_row(rows[3], 64, 1'b0);
    wait_frames(frame_total);
    drain(2000);
    check_status(1, 1, 1, 0, "after one frame and one overrun");
    reg_write_word(ADDRESS_STATUS, 32'h7);
    check_status(0, 0, 0, 0, "after clearing the events");

    pulse_core_reset(4);
    repeat (40) @(negedge reg_clk);
    check_status(0, 1, 0, 0, "after a core reset that follows one frame and one overrun");
    reg_expect(ADDRESS_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after the core reset");
    reg_write_word(ADDRESS_STATUS, 32'h7);

    // events are still recorded after the reset
    rows[0] = next_workload_row();
    void'(expect_one_row(rows[0], SHORT_ROW_PIXELS, slot, COMPLETE));
    send_workload_row(rows[0], SHORT_ROW_PIXELS, 1'b1);
    video_idle(16);
    send_closing_pixel();
    wait_frames(frame_total);
    drain(2000);
    check_status(0, 0, 1, 0, "end of the event run");
    reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
  endtask

  // stopped clocks around register and core resets
  // *View renderer interface* lets core_clk stop: a COMMIT may be written while it is stopped or the core is in reset
  // (section "Requests that meet"), and *View renderer specification*, section "Resets", keeps a flush open until the
  // stopped clock runs again. *View renderer integration*, section "Clocks", asks for the full core rate only while
  // video arrives, so core_clk stops here only while no pixel arrives. each reset is held for four edges of its own
  // clock while that clock runs, as *View renderer interface*, section "Resets at the ports", requires, and nothing in
  // the documents keeps reg_clk running around a core reset. the register side counts its promises in register cycles
  // ("within four register cycles", "within about three register cycles before the reset"), which here are rising edges
  // of reg_clk, however long it stands still.
  localparam int EVENT_NONE = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_ABORTED = 2;
  localparam int EVENT_OVERRUN = 3;
  localparam int SWEEP_EVENTS = 4;
  localparam int SWEEP_ROW_PIXELS = 64;
  localparam real REG_FIRST_RISE = 16.291;

  int sweep_row = 0;
  int sweep_overrun_rows [0:2];
  int sweep_base_slot = 0;
  int sweep_alt_slot = 0;
  int sweep_check_base [0:1];
  int sweep_closing_base = 0;
  int sweep_overrun_base = 0;
  int sweep_steps = 0;
  int sweep_failures = 0;
  string sweep_faults = "";
  bit sweep_commit_done = 1'b0;
  logic [31:0] sweep_commit_data;

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_DONE: return "frame_done crossing";
      EVENT_ABORTED: return "frame_aborted crossing";
      EVENT_OVERRUN: return "overrun crossing";
      default: return "no event";
    endcase
  endfunction

  function automatic string commit_name(input int commit_stop);
    string name;
    name = "no COMMIT";
    if (commit_stop == 0) name = "COMMIT open, reg_clk stopped after edge n";
    if (commit_stop > 0) name = $sformatf("COMMIT open, reg_clk stopped after edge n + %0d", commit_stop);
    return name;
  endfunction

  function automatic void sweep_note(input string text);
    if (sweep_faults == "") sweep_faults = text;
    else sweep_faults = {sweep_faults, "; ", text};
  endfunction

  // the first rising edge of reg_clk after the given time, whether or not the clock runs
  function automatic real reg_slot_after(input real time_ns);
    return REG_FIRST_RISE + 2.0 * REG_HALF * ($floor((time_ns - REG_FIRST_RISE) / (2.0 * REG_HALF)) + 1.0);
  endfunction

  task automatic until_reg_edge(input int edge_index);
    while (reg_edge_count < edge_index) @(reg_edge_count);
  endtask

  function automatic int sweep_frame(input int base, input int length, input int policy);
    int frame;
    frame = add_frame(base, length, policy);
    frame_quiet[frame] = 1'b1;
    return frame;
  endfunction

  // a bit given as -1 may read either way
  task automatic sweep_status(input int overrun, input int aborted, input int done, input int pending,
                              input string when);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int bits [0:3];
    int values [0:3];
    bits = '{STATUS_OVERRUN, STATUS_ABORTED, STATUS_DONE, STATUS_PENDING};
    values = '{overrun, aborted, done, pending};
    expected = 32'h0;
    mask = STATUS_UNUSED | (32'h1 << STATUS_CORE_RESET);
    for (int i = 0; i < 4; i++) begin
      if (values[i] >= 0) begin
        mask[bits[i]] = 1'b1;
        expected[bits[i]] = values[i][0];
      end
    end
    reg_read_word(ADDRESS_STATUS, data);
    if ((data & mask) !== (expected & mask))
      sweep_note($sformatf("STATUS %08h %s, expected %08h under mask %08h", data, when, expected, mask));
  endtask

  task automatic sweep_frame_count(input int expected, input string when);
    logic [31:0] data;
    reg_read_word(ADDRESS_FRAME_COUNT, data);
    if (data !== expected) sweep_note($sformatf("FRAME_COUNT %0d %s, expected %0d", data, when, expected));
  endtask

  // rows 0 and 1 of a frame, then the line start of row 2, which finds the depth buffer of row 0 held by its warp and
  // is dropped as an overrun. with stop_core the core clock stops at the first core edge after the video edge that
  // samples that line start, before the FIFO shows it to the core, so the core drops the row only once its clock runs
  // again.
  task automatic sweep_overrun(input bit stop_core);
    logic [39:0] word;
    send_workload_row(sweep_overrun_rows[0], SWEEP_ROW_PIXELS, 1'b1, 1'b0, 0);
    send_workload_row(sweep_overrun_rows[1], SWEEP_ROW_PIXELS, 1'b0, 1'b0, 0);
    word = video_memory[case_row_start[WORKLOAD][sweep_overrun_rows[2]]];
    word[39:38] = 2'b01;
    video_send(word);
    @(posedge video_clk);
    if (stop_core) begin
      @(posedge core_clk);
      core_running = 1'b0;
    end
    video_idle(1);
  endtask

  // waits for the frames of a step, and cuts those that do not come, so that the checker is in line for the next step
  task automatic sweep_frames(input int first);
    real deadline;
    deadline = $realtime + 40000.0;
    while (check_frame < frame_total && $realtime < deadline) #10.0;
    if (check_frame < frame_total) begin
      sweep_note($sformatf("frame %0d not rendered within 40 us", check_frame));
      cut_outstanding();
    end
    for (int f = first; f < frame_total; f++)
      if (frame_errors[f] > 0)
        sweep_note($sformatf("%0d pixel faults, the first: %s", frame_errors[f], frame_error_text[f]));
  endtask

  // sets the check row, the two settings slots and their expected frames, then leaves no frame in progress, the base
  // set in force and STATUS clear
  task automatic sweep_start();
    sweep_base_slot = WORKLOAD * CASE_FRAMES;
    sweep_alt_slot = VARIANT_SLOT;
    sweep_row = next_workload_row();
    for (int i = 0; i < 3; i++) sweep_overrun_rows[i] = next_workload_row();
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][sweep_row], SWEEP_ROW_PIXELS);
    sweep_check_base[0] = model_render(sweep_base_slot);
    sweep_check_base[1] = model_render(sweep_alt_slot);
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][0], 1);
    sweep_closing_base = model_render(sweep_base_slot);
    model_row_count = 0;
    model_use_row(0, case_row_start[WORKLOAD][sweep_overrun_rows[0]], SWEEP_ROW_PIXELS);
    model_use_row(1, case_row_start[WORKLOAD][sweep_overrun_rows[1]], SWEEP_ROW_PIXELS);
    sweep_overrun_base = model_render(sweep_base_slot);
    sweep_steps = 0;
    sweep_failures = 0;

    pulse_video_reset();
    video_idle(16);
    write_settings(sweep_base_slot);
    commit_on_time(1'b1, "COMMIT before the stopped-clock sweep");
    send_closing_pixel();
    pulse_video_reset();
    video_idle(16);
    repeat (8) @(negedge reg_clk);
    reg_write_word(ADDRESS_STATUS, 32'hF);
    check_status(0, 0, 0, 0, "before the stopped-clock sweep");
  endtask

  // the check frame, with the set that the step leaves in force. a COMMIT of the base set between its frame start and
  // the closing one puts that set back, and a video reset drops the frame that the closing pixel opens.
  task automatic sweep_finish(input string what, input int first_frame, input int slot, input bit commit);
    void'(sweep_frame(sweep_check_base[slot], PAIR_PIXELS, COMPLETE));
    send_workload_row(sweep_row, SWEEP_ROW_PIXELS, 1'b1);
    video_idle(16);
    if (commit) begin
      sweep_status(-1, -1, -1, 0, "after the frame start that takes the committed set");
      write_settings(sweep_base_slot);
      commit_on_time(1'b1, {what, ", COMMIT of the base set after the step"});
    end
    send_closing_pixel();
    sweep_frames(first_frame);
    pulse_video_reset();
    video_idle(16);
    repeat (8) @(negedge reg_clk);
    reg_write_word(ADDRESS_STATUS, 32'hF);
    sweep_status(0, 0, 0, 0, "after the step");
    sweep_steps++;
    if (sweep_faults == "") begin
      $display("%s: as documented", what);
    end else begin
      sweep_failures++;
      fail({what, ": ", sweep_faults});
    end
  endtask

  // register resets with core_clk stopped
  // core_clk stops before the COMMIT, which is first sampled at edge n = j - 2, and restarts phase eighths of a
  // reg_clk period after edge k + 1, the last at which the register logic is in reset, so every event that the core
  // raises after the restart must be recorded. each event is left pending in the core, which raises it once its clock
  // runs: the last pixels of a frame held by panel_ready, a video reset that the core has not seen, and the line start
  // of a row that the core will drop. the COMMIT gets no reg_ack, and the core must still take the set, as pending,
  // and apply it at the next frame start.
  task automatic register_reset_step(input int phase, input bit commit, input int event_kind);
    string what;
    int first_frame;
    int frame;
    int count_before;
    int release_edge;
    real commit_time;
    logic [31:0] data;

    what = "no COMMIT";
    if (commit) what = "COMMIT open";
    what = $sformatf("register reset, core_clk stopped and restarted %0d/8 of a period after edge k + 1, %s, %s", phase,
                     what, event_name(event_kind));
    sweep_faults = "";
    first_frame = frame_total;
    reg_read_word(ADDRESS_FRAME_COUNT, data);
    count_before = data;
    if (commit) write_settings(sweep_alt_slot);

    case (event_kind)
      EVENT_DONE: begin
        frame = sweep_frame(sweep_check_base[0], PAIR_PIXELS, COMPLETE);
        hold_frame = frame;
        hold_pixel = PAIR_PIXELS - 3;
        void'(sweep_frame(sweep_closing_base, PAIR_PIXELS, COMPLETE));
        send_workload_row(sweep_row, SWEEP_ROW_PIXELS, 1'b1);
        video_idle(16);
        send_closing_pixel();
        while (!hold_reached) @(hold_reached);
        core_running = 1'b0;
        hold_reached = 1'b0;
        hold_frame = -1;
        ready_forced_low = 1'b0;
      end
      EVENT_ABORTED: begin
        send_closing_pixel();
        video_idle(16);
        core_running = 1'b0;
        pulse_video_reset();
      end
      EVENT_OVERRUN: begin
        void'(sweep_frame(sweep_overrun_base, 2 * PAIR_PIXELS, ABORTABLE));
        sweep_overrun(1'b1);
      end
      default: core_running = 1'b0;
    endcase

    // k is release_edge, j is k - 4 and n is k - 6
    release_edge = reg_edge_count + 9;
    commit_time = $realtime;
    if (commit) begin
      until_reg_edge(release_edge - 7);
      @(negedge reg_clk);
      commit_time = $realtime;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDRESS_COMMIT;
      reg_wdata = 32'h0;
    end
    until_reg_edge(release_edge - 5);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    until_reg_edge(release_edge - 2);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    until_reg_edge(release_edge - 1);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    until_reg_edge(release_edge + 1);
    #(phase * REG_HALF / 4.0);
    core_running = 1'b1;
    if (commit && last_ack_time > commit_time) sweep_note("the COMMIT cut by the register reset was acknowledged");

    // events are due within four register cycles, and the held frame and the overrun row take a few core cycles
    repeat (12) @(negedge reg_clk);
    if (event_kind == EVENT_OVERRUN) drain(3000);
    sweep_status(int'(event_kind == EVENT_OVERRUN), int'(event_kind == EVENT_ABORTED || event_kind == EVENT_OVERRUN),
                 int'(event_kind == EVENT_DONE), int'(commit), "after the register reset");
    sweep_frame_count(count_before + int'(event_kind == EVENT_DONE), "after the register reset");
    sweep_finish(what, first_frame, int'(commit), commit);
  endtask

  // every event at every phase without a COMMIT, then a COMMIT at every phase with the events in turn. a step gathers
  // its faults into one error, and the COMMIT steps come last, so that a miss there hides no other step.
  task automatic register_reset_sweep();
    sweep_start();
    for (int phase = 0; phase < 8; phase++)
      for (int kind = EVENT_NONE; kind < SWEEP_EVENTS; kind++) register_reset_step(phase, 1'b0, kind);
    for (int phase = 0; phase < 8; phase++) register_reset_step(phase, 1'b1, phase % SWEEP_EVENTS);
    $display("register resets with core_clk stopped: %0d steps, %0d failed", sweep_steps, sweep_failures);
  endtask

  // COMMITs against core resets
  // the bench watches for core edge c of the take, the third after edge n, and m counts the rising edges of reg_clk
  // after c and before core edge j + 2 of the reset. a reset that takes hold at c or before leaves no take. a reg_ack
  // raised at edge r + RESEND_EDGE or earlier came before the resend.
  longint take_core_edge = 0;
  int take_reg_edges = 0;
  int commit_ack_edge = 0;
  bit take_seen [0:1][0:3];

  task automatic watch_take(input int commit_edge);
    longint base;
    until_reg_edge(commit_edge);
    base = core_edges;
    take_core_edge = base + 3;
    while (core_edges < take_core_edge) @(core_edges);
    take_reg_edges = reg_edge_count;
  endtask

  function automatic string from_r(input int edge_index, input int r);
    if (edge_index < r) return $sformatf("r - %0d", r - edge_index);
    return $sformatf("r + %0d", edge_index - r);
  endfunction

  // the COMMIT's reg_ack against the core reset, with STATUS as read right after it
  function automatic string judge_commit(input logic [31:0] status, input bit stopped);
    int r;
    int m;
    bit early;
    bit expect_early;
    int expected;
    string text;
    r = core_hold_reg_edges + 1;
    early = commit_ack_edge <= r + RESEND_EDGE;
    if (core_hold_edge <= take_core_edge - 3) sweep_note("no core reset took hold after edge n");
    if (core_hold_edge <= take_core_edge) begin
      expect_early = 1'b0;
      text = "reset at the take, no take";
      if (core_hold_edge < take_core_edge)
        text = $sformatf("reset at core edge c - %0d, no take", take_core_edge - core_hold_edge);
    end else begin
      m = core_hold_reg_edges - take_reg_edges;
      expect_early = m >= TAKE_EDGES_REQUIRED;
      if (m <= 3) take_seen[stopped][m] = 1'b1;
      text = $sformatf("m = %0d", m);
    end
    expected = expect_early ? take_reg_edges + COMMIT_ACK_EDGES : r + RESEND_EDGE + COMMIT_ACK_EDGES;
    if (early != expect_early)
      sweep_note($sformatf("reg_ack at edge %s, %s the resend, with %s", from_r(commit_ack_edge, r),
                           early ? "before" : "after", text));
    else if (commit_ack_edge != expected)
      sweep_note($sformatf("reg_ack at edge %s with %s, expected at %s", from_r(commit_ack_edge, r), text,
                           from_r(expected, r)));
    if (!early && status[STATUS_CORE_RESET] !== 1'b0)
      sweep_note($sformatf("STATUS %08h right after a reg_ack that follows the resend, core_in_reset should be 0", status));
    return $sformatf("%s, reg_ack at edge %s %s the resend, then STATUS %08h", text, from_r(commit_ack_edge, r),
                     early ? "before" : "after", status);
  endfunction

  // core resets with reg_clk stopped
  // reg_clk stops after edge n of the COMMIT or one of the two edges after it, or after any edge without one, and
  // starts again at the first of its rising edges that comes (phase + 1/2) eighths of its period after core_rst_n
  // falls. the reset lasts four core cycles, so at the first phases the register side runs again before the core
  // logic leaves reset. the events are raised while reg_clk is stopped, so no register cycle passes between them and
  // the reset: frame_done and overrun may then be lost, and frame_aborted is set by the reset itself. the core takes
  // the COMMIT before the reset, and m is 0 or 1 when reg_clk stops after edge n, 1 or 2 after n + 1 and 2 or 3 after
  // n + 2, the larger at phase 0.
  task automatic core_reset_step(input int phase, input int commit_stop, input int event_kind);
    string what;
    int first_frame;
    int frame;
    int commit_edge;
    bit commit;
    real restart;
    logic [31:0] data;

    commit = commit_stop >= 0;
    what = $sformatf("core reset, reg_clk stopped and restarted %0d/8 of a period after core_rst_n falls, %s, %s",
                     phase, commit_name(commit_stop), event_name(event_kind));
    sweep_faults = "";
    first_frame = frame_total;
    if (commit) write_settings(sweep_alt_slot);
    if (event_kind == EVENT_DONE) begin
      frame = sweep_frame(sweep_check_base[0], PAIR_PIXELS, COMPLETE);
      hold_frame = frame;
      hold_pixel = PAIR_PIXELS - 3;
      send_workload_row(sweep_row, SWEEP_ROW_PIXELS, 1'b1);
      video_idle(16);
      send_closing_pixel();
      while (!hold_reached) @(hold_reached);
    end
    if (event_kind == EVENT_ABORTED) begin
      send_closing_pixel();
      video_idle(16);
    end

    @(negedge reg_clk);
    commit_edge = reg_edge_count + 1;
    sweep_commit_done = 1'b0;
    if (commit) begin
      fork
        begin
          reg_access(1'b1, ADDRESS_COMMIT, 32'h0, sweep_commit_data, 1'b1, 200);
          commit_ack_edge = last_ack_edge;
          sweep_commit_done = 1'b1;
        end
        watch_take(commit_edge);
      join_none
    end
    until_reg_edge(commit ? commit_edge + commit_stop : commit_edge);
    reg_running = 1'b0;

    case (event_kind)
      EVENT_DONE: begin
        hold_reached = 1'b0;
        hold_frame = -1;
        ready_forced_low = 1'b0;
        drain(30);
      end
      EVENT_ABORTED: begin
        pulse_video_reset();
        video_idle(16);
      end
      EVENT_OVERRUN: begin
        void'(sweep_frame(sweep_overrun_base, 2 * PAIR_PIXELS, ABORTABLE));
        sweep_overrun(1'b0);
        drain(200);
      end
      default: ;
    endcase

    // at least one rising edge of reg_clk is left out
    restart = reg_slot_after($realtime + 3.0 * REG_HALF);
    #(restart - (phase + 0.5) * REG_HALF / 4.0 - $realtime);
    reg_running = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cut_outstanding();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    if (commit) begin
      while (!sweep_commit_done) @(sweep_commit_done);
      reg_read_word(ADDRESS_STATUS, data);
      what = {what, ", ", judge_commit(data, 1'b1)};
    end

    // the settings resend has no acknowledge of its own
    repeat (40) @(negedge reg_clk);
    sweep_status(event_kind == EVENT_OVERRUN ? -1 : 0, 1, event_kind == EVENT_DONE ? -1 : 0, 0, "after the core reset");
    sweep_frame_count(0, "after the core reset");
    sweep_finish(what, first_frame, int'(commit), commit);
  endtask

  // core resets after a COMMIT with reg_clk running
  // edge j + 2 of a four-cycle core reset goes to the core edge before the take or to the take, or to the first or the
  // last core edge of a window that begins at the take or at edge n + 1, n + 2 or n + 3 and ends at the next register
  // edge, so that m runs from 0 to 3 at either end of its window
  localparam int RUNNING_PLACEMENTS = 10;

  function automatic string placement_name(input int placement);
    if (placement == 0) return "at the core edge before the take";
    if (placement == 1) return "at the take";
    if (placement == 2) return "at the first core edge after the take";
    if (placement % 2 == 1) return $sformatf("at the last core edge before edge n + %0d", placement / 2);
    return $sformatf("at the first core edge after edge n + %0d", placement / 2 - 1);
  endfunction

  task automatic core_reset_commit_step(input int placement);
    string what;
    int first_frame;
    int commit_edge;
    real edge_time;
    longint take;
    longint hold;
    logic [31:0] data;

    what = $sformatf("core reset after a COMMIT, reg_clk running, edge j + 2 %s", placement_name(placement));
    sweep_faults = "";
    first_frame = frame_total;
    write_settings(sweep_alt_slot);

    @(negedge reg_clk);
    commit_edge = reg_edge_count + 1;
    edge_time = $realtime + REG_HALF;
    take = core_edge_after(edge_time) + 2;
    if (placement < 3) hold = take + placement - 1;
    else if (placement % 2 == 1) hold = core_edge_after(edge_time + 2.0 * REG_HALF * (placement / 2)) - 1;
    else hold = core_edge_after(edge_time + 2.0 * REG_HALF * (placement / 2 - 1));
    sweep_commit_done = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDRESS_COMMIT, 32'h0, sweep_commit_data, 1'b1, 200);
        commit_ack_edge = last_ack_edge;
        sweep_commit_done = 1'b1;
      end
      watch_take(commit_edge);
    join_none

    // core_rst_n falls between core edges j - 1 and j
    while (core_edges < hold - 3) @(core_edges);
    if (core_edges > hold - 3 || core_clk !== 1'b1) sweep_note("core_rst_n fell too late for the planned edge");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cut_outstanding();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    while (!sweep_commit_done) @(sweep_commit_done);
    reg_read_word(ADDRESS_STATUS, data);
    if (take_core_edge != take || core_hold_edge != hold)
      sweep_note($sformatf("take at core edge %0d and edge j + 2 at %0d, planned at %0d and %0d", take_core_edge,
                           core_hold_edge, take, hold));
    what = {what, ", ", judge_commit(data, 1'b0)};

    // the settings resend has no acknowledge of its own
    repeat (40) @(negedge reg_clk);
    sweep_status(0, 1, 0, 0, "after the core reset");
    sweep_frame_count(0, "after the core reset");
    sweep_finish(what, first_frame, 1, 1'b1);
  endtask

  // every event at every phase without a COMMIT, then, for each of the three edges after which reg_clk stops, a COMMIT
  // at every phase with the events in turn, then the COMMITs with reg_clk running. the COMMIT steps come last, as in
  // the register reset sweep.
  task automatic core_reset_sweep();
    sweep_start();
    for (int phase = 0; phase < 8; phase++)
      for (int kind = EVENT_NONE; kind < SWEEP_EVENTS; kind++) core_reset_step(phase, -1, kind);
    for (int stop = 0; stop < 3; stop++)
      for (int phase = 0; phase < 8; phase++) core_reset_step(phase, stop, (phase + 2 * stop) % SWEEP_EVENTS);
    for (int placement = 0; placement < RUNNING_PLACEMENTS; placement++) core_reset_commit_step(placement);
    $display("core resets around COMMITs and with reg_clk stopped: %0d steps, %0d failed", sweep_steps, sweep_failures);
    for (int stopped = 0; stopped < 2; stopped++)
      for (int m = 0; m < 4; m++)
        if (!take_seen[stopped][m])
          fail($sformatf("no core reset came m = %0d reg_clk edges after a take with reg_clk %s", m,
                         stopped ? "stopped" : "running"));
  endtask

  // main
  initial begin
    real watchdog_ns;

    core_rst_n = 1'b0;
    video_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    video_valid = 1'b0;
    video_frame_start = 1'b0;
    video_line_start = 1'b0;
    video_rgb = 30'h2AA5_5AA5;
    video_depth = 8'h80;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    panel_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;
    for (int i = 0; i < CASE_TOTAL; i++) case_loaded[i] = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload", "backpressure": watchdog_ns = 400000.0;
      "stall": watchdog_ns = 500000.0;
      "reset_core": watchdog_ns = 2400000.0;
      "reset_video": watchdog_ns = 800000.0;
      "reset_reg": watchdog_ns = 1800000.0;
      "short_frame": watchdog_ns = 500000.0;
      default: watchdog_ns = 300000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("ERROR at %0.3f ns: watchdog expired in run %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload", "backpressure", "stall": load_case(WORKLOAD);
      "extremes": load_case(EXTREMES);
      "sign_change": load_case(SIGN_CHANGE);
      "flat_ends": load_case(FLAT_ENDS);
      "line_lengths": load_case(LINE_LENGTHS);
      "short_frame": load_case(SHORT_FRAME);
      default: ;
    endcase

    power_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stall": test_stall();
      "reset_core": begin
        test_reset_core();
        test_reset_settings();
        test_reset_events();
        core_reset_sweep();
      end
      "reset_video": test_reset_video();
      "reset_reg": begin
        test_reset_reg();
        test_power_cycle();
        register_reset_sweep();
      end
      "registers": test_registers();
      "extremes": test_extremes();
      "sign_change": test_case(SIGN_CHANGE);
      "flat_ends": test_case(FLAT_ENDS);
      "line_lengths": test_line_lengths();
      "short_frame": test_short_frames();
      default: fail({"unknown run '", test_name, "'"});
    endcase

    checker_finish();
    $display("run %s: %0d frames complete, %0d cut short, %0d pixels checked", test_name, frames_complete, frames_short,
             accepted_total);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
