module register_port_tb;
  timeunit 1fs;
  timeprecision 1fs;
  import regport_bench_pkg::*;

  localparam longint NS = 1_000_000;
  localparam longint REG_PERIOD = 20 * NS;
  localparam longint VIDEO_PERIOD = 6_734_000;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // Rising edges of reg_clk lie at 125 fs modulo 250 fs and those of core_clk at 0, so the two
  // never meet. Monitors look 40 fs after an edge, and steps of a case land 80 fs off the grid.
  localparam longint GRID = 125;
  localparam longint LOOK = 40;
  localparam longint LAND = 80;

  localparam int WIDTH = 124;
  localparam logic [WIDTH-1:0] DEFAULTS = {16'h2000, 16'h2000, 16'h0000, 4'd4, 8'd128, 64'd0};

  localparam logic [7:0] ADDR_DEPTH_ZERO = 8'h08;
  localparam logic [7:0] ADDR_SHIFT = 8'h09;
  localparam logic [7:0] ADDR_PHASE = 8'h0a;
  localparam logic [7:0] ADDR_VIEW_STEP = 8'h0b;
  localparam logic [7:0] ADDR_LINE_STEP = 8'h0c;
  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDR_ID = 8'h13;
  localparam logic [31:0] ID = 32'h5652_0100;

  // bounds of the invariant, with one late cycle on each crossing
  localparam int INVARIANT_REG_EDGES = 16;
  localparam int INVARIANT_CORE_EDGES = 4;

  // register edges after the last reset, clock stop or late crossing that leave the crossing
  // settled, so that a COMMIT or a core reset can be held to exact edges
  localparam int SETTLE_EDGES = 24;

  // With both clocks running and no reset, a COMMIT waits at most for a resend (16 edges) and
  // its own five edges.
  localparam int ACK_LIMIT_EDGES = 32;

  localparam int REG_RING = 8192;
  localparam int CORE_RING = 65536;
  localparam int HISTORY_LIMIT = 512;

  // settings
  longint unsigned seed = 1;
  int              cases = 2000;
  real             period_ns = 0.962;
  string           release_name = "1.4";
  int              sweeps = 1;
  int              print_limit = 20;
  string           case_log_path;
  int              case_log;
  longint          case_start_time;
  int              trace_case = -1;
  int              trace_last = -1;
  longint          core_period;
  bit              old_scheme;
  bit              count_agreed;
  int              ack_edges;

  // ports
  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        video_clk = 1'b0;
  logic        reg_rst;
  logic        core_rst;
  logic        video_rst = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        frame_start_event = 1'b0;
  logic        overrun_event = 1'b0;
  logic        frame_aborted_event = 1'b0;
  logic        frame_done_event = 1'b0;
  logic [63:0] set_gain;
  logic [7:0]  set_depth_zero;
  logic [3:0]  set_shift;
  logic [15:0] set_phase;
  logic [15:0] set_view_step;
  logic [15:0] set_line_step;
  logic        set_reload;
  logic        set_ready;

  register_port u_port (
    .scan_en             (1'b0),
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .video_clk           (video_clk),
    .video_rst           (video_rst),
    .video_overflow      (1'b0),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .frame_start_event   (frame_start_event),
    .overrun_event       (overrun_event),
    .frame_aborted_event (frame_aborted_event),
    .frame_done_event    (frame_done_event),
    .set_gain            (set_gain),
    .set_depth_zero      (set_depth_zero),
    .set_shift           (set_shift),
    .set_phase           (set_phase),
    .set_view_step       (set_view_step),
    .set_line_step       (set_line_step),
    .set_reload          (set_reload),
    .set_ready           (set_ready)
  );

  // the crossing's signals as the specification names them
  wire [WIDTH-1:0] shadow_now = {set_line_step, set_view_step, set_phase, set_shift, set_depth_zero, set_gain};
  wire [WIDTH-1:0] transfer_now = u_port.u_settings_transfer.transfer;
  wire             toggle_now = u_port.u_settings_transfer.commit_toggle;
  wire             ack_core = u_port.u_settings_transfer.commit_ack;
  wire             held_core = u_port.u_settings_transfer.reset_held;
  wire             wanted_core = u_port.u_settings_transfer.settings_wanted;
  wire             pending_valid_core = u_port.u_settings_transfer.pending_valid;
  wire [WIDTH-1:0] pending_core = u_port.u_settings_transfer.pending;

  draws control_draws;
  draws core_draws;
  draws data_draws;

  // case bookkeeping
  localparam int SWEEP_POWER_UP = 0;
  localparam int SWEEP_TABLE = 1;
  localparam int SWEEP_OVERLAP = 2;
  localparam int SWEEP_HANDSHAKE = 3;
  localparam int SWEEP_STOPPED = 4;
  localparam int SWEEP_AFTER_HOLD = 5;
  localparam int SWEEP_AT_TAKE = 6;
  localparam int SWEEP_STOP = 7;
  localparam int SWEEP_RANDOM = 8;
  localparam int SWEEPS = 9;
  string sweep_names[SWEEPS] = '{"power-up", "core reset table", "reset overlap", "reset in the handshake",
                                 "register reset with core_clk stopped", "register reset after the hold",
                                 "core reset at a take", "clock stop", "random"};

  longint reg_edges;
  longint core_edges;
  int    case_number;
  string case_label = "power-up";
  int    sweep = SWEEP_POWER_UP;
  int    sweep_cases[SWEEPS];
  int    sweep_failed[SWEEPS];
  int    sweep_first[SWEEPS];
  string sweep_first_label[SWEEPS];
  string sweep_first_message[SWEEPS];
  int    failures;
  int    failed_cases;
  int    first_failed_case = -1;
  int    last_failed_case = -1;
  bit    checking;

  // cases that failed each check, by sweep
  int    last_check_case[string];
  int    check_cases[string];
  int    check_first[string];
  string check_names[SWEEPS][$];

  function automatic void fail(string check, string message);
    string text;
    string key;
    failures++;
    key = $sformatf("%0d:%s", sweep, check);
    if (!check_first.exists(key)) begin
      check_first[key] = case_number;
      check_cases[key] = 1;
      check_names[sweep].push_back(check);
    end else if (check_first[key] != case_number && last_check_case[key] != case_number) begin
      check_cases[key]++;
    end
    last_check_case[key] = case_number;
    text = $sformatf("[%s] %s", check, message);
    if (last_failed_case != case_number) begin
      failed_cases++;
      if (first_failed_case < 0) first_failed_case = case_number;
      last_failed_case = case_number;
      sweep_failed[sweep]++;
      if (sweep_failed[sweep] == 1) begin
        sweep_first[sweep] = case_number;
        sweep_first_label[sweep] = case_label;
        sweep_first_message[sweep] = text;
      end
    end
    if (failures <= print_limit) begin
      $display("ERROR case %0d (%s), seed %0d, at %0.3f ns, register edge %0d: %s", case_number, case_label, seed,
               real'($time) / NS, reg_edges, text);
    end
  endfunction

  function automatic string hex(logic [WIDTH-1:0] value);
    return $sformatf("%031h", value);
  endfunction

  // clocks
  bit     reg_clock_on;
  bit     core_clock_on;
  bit     reg_running;
  bit     core_running;
  longint reg_phase;
  longint core_phase;

  function automatic longint on_grid(longint time_fs, longint offset);
    longint start;
    start = time_fs - offset;
    start = (start + 2 * GRID - 1) / (2 * GRID) * (2 * GRID);
    return start + offset;
  endfunction

  initial begin : reg_clock
    forever begin
      wait (reg_clock_on);
      #(reg_phase - $time);
      reg_running = 1'b1;
      while (reg_clock_on) begin
        reg_clk = 1'b1;
        #(REG_PERIOD / 2);
        reg_clk = 1'b0;
        #(REG_PERIOD / 2);
      end
      reg_running = 1'b0;
    end
  end

  initial begin : core_clock
    forever begin
      wait (core_clock_on);
      #(core_phase - $time);
      core_running = 1'b1;
      while (core_clock_on) begin
        core_clk = 1'b1;
        #(core_period / 2);
        core_clk = 1'b0;
        #(core_period - core_period / 2);
      end
      core_running = 1'b0;
    end
  end

  // edge times
  longint reg_edge_at[REG_RING];
  longint core_edge_at[CORE_RING];

  function automatic longint reg_time(longint position);
    if (position < 1 || position > reg_edges || position <= reg_edges - REG_RING) return -1;
    return reg_edge_at[position % REG_RING];
  endfunction

  function automatic longint core_time(longint position);
    if (position < 1 || position > core_edges || position <= core_edges - CORE_RING) return -1;
    return core_edge_at[position % CORE_RING];
  endfunction

  // number of the first edge after time_fs, which may lie in the future
  function automatic longint first_reg_edge_after(longint time_fs);
    longint low;
    longint high;
    longint middle;
    if (reg_edges == 0 || reg_time(reg_edges) <= time_fs) return reg_edges + 1;
    low = reg_edges - REG_RING + 1;
    if (low < 1) low = 1;
    high = reg_edges;
    while (low < high) begin
      middle = (low + high) / 2;
      if (reg_time(middle) > time_fs) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  function automatic longint first_core_edge_after(longint time_fs);
    longint low;
    longint high;
    longint middle;
    if (core_edges == 0 || core_time(core_edges) <= time_fs) return core_edges + 1;
    low = core_edges - CORE_RING + 1;
    if (low < 1) low = 1;
    high = core_edges;
    while (low < high) begin
      middle = (low + high) / 2;
      if (core_time(middle) > time_fs) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // time of the nth core edge after time_fs, or -1 while it has not come
  function automatic longint core_edge_after(longint time_fs, int count);
    if (time_fs < 0) return -1;
    return core_time(first_core_edge_after(time_fs) + count - 1);
  endfunction

  // times and edge numbers ahead while a clock runs
  function automatic longint core_edge_time_ahead(longint time_fs, int count);
    longint position;
    position = core_edge_ahead(time_fs) + count - 1;
    if (position <= core_edges) return core_time(position);
    return core_time(core_edges) + (position - core_edges) * core_period;
  endfunction

  function automatic longint reg_time_ahead(longint position);
    if (position <= reg_edges) return reg_time(position);
    return reg_time(reg_edges) + (position - reg_edges) * REG_PERIOD;
  endfunction

  function automatic longint core_edge_ahead(longint time_fs);
    if (core_edges > 0 && time_fs < core_time(core_edges)) return first_core_edge_after(time_fs);
    return core_edges + (time_fs - core_time(core_edges)) / core_period + 1;
  endfunction

  // resets, synchronized as the block does: edge j is the first to sample the input low, edge k
  // the first to sample it high, and the port sees reg_rst or core_rst at edges j + 2 to k + 1
  logic   reg_rst_n = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   reg_reset_stage;
  logic   core_reset_stage;
  int     reg_hold_left;
  int     core_hold_left;
  longint core_hold_until_reg_edge;

  always @(posedge reg_clk) begin
    reg_reset_stage <= reg_rst_n;
    reg_rst <= !reg_reset_stage;
  end

  always @(posedge core_clk) begin
    core_reset_stage <= core_rst_n;
    core_rst <= !core_reset_stage;
  end

  // video side: reset at power-up, then idle
  initial begin : video_clock
    repeat (24) begin
      #(VIDEO_PERIOD / 2);
      video_clk = 1'b1;
      #(VIDEO_PERIOD / 2);
      video_clk = 1'b0;
    end
    video_rst = 1'b0;
    repeat (8) begin
      #(VIDEO_PERIOD / 2);
      video_clk = 1'b1;
      #(VIDEO_PERIOD / 2);
      video_clk = 1'b0;
    end
  end

  // disturbances that end exact edges
  longint last_disturb_edge;
  longint last_late_edge;
  longint last_clock_event_edge;
  longint last_reset_end_time;
  longint last_send_time;
  longint last_restart_time;

  function automatic void disturb();
    last_disturb_edge = reg_edges + 1;
  endfunction

  // records
  class commit_record;
    int               serial;
    longint           accept_edge;
    longint           accept_time;
    logic [WIDTH-1:0] value;
    bit               open = 1'b1;
    longint           load_edge = -1;
    longint           take_time = -1;
    bit               exact;
    bit               exact_on_time;
    int               resets_after_take;
    longint           reset_j2 = -1;
    int               m = -1;
    bit               resend_before_ack;
  endclass

  class core_reset_record;
    longint j2_time;
    longint k2_time = -1;
    longint r;
    bit     prior_held;
    longint hold_end_time = -1;
    longint seen_min = -1;
    longint seen_max = -1;
    longint resend_time = -1;
    bit     exact;
    bit     table_done;
    longint expected_hold_end = -1;
    longint expected_resend = -1;
  endclass

  class reg_reset_record;
    longint           first_edge;
    longint           last_edge = -1;
    longint           change_edges[$];
    logic [WIDTH-1:0] transfer_after;
    logic             toggle_after;
  endclass

  class setter;
    longint low;
    longint high;
    bit     lasting;
    longint sure_until = FOREVER;
    longint possible_until = FOREVER;
    bit     sure = 1'b1;
    core_reset_record source;
  endclass

  typedef struct {
    longint at;
    logic   value;
  } bit_change_t;

  typedef struct {
    longint at;
    int     count;
    bit     by_reset;
  } count_change_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    longint      at_edge;
  } access_t;

  commit_record     current_commit;
  core_reset_record core_resets[$];
  core_reset_record open_core_reset;
  reg_reset_record  open_reg_reset;
  setter            setters[3][$];
  longint           last_clear_edge[3] = '{-1, -1, -1};
  bit               last_clear_by_reset[3];
  bit_change_t      held_history[$];
  bit_change_t      pending_history[$];
  longint           tuple_history[$];
  count_change_t    count_history[$];

  function automatic void end_exact_tables();
    foreach (core_resets[index]) if (!core_resets[index].table_done) core_resets[index].exact = 1'b0;
  endfunction

  // figures
  int commits_acked;
  int commits_abandoned;
  int takes_pending;
  int takes_direct;
  int joint_seen;
  int alone_seen;
  int early_acks;
  int early_skipped;
  int late_acks;
  int exact_commits;
  int exact_skipped;
  int overtaken;
  int first_overtaken = -1;
  int exact_tables;
  int status_reads;
  int count_reads;
  int invariant_checks;
  int dropped_requests;

  // working registers and the port's state as the interface gives them
  typedef enum int {
    PORT_IDLE,
    PORT_COMMIT,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic [7:0]  gain_model[8];
  logic [7:0]  depth_zero_model;
  logic [3:0]  shift_model;
  logic [15:0] phase_model;
  logic [15:0] view_step_model;
  logic [15:0] line_step_model;

  function automatic void reset_working();
    foreach (gain_model[view]) gain_model[view] = 8'd0;
    depth_zero_model = DEFAULTS[71:64];
    shift_model = DEFAULTS[75:72];
    phase_model = DEFAULTS[91:76];
    view_step_model = DEFAULTS[107:92];
    line_step_model = DEFAULTS[123:108];
  endfunction

  function automatic logic [WIDTH-1:0] working_set();
    logic [63:0] gains;
    foreach (gain_model[view]) gains[8*view +: 8] = gain_model[view];
    return {line_step_model, view_step_model, phase_model, shift_model, depth_zero_model, gains};
  endfunction

  function automatic logic [31:0] working_read(logic [7:0] addr);
    if (addr < 8) return {24'd0, gain_model[addr]};
    case (addr)
      ADDR_DEPTH_ZERO: return {24'd0, depth_zero_model};
      ADDR_SHIFT: return {28'd0, shift_model};
      ADDR_PHASE: return {16'd0, phase_model};
      ADDR_VIEW_STEP: return {16'd0, view_step_model};
      ADDR_LINE_STEP: return {16'd0, line_step_model};
      ADDR_ID: return ID;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void working_write(logic [7:0] addr, logic [31:0] data);
    if (addr < 8) gain_model[addr] = data[7:0];
    case (addr)
      ADDR_DEPTH_ZERO: depth_zero_model = data[7:0];
      ADDR_SHIFT: shift_model = data[3:0];
      ADDR_PHASE: phase_model = data[15:0];
      ADDR_VIEW_STEP: view_step_model = data[15:0];
      ADDR_LINE_STEP: line_step_model = data[15:0];
      default: ;
    endcase
  endfunction

  // histories of the core's signals
  function automatic void note_bit(ref bit_change_t history[$], input logic value, input longint at);
    bit_change_t change;
    if (history.size() > 0 && history[history.size() - 1].value === value) return;
    change.at = at;
    change.value = value;
    history.push_back(change);
    if (history.size() > HISTORY_LIMIT) void'(history.pop_front());
  endfunction

  // values that a signal took from time first to time last, as a mask of 0 and 1
  function automatic bit [1:0] values_between(ref bit_change_t history[$], input longint first, input longint last);
    bit [1:0] seen;
    logic     value;
    value = 1'bx;
    foreach (history[index]) begin
      if (history[index].at <= first) begin
        value = history[index].value;
      end else if (history[index].at <= last) begin
        if (value === 1'b0) seen[0] = 1'b1;
        else if (value === 1'b1) seen[1] = 1'b1;
        else seen = 2'b11;
        value = history[index].value;
      end
    end
    if (value === 1'b0) seen[0] = 1'b1;
    else if (value === 1'b1) seen[1] = 1'b1;
    else seen = 2'b11;
    return seen;
  endfunction

  function automatic bit tuple_changed_between(longint first, longint last);
    foreach (tuple_history[index]) begin
      if (tuple_history[index] > first && tuple_history[index] <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Values that core_in_reset and commit_pending can show at a read sampled at edge n. A change
  // of one of the four signals reaches the register side at edge e - 2 or e - 3 of the edge e that
  // compares, so an edge e whose window (e - 4, e - 2] holds no change agrees, and the view then
  // holds the value at e - 2. The last agreeing edge e* at or before n - 1 bounds the oldest value
  // the read can show, and no agreement can show a value later than edge n - 3. Releases 1.0 to 1.2
  // show the synchronized signal itself, which is the value at edge n - 2 or n - 3.
  function automatic bit [1:0] view_values(ref bit_change_t history[$], input longint n);
    longint agreed;
    if (old_scheme) return values_between(history, reg_time(n - 3), reg_time(n - 2));
    agreed = n - 1;
    while (agreed > n - 16 && tuple_changed_between(reg_time(agreed - 4), reg_time(agreed - 2))) agreed--;
    return values_between(history, reg_time(agreed - 4), reg_time(n - 3));
  endfunction

  function automatic void note_count(int count, bit by_reset, longint at);
    count_change_t change;
    if (count_history.size() > 0 && count_history[count_history.size() - 1].count == count) return;
    change.at = at;
    change.count = count;
    change.by_reset = by_reset;
    count_history.push_back(change);
    if (count_history.size() > HISTORY_LIMIT) void'(count_history.pop_front());
  endfunction

  function automatic bit count_changed_between(longint first, longint last);
    foreach (count_history[index]) begin
      if (count_history[index].at > first && count_history[index].at <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each count bit reaches the register side at edge n - 2 of a read at n, or as it stood before
  // its last change if that change came within one register period before. Releases 1.0 to 1.3
  // return these bits decoded, so a read returns one of at most two counts, since frame ends are
  // spaced by more than a register period. From release 1.4 the register side takes the count only
  // at an edge e that sees the same bits as edge e - 1, and holds the count that it last took
  // otherwise. An edge e agrees for sure when the count did not change in (e - 3, e - 1], so a read at
  // n returns a count that stood between edge a - 3, a being the last such edge at or before n - 1,
  // and edge n - 3. Every release must return a whole count, also across the count's return to 0 at
  // a core reset, whose bits can reach the register side on different edges.
  function automatic void judge_count(logic [15:0] value, longint n);
    longint first;
    longint last;
    longint agreed;
    int     counts[$];
    if (count_agreed) begin
      agreed = n - 1;
      while (agreed > n - 16 && count_changed_between(reg_time(agreed - 3), reg_time(agreed - 1))) agreed--;
      first = reg_time(agreed - 3);
      last = reg_time(n - 3);
    end else begin
      last = reg_time(n - 2);
      first = reg_time(n - 3);
      if (last - REG_PERIOD > first) first = last - REG_PERIOD;
    end
    counts.push_back(-1);
    foreach (count_history[index]) begin
      if (count_history[index].at <= first) begin
        counts[0] = count_history[index].count;
      end else if (count_history[index].at <= last) begin
        counts.push_back(count_history[index].count);
      end
    end
    if (counts[0] < 0) return;
    count_reads++;
    if ($isunknown(value)) begin
      fail("count", "FRAME_COUNT read unknown");
      return;
    end
    foreach (counts[index]) if (value == 16'(counts[index])) return;
    fail("count", $sformatf("FRAME_COUNT read %0d, expected one of %p", value, counts));
  endfunction

  // joint register resets, from the core reset's edge r: the register side has surely seen the
  // core's reset from edge r + 3, and core_release rises no earlier than two edges after the
  // register edge that follows the earliest rise of release_seen. The latest rise of
  // release_seen allows one late cycle on each of the crossings before it.
  function automatic void update_core_reset(core_reset_record record);
    longint third;
    if (record.k2_time < 0) return;
    if (record.seen_min < 0) begin
      if (record.prior_held) begin
        record.seen_min = record.k2_time;
      end else begin
        third = core_edge_after(reg_time(record.r + 2), 3);
        if (third >= 0) record.seen_min = third > record.k2_time ? third : record.k2_time;
      end
    end
    if (record.seen_max < 0) begin
      third = core_edge_after(reg_time(record.r + 3), 4);
      if (third >= 0) record.seen_max = third > record.k2_time ? third : record.k2_time;
    end
  endfunction

  function automatic longint must_joint_last(core_reset_record record);
    if (record.seen_min < 0) return FOREVER;
    return first_reg_edge_after(record.seen_min) + 2;
  endfunction

  function automatic bit may_joint(longint position);
    longint low;
    longint high;
    foreach (core_resets[index]) begin
      core_reset_record record;
      record = core_resets[index];
      if (old_scheme) begin
        low = record.r + 1;
        high = record.hold_end_time < 0 ? FOREVER : first_reg_edge_after(record.hold_end_time) + 3;
      end else begin
        low = record.r + 2;
        high = record.seen_max < 0 ? FOREVER : first_reg_edge_after(record.seen_max) + 3;
      end
      if (position >= low && position <= high) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void judge_reg_reset(reg_reset_record record);
    bit must;
    foreach (core_resets[index]) begin
      core_reset_record source;
      source = core_resets[index];
      if (old_scheme) continue;
      if (record.last_edge >= source.r + 3 && record.first_edge <= must_joint_last(source)) must = 1'b1;
    end
    foreach (record.change_edges[index]) begin
      if (!may_joint(record.change_edges[index])) begin
        fail("joint", $sformatf({"register reset at edges %0d to %0d changed the transfer register or the toggle at edge %0d, ",
                                 "where the register side had released the core"}, record.first_edge, record.last_edge,
                                record.change_edges[index]));
        break;
      end
    end
    // core_release rises only outside a register reset, so the core stays held through a joint one
    if (must) begin
      foreach (core_resets[index]) begin
        longint first;
        first = reg_time(record.first_edge > core_resets[index].r + 3 ? record.first_edge : core_resets[index].r + 3);
        if (core_resets[index].hold_end_time > first && core_resets[index].hold_end_time < reg_time(record.last_edge + 1)) begin
          fail("joint", $sformatf("core left its hold at %0.3f ns during the joint register reset at edges %0d to %0d",
                                  real'(core_resets[index].hold_end_time) / NS, record.first_edge, record.last_edge));
        end
      end
      if (record.transfer_after !== DEFAULTS || record.toggle_after !== 1'b0) begin
        fail("joint", $sformatf({"register reset at edges %0d to %0d is joint, but left the transfer register %s and the ",
                                 "toggle %b, expected the reset values and 0"}, record.first_edge, record.last_edge,
                                hex(record.transfer_after), record.toggle_after));
      end
    end
    if (record.change_edges.size() > 0) joint_seen++;
    else alone_seen++;
  endfunction

  // sticky bits: each setter may set its bit at register edges low to high, or on every edge up
  // to possible_until when lasting, and a sure one sets it by high and, when lasting, keeps it
  // set to sure_until
  function automatic void add_event_setter(int bit_index);
    setter  item;
    longint first;
    first = reg_edges + 1;
    item = new();
    item.low = first + 3;
    item.high = first + 4;
    if (wanted_core !== 1'b0) item.sure = 1'b0;
    if (open_reg_reset != null || reg_rst !== 1'b0) item.sure = 1'b0;
    if (open_core_reset != null) item.sure = 1'b0;
    setters[bit_index].push_back(item);
  endfunction

  function automatic void add_core_reset_setter(core_reset_record record);
    setter item;
    item = new();
    item.low = record.r + (old_scheme ? 2 : 4);
    item.high = item.low + (record.exact ? 0 : 1);
    item.lasting = 1'b1;
    item.source = record;
    if (open_reg_reset != null) item.sure = 1'b0;
    setters[1].push_back(item);
  endfunction

  function automatic longint setter_end(setter item);
    return item.lasting ? item.possible_until : item.high;
  endfunction

  function automatic void settle_setters();
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int index = 0; index < setters[bit_index].size(); index++) begin
        setter item;
        item = setters[bit_index][index];
        if (item.lasting && item.source != null && item.source.hold_end_time >= 0 && item.possible_until == FOREVER) begin
          item.sure_until = first_reg_edge_after(item.source.hold_end_time);
          item.possible_until = item.sure_until + 8;
        end
      end
      while (setters[bit_index].size() > 0 && setter_end(setters[bit_index][0]) < last_clear_edge[bit_index]) begin
        void'(setters[bit_index].pop_front());
      end
    end
  endfunction

  // a read sampled at edge n: 1 must be read, 0 must be read, or either
  string sticky_reason;

  function automatic int sticky_expectation(int bit_index, longint n);
    longint cleared;
    longint from;
    bit     possible;
    cleared = last_clear_edge[bit_index];
    for (int index = 0; index < setters[bit_index].size(); index++) begin
      setter item;
      item = setters[bit_index][index];
      if (!item.sure || item.high > n - 1) continue;
      if (cleared < item.low || (item.lasting && !last_clear_by_reset[bit_index] && cleared <= item.sure_until)) begin
        sticky_reason = $sformatf("%s setter at edges %0d to %0d, sure to %0d, last clear at edge %0d",
                                  item.lasting ? "core reset" : "event", item.low, item.high, item.sure_until, cleared);
        return 1;
      end
    end
    if (cleared < 0) return 2;
    from = cleared + (last_clear_by_reset[bit_index] ? 1 : 0);
    for (int index = 0; index < setters[bit_index].size(); index++) begin
      setter item;
      item = setters[bit_index][index];
      if (item.low <= n - 1 && setter_end(item) >= from) possible = 1'b1;
    end
    return possible ? 2 : 0;
  endfunction

  // core side
  logic             core_rst_pre;
  logic             frame_start_pre;
  logic             frame_done_pre;
  logic             overrun_pre;
  logic             frame_aborted_pre;
  logic [WIDTH-1:0] shadow_pre;
  logic [WIDTH-1:0] pending_pre;
  logic             pending_valid_pre;
  logic             wanted_pre;
  logic             held_pre;
  logic             ack_pre;
  logic             reload_pre;
  logic             ready_pre;
  logic             core_rst_n_pre;
  int               frame_count;
  bit               count_known;
  longint           transfer_changed_at;
  longint           toggle_changed_at;
  logic [WIDTH-1:0] untaken_value;
  bit               commit_sent;
  bit               toggle_by_commit;
  bit               untaken_valid;
  longint           untaken_at;
  longint           last_wanted_at = -1;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_at[core_edges % CORE_RING] = $time;
    core_rst_pre = core_rst;
    core_rst_n_pre = core_rst_n;
    frame_start_pre = frame_start_event;
    frame_done_pre = frame_done_event;
    overrun_pre = overrun_event;
    frame_aborted_pre = frame_aborted_event;
    shadow_pre = shadow_now;
    pending_pre = pending_core;
    pending_valid_pre = pending_valid_core;
    wanted_pre = wanted_core;
    held_pre = held_core;
    ack_pre = ack_core;
    reload_pre = set_reload;
    ready_pre = set_ready;
    #(LOOK);
    if (case_number >= trace_case && case_number <= trace_last &&
        (core_rst_pre !== core_rst || held_pre !== held_core || wanted_pre !== wanted_core ||
        ack_pre !== ack_core || pending_valid_pre !== pending_valid_core || set_reload || shadow_pre !== shadow_now ||
        pending_pre !== pending_core)) begin
      $display("trace core edge %0d at %0.3f ns: core_rst %b held %b wanted %b ack %b commit_sync %b pending_valid %b reload %b ready %b set %s pending %s",
               core_edges, real'($time) / NS, core_rst_pre, held_core, wanted_core, ack_core,
               u_port.u_settings_transfer.commit_sync, pending_valid_core, set_reload, set_ready, hex(shadow_now), hex(pending_core));
    end
    core_look();
    core_drive();
  end

  function automatic void note_take(bit direct, logic [WIDTH-1:0] value);
    longint now;
    now = $time - LOOK;
    if (direct) takes_direct++;
    else takes_pending++;
    if (value !== transfer_now) begin
      fail("take", $sformatf("core took %s, the transfer register holds %s", hex(value), hex(transfer_now)));
    end
    if (transfer_changed_at > toggle_changed_at) begin
      fail("take", $sformatf({"core took the transfer register, which changed at %0.3f ns after the toggle last changed at ",
                              "%0.3f ns, so it changed while the core could take it"}, real'(transfer_changed_at) / NS,
                             real'(toggle_changed_at) / NS));
    end
    if (untaken_valid && value === untaken_value) untaken_valid = 1'b0;
    if (!direct && !commit_sent) begin
      fail("take", "core took a pending set with no COMMIT sent since its last take");
    end
    commit_sent = 1'b0;
    if (core_resets.size() > 0 && core_resets[core_resets.size() - 1].resend_time < 0 &&
        toggle_changed_at < core_resets[core_resets.size() - 1].j2_time) begin
      fail("take", $sformatf({"core took a set at %0.3f ns on a toggle change at %0.3f ns, before its reset began at ",
                              "%0.3f ns, so a difference from before the reset counted as a COMMIT"}, real'(now) / NS,
                             real'(toggle_changed_at) / NS, real'(core_resets[core_resets.size() - 1].j2_time) / NS));
    end

    if (current_commit != null && current_commit.open && now > current_commit.accept_time) begin
      if (current_commit.take_time < 0 && value === current_commit.value) begin
        current_commit.take_time = now;
        if (current_commit.exact && last_disturb_edge < current_commit.accept_edge) begin
          longint seen;
          bit     on_time;
          seen = core_edges - first_core_edge_after(reg_time(current_commit.accept_edge)) + 1;
          on_time = current_commit.exact_on_time && last_late_edge < current_commit.accept_edge - SETTLE_EDGES;
          if (seen < 3 || seen > (on_time ? 3 : 4)) begin
            fail("take", $sformatf("core took the COMMIT of edge %0d at the core edge %0d after it, expected the third%s",
                                   current_commit.accept_edge, seen, on_time ? "" : " or fourth"));
          end
        end
      end
      if (direct && current_commit.reset_j2 >= 0 && now > current_commit.reset_j2) current_commit.resend_before_ack = 1'b1;
    end

    if (direct && core_resets.size() > 0) begin
      core_reset_record record;
      record = core_resets[core_resets.size() - 1];
      if (record.resend_time < 0 && now > record.j2_time) begin
        record.resend_time = now;
        if (toggle_by_commit) begin
          record.exact = 1'b0;
        end else if (record.exact && !old_scheme && record.expected_resend < 0) begin
          fail("table", $sformatf("core took the resent set at %0.3f ns, before edge x + 6", real'(now) / NS));
        end else if (record.exact && record.expected_resend >= 0) begin
          exact_tables++;
          if (now != record.expected_resend) begin
            fail("table", $sformatf("core took the resent set at %0.3f ns, expected the third core edge after edge x + 6 at %0.3f ns",
                                    real'(now) / NS, real'(record.expected_resend) / NS));
          end
        end
        record.table_done = 1'b1;
      end
    end
  endfunction

  function automatic void core_look();
    bit     in_reset;
    bit     direct;
    bit     pending_take;
    longint now;
    logic [WIDTH-1:0] expected_shadow;
    logic   expected_pending_valid;
    now = $time - LOOK;
    in_reset = core_rst_pre !== 1'b0;

    // core reset records
    if (in_reset && open_core_reset == null) begin
      core_reset_record record;
      record = new();
      record.j2_time = now;
      record.r = reg_edges + 1;
      record.prior_held = held_pre !== 1'b0;
      record.exact = checking && !record.prior_held && last_disturb_edge <= reg_edges - SETTLE_EDGES &&
                     last_late_edge <= reg_edges - SETTLE_EDGES && sync_mode == SYNC_ON_TIME;
      foreach (core_resets[index]) core_resets[index].exact = 1'b0;
      open_core_reset = record;
      core_resets.push_back(record);
      if (core_resets.size() > 8) void'(core_resets.pop_front());
      add_core_reset_setter(record);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        for (int index = 0; index < setters[bit_index].size(); index++) begin
          if (!setters[bit_index][index].lasting && setters[bit_index][index].high >= record.r - 2) begin
            setters[bit_index][index].sure = 1'b0;
          end
        end
      end
      if (current_commit != null && current_commit.open && current_commit.take_time >= 0) begin
        current_commit.resets_after_take++;
        if (current_commit.reset_j2 < 0) begin
          current_commit.reset_j2 = now;
          current_commit.m = int'(first_reg_edge_after(now) - first_reg_edge_after(current_commit.take_time));
        end
      end
    end else if (!in_reset && open_core_reset != null) begin
      open_core_reset.k2_time = now;
      open_core_reset = null;
      last_reset_end_time = now;
    end
    if (in_reset) disturb();

    // hold end, which ends the hold of every core reset since the last one
    if (held_pre === 1'b1 && held_core === 1'b0) begin
      foreach (core_resets[index]) begin
        core_reset_record record;
        record = core_resets[index];
        if (record.hold_end_time >= 0) continue;
        record.hold_end_time = now;
        if (record.exact && record.expected_hold_end >= 0 && now != record.expected_hold_end) begin
          fail("table", $sformatf("core left its hold at %0d fs, expected %0d fs", now, record.expected_hold_end));
        end
      end
    end
    foreach (core_resets[index]) update_core_reset(core_resets[index]);

    // frame count
    if (in_reset) begin
      frame_count = 0;
      count_known = 1'b1;
      note_count(0, 1'b1, now);
    end else if (frame_done_pre === 1'b1 && count_known) begin
      frame_count = (frame_count + 1) % 65536;
      note_count(frame_count, 1'b0, now);
    end

    // events that reach the sticky bits
    if (!in_reset && checking) begin
      if (overrun_pre === 1'b1) add_event_setter(0);
      if (frame_aborted_pre === 1'b1) add_event_setter(1);
      if (frame_done_pre === 1'b1) add_event_setter(2);
    end

    // histories for the register side's view
    if (held_pre !== held_core || pending_valid_pre !== pending_valid_core || wanted_pre !== wanted_core ||
        ack_pre !== ack_core) begin
      tuple_history.push_back(now);
      if (tuple_history.size() > HISTORY_LIMIT) void'(tuple_history.pop_front());
    end
    note_bit(held_history, held_core, now);
    if (in_reset || wanted_core !== 1'b0) last_wanted_at = now;
    note_bit(pending_history, pending_valid_core, now);

    if (!checking) return;

    if (in_reset) begin
      if (shadow_now !== DEFAULTS || pending_core !== DEFAULTS || pending_valid_core !== 1'b0 || wanted_core !== 1'b1 ||
          held_core !== 1'b1 || ack_core !== 1'b0 || set_ready !== 1'b0 || set_reload !== 1'b0) begin
        fail("core", $sformatf({"core reset left set %s, pending %s, pending_valid %b, settings_wanted %b, reset_held %b, ",
                                "commit_ack %b, set_ready %b, set_reload %b"}, hex(shadow_now), hex(pending_core),
                               pending_valid_core, wanted_core, held_core, ack_core, set_ready, set_reload));
      end
      return;
    end

    // the acknowledge follows the toggle at every take, and is copied when the hold ends
    direct = set_reload === 1'b1;
    pending_take = ack_core !== ack_pre && !(held_pre === 1'b1 && held_core === 1'b0) && !direct;
    if ((pending_core !== pending_pre ||
         (pending_valid_core === 1'b1 && (pending_valid_pre !== 1'b1 || frame_start_pre === 1'b1))) && !pending_take) begin
      fail("core", "pending set loaded with no take");
    end
    if (direct && ack_core === ack_pre) fail("core", "set_reload without a change of commit_ack");
    if (direct) begin
      if (held_pre !== 1'b0) fail("core", "core took a set while it held its reset indication");
      if (wanted_pre !== 1'b1) fail("core", "set_reload without a core reset since the last set");
      if (wanted_core !== 1'b0) fail("core", "settings_wanted still high after the core took a set");
      note_take(1'b1, shadow_now);
    end
    if (pending_take) begin
      if (pending_valid_core !== 1'b1) fail("core", "commit_ack changed with no set taken");
      if (held_pre !== 1'b0) fail("core", "core took a pending set while it held its reset indication");
      if (wanted_pre !== 1'b0) fail("core", "core put a set into its pending set while it wanted settings after a reset");
      if (direct) fail("core", "core took a set into its set and its pending set on one edge");
      note_take(1'b0, pending_core);
    end

    expected_shadow = shadow_pre;
    if (frame_start_pre === 1'b1 && pending_valid_pre === 1'b1) expected_shadow = pending_pre;
    if (!direct && shadow_now !== expected_shadow) begin
      fail("core", $sformatf("set outputs changed to %s, expected %s", hex(shadow_now), hex(expected_shadow)));
    end
    expected_pending_valid = pending_take || (pending_valid_pre === 1'b1 && frame_start_pre !== 1'b1);
    if (pending_valid_core !== expected_pending_valid) begin
      fail("core", $sformatf("pending_valid %b, expected %b", pending_valid_core, expected_pending_valid));
    end
    if (set_ready !== (ready_pre | reload_pre)) begin
      fail("core", $sformatf("set_ready %b after set_ready %b and set_reload %b", set_ready, ready_pre, reload_pre));
    end
    if (held_pre === 1'b0 && held_core !== 1'b0) fail("core", "reset_held rose outside a core reset");
    if (wanted_pre === 1'b0 && wanted_core !== 1'b0) fail("core", "settings_wanted rose outside a core reset");
  endfunction

  // core events: frame starts at any time, frame ends, overruns and aborts once rows may start,
  // each kind spaced by six register edges, so that a toggle crossing sees every event
  int     frame_start_mille;
  int     event_mille;
  longint last_event_edge[3] = '{0, 0, 0};

  function automatic void core_drive();
    frame_start_event = 1'b0;
    overrun_event = 1'b0;
    frame_aborted_event = 1'b0;
    frame_done_event = 1'b0;
    if (!checking || core_rst !== 1'b0) return;
    if (frame_start_mille > 0 && core_draws.below(1000) < frame_start_mille) frame_start_event = 1'b1;
    if (set_ready !== 1'b1 || event_mille == 0) return;
    for (int kind = 0; kind < 3; kind++) begin
      if (reg_edges >= last_event_edge[kind] + 6 && core_draws.below(1000) < event_mille) begin
        last_event_edge[kind] = reg_edges;
        case (kind)
          0: overrun_event = 1'b1;
          1: frame_aborted_event = 1'b1;
          default: frame_done_event = 1'b1;
        endcase
      end
    end
  endfunction

  // register side
  logic             reg_rst_pre;
  logic             reg_rst_n_pre;
  logic             req_pre;
  logic             write_pre;
  logic [7:0]       addr_pre;
  logic [31:0]      wdata_pre;
  logic [WIDTH-1:0] transfer_seen;
  logic             toggle_seen;

  always @(posedge reg_clk) begin
    reg_edges++;
    reg_edge_at[reg_edges % REG_RING] = $time;
    reg_rst_pre = reg_rst;
    reg_rst_n_pre = reg_rst_n;
    req_pre = reg_req;
    write_pre = reg_write;
    addr_pre = reg_addr;
    wdata_pre = reg_wdata;
    if (sync_mode != SYNC_ON_TIME) begin
      last_late_edge = reg_edges;
      end_exact_tables();
    end
    #(LOOK);
    if (case_number >= trace_case && case_number <= trace_last) begin
      $display("trace reg edge %0d at %0.3f ns: reg_rst %b req %b write %b addr %h ack %b rdata %h toggle %b ack_sync %b wanted_sync %b in_reset %b pending %b transfer %s",
               reg_edges, real'($time) / NS, reg_rst_pre, req_pre, write_pre, addr_pre, reg_ack, reg_rdata, toggle_now,
               u_port.u_settings_transfer.commit_ack_sync, u_port.u_settings_transfer.core_wants_settings,
               u_port.u_settings_transfer.core_in_reset, u_port.u_settings_transfer.core_pending, hex(transfer_now));
    end
    reg_look();
    requester();
    reset_drivers();
  end

  function automatic void judge_status(logic [31:0] value, longint n);
    bit [1:0] allowed;
    int       expectation;
    status_reads++;
    if ($isunknown(value)) begin
      fail("status", $sformatf("STATUS read %h has unknown bits", value));
      return;
    end
    if (value[31:10] != 0 || value[7:4] != 0) fail("status", $sformatf("STATUS read %h has bits set outside the map", value));
    if (value[3] != 1'b0) fail("status", "input_overflow read 1 with the video side idle");
    if (sweep == SWEEP_POWER_UP && value != 32'd0) begin
      fail("power-up", $sformatf("STATUS read %h after power-up, expected 0, as the joint reset sets no frame_aborted", value));
    end

    allowed = view_values(held_history, n);
    if (!allowed[value[9]]) begin
      fail("status", $sformatf("core_in_reset read %b, reset_held was %b over the window of the read", value[9], !value[9]));
    end
    allowed = view_values(pending_history, n);
    if (!allowed[value[8]]) begin
      fail("status", $sformatf("commit_pending read %b, pending_valid was %b over the window of the read", value[8], !value[8]));
    end

    // exact edges of the core reset table
    if (core_resets.size() > 0 && core_resets[core_resets.size() - 1].exact && n >= core_resets[core_resets.size() - 1].r) begin
      core_reset_record record;
      longint           x;
      bit               expected;
      record = core_resets[core_resets.size() - 1];
      if (old_scheme) begin
        expected = n >= record.r + 2;
        if (n > record.r + 3) expected = value[9];
      end else begin
        x = record.seen_min < 0 ? FOREVER : first_reg_edge_after(record.seen_min);
        expected = n >= record.r + 4 && n <= x + 6;
      end
      if (value[9] != expected) begin
        fail("table", $sformatf("core_in_reset read %b at edge r + %0d, expected %b", value[9], n - record.r, expected));
      end
    end

    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      expectation = sticky_expectation(bit_index, n);
      if (expectation < 2 && value[bit_index] != expectation[0]) begin
        fail("status", $sformatf("STATUS bit %0d read %b, expected %0d%s", bit_index, value[bit_index], expectation,
                                 expectation == 1 ? {" by the ", sticky_reason} : ""));
      end
    end
  endfunction

  function automatic void commit_acked(longint ack_edge);
    commit_record record;
    longint       limit;
    record = current_commit;
    record.open = 1'b0;
    commits_acked++;
    limit = reg_time(ack_edge - (old_scheme ? 2 : 3));
    if (record.take_time < 0) begin
      fail("ack", $sformatf("reg_ack at edge %0d for the COMMIT of edge %0d, whose set %s the core never took", ack_edge,
                            record.accept_edge, hex(record.value)));
    end else if (record.take_time >= limit) begin
      fail("ack", $sformatf("reg_ack at edge %0d for the COMMIT of edge %0d, but the core took its set only at %0.3f ns",
                            ack_edge, record.accept_edge, real'(record.take_time) / NS));
    end

    // a frame start that applies the set before the pair agrees delays the acknowledge
    if (record.exact && last_disturb_edge < record.accept_edge && record.take_time >= 0 &&
        tuple_changed_between(record.take_time, reg_time(record.accept_edge + ack_edges - 1))) begin
      exact_skipped++;
    end else if (record.exact && last_disturb_edge < record.accept_edge && record.take_time >= 0) begin
      longint first;
      longint last;
      exact_commits++;
      first = record.accept_edge + ack_edges;
      last = record.exact_on_time && last_late_edge < record.accept_edge - SETTLE_EDGES ? first : first + 1;
      if (ack_edge < first || ack_edge > last) begin
        fail("ack", $sformatf("reg_ack of the COMMIT of edge n = %0d at edge n + %0d, expected n + %0d%s", record.accept_edge,
                              ack_edge - record.accept_edge, ack_edges, last > first ? " or one late" : ""));
      end
    end

    // core reset after the take: early acknowledge by the count m of register edges between
    if (record.resets_after_take == 1 && last_clock_event_edge < record.accept_edge &&
        tuple_changed_between(record.take_time, record.reset_j2 - 1)) begin
      early_skipped++;
    end else if (record.resets_after_take == 1 && last_clock_event_edge < record.accept_edge) begin
      bit early;
      bit on_time;
      early = !record.resend_before_ack;
      on_time = last_late_edge < record.accept_edge - SETTLE_EDGES;
      if (early) early_acks++;
      else late_acks++;
      if (old_scheme) begin
        if (on_time && early != (record.m >= 1)) begin
          fail("early", $sformatf("reg_ack %s the resend with m = %0d", early ? "before" : "after", record.m));
        end
      end else if (on_time) begin
        if (early != (record.m >= 2)) fail("early", $sformatf("reg_ack %s the resend with m = %0d and no late crossing",
                                                              early ? "before" : "after", record.m));
      end else if ((record.m >= 3 && !early) || (record.m == 0 && early)) begin
        fail("early", $sformatf("reg_ack %s the resend with m = %0d", early ? "before" : "after", record.m));
      end
    end
  endfunction

  function automatic void reg_look();
    bit     in_reset;
    bit     transfer_changed;
    bit     toggle_changed;
    bit     plain;
    longint now;
    now = $time - LOOK;
    in_reset = reg_rst_pre !== 1'b0;
    transfer_changed = transfer_now !== transfer_seen;
    toggle_changed = toggle_now !== toggle_seen;
    if (transfer_changed) transfer_changed_at = now;
    if (toggle_changed) begin
      toggle_changed_at = now;
      toggle_by_commit = 1'b0;
    end
    transfer_seen = transfer_now;
    toggle_seen = toggle_now;

    // register reset records
    if (in_reset) begin
      disturb();
      if (open_reg_reset == null) begin
        open_reg_reset = new();
        open_reg_reset.first_edge = reg_edges;
      end
      if (checking && (transfer_changed || toggle_changed)) open_reg_reset.change_edges.push_back(reg_edges);
      if (transfer_changed) untaken_valid = 1'b0;
      open_reg_reset.transfer_after = transfer_now;
      open_reg_reset.toggle_after = toggle_now;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        last_clear_edge[bit_index] = reg_edges;
        last_clear_by_reset[bit_index] = 1'b1;
        for (int index = 0; index < setters[bit_index].size(); index++) begin
          setter item;
          item = setters[bit_index][index];
          if (item.low - 4 <= reg_edges && setter_end(item) + 2 >= reg_edges) item.sure = 1'b0;
        end
      end
    end else if (open_reg_reset != null) begin
      open_reg_reset.last_edge = reg_edges - 1;
      last_reset_end_time = reg_time(reg_edges - 1);
      if (checking) judge_reg_reset(open_reg_reset);
      open_reg_reset = null;
    end
    if (wanted_core !== 1'b0) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        for (int index = 0; index < setters[bit_index].size(); index++) begin
          setter item;
          item = setters[bit_index][index];
          if (!item.lasting && item.low - 4 <= reg_edges && item.high >= reg_edges) item.sure = 1'b0;
        end
      end
    end
    settle_setters();
    foreach (core_resets[index]) update_core_reset(core_resets[index]);
    foreach (core_resets[index]) begin
      core_reset_record record;
      longint           x;
      record = core_resets[index];
      if (!record.table_done && in_reset) record.exact = 1'b0;
      if (!record.exact) continue;
      if (old_scheme) begin
        if (record.expected_hold_end < 0 && record.k2_time >= 0 && reg_edges >= record.r + 2) begin
          record.expected_hold_end = core_edge_time_ahead(reg_time(record.r + 2), 3);
          if (record.k2_time > record.expected_hold_end) record.expected_hold_end = record.k2_time;
        end
      end else if (record.seen_min >= 0) begin
        x = first_reg_edge_after(record.seen_min);
        if (record.expected_hold_end < 0 && reg_edges >= x + 2) begin
          record.expected_hold_end = core_edge_time_ahead(reg_time(x + 2), 3);
        end
        if (record.expected_resend < 0 && reg_edges >= x + 6) begin
          record.expected_resend = core_edge_time_ahead(reg_time(x + 6), 3);
        end
      end
    end

    if (!checking) return;

    // the port's access sequence
    plain = 1'b0;
    if (in_reset) begin
      if (port_state == PORT_COMMIT) begin
        current_commit.open = 1'b0;
        commits_abandoned++;
      end
      port_state = PORT_IDLE;
      reset_working();
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
        fail("access", $sformatf("reg_ack %b and reg_rdata %h during the register reset", reg_ack, reg_rdata));
      end
      return;
    end

    case (port_state)
      PORT_IDLE: begin
        if (req_pre === 1'b1) begin
          if (write_pre === 1'b1 && addr_pre == ADDR_COMMIT) begin
            commit_record record;
            record = new();
            record.accept_edge = reg_edges;
            record.accept_time = now;
            record.value = working_set();
            record.exact = last_disturb_edge <= reg_edges - SETTLE_EDGES && core_clock_on;
            record.exact_on_time = last_late_edge <= reg_edges - SETTLE_EDGES;
            current_commit = record;
            port_state = PORT_COMMIT;
          end else begin
            plain = 1'b1;
            port_state = PORT_RELEASE;
            if (reg_ack !== 1'b1) fail("access", $sformatf("no reg_ack for the access of edge %0d", reg_edges));
            if (write_pre === 1'b1) begin
              if (reg_rdata !== 32'd0) fail("access", $sformatf("reg_rdata %h after a write", reg_rdata));
              if (addr_pre == ADDR_STATUS) begin
                for (int bit_index = 0; bit_index < 3; bit_index++) begin
                  if (wdata_pre[bit_index]) begin
                    last_clear_edge[bit_index] = reg_edges;
                    last_clear_by_reset[bit_index] = 1'b0;
                  end
                end
              end else begin
                working_write(addr_pre, wdata_pre);
              end
            end else if (addr_pre == ADDR_STATUS) begin
              judge_status(reg_rdata, reg_edges);
            end else if (addr_pre == ADDR_FRAME_COUNT) begin
              if (reg_rdata[31:16] !== 16'd0) fail("count", $sformatf("FRAME_COUNT read %h has bits set above 15", reg_rdata));
              judge_count(reg_rdata[15:0], reg_edges);
            end else if (reg_rdata !== working_read(addr_pre)) begin
              fail("read", $sformatf("address %h read %h, expected %h", addr_pre, reg_rdata, working_read(addr_pre)));
            end
          end
        end
      end
      PORT_COMMIT: begin
        if (reg_ack === 1'b1) begin
          commit_acked(reg_edges);
          port_state = PORT_RELEASE;
        end
      end
      default: begin
        if (req_pre === 1'b0) port_state = PORT_IDLE;
      end
    endcase
    if (!plain && !(port_state == PORT_RELEASE && current_commit != null && current_commit.open == 1'b0 &&
                    reg_ack === 1'b1) && reg_ack !== 1'b0) begin
      fail("access", "reg_ack with no access to acknowledge");
    end
    if (!plain && reg_rdata !== 32'd0) fail("access", $sformatf("reg_rdata %h outside the acknowledge of a read", reg_rdata));

    // the transfer register changes at a COMMIT that the port serves, with its set
    if (transfer_changed || toggle_changed) begin
      if (current_commit != null && current_commit.open && current_commit.load_edge < 0 &&
          transfer_now === current_commit.value && toggle_changed) begin
        current_commit.load_edge = reg_edges;
        commit_sent = 1'b1;
        toggle_by_commit = 1'b1;
        last_send_time = now;
        if (transfer_changed) begin
          // a core reset since that set was sent lets a COMMIT overtake its resend
          if (untaken_valid && last_wanted_at < untaken_at) begin
            fail("sent", $sformatf("transfer register loaded again at edge %0d before the core took the set %s sent at %0.3f ns",
                                   reg_edges, hex(untaken_value), real'(untaken_at) / NS));
          end else if (untaken_valid) begin
            overtaken++;
            if (first_overtaken < 0) first_overtaken = case_number;
          end
          untaken_valid = 1'b1;
          untaken_value = transfer_now;
          untaken_at = now;
        end
      end else if (transfer_changed) begin
        fail("sent", $sformatf("transfer register changed to %s at edge %0d with no COMMIT to send", hex(transfer_now),
                               reg_edges));
      end
    end
    if (current_commit != null && current_commit.open && current_commit.accept_edge == reg_edges &&
        current_commit.exact && current_commit.load_edge != reg_edges) begin
      fail("sent", $sformatf("COMMIT of edge %0d not sent at that edge with the handshake closed", reg_edges));
    end

    // an acknowledge that a COMMIT waits for too long
    if (port_state == PORT_COMMIT && current_commit.open && reg_running && core_running &&
        reg_edges - (last_disturb_edge > current_commit.accept_edge ? last_disturb_edge : current_commit.accept_edge) ==
        ACK_LIMIT_EDGES) begin
      fail("ack", $sformatf("no reg_ack for the COMMIT of edge %0d within %0d edges with both clocks running",
                            current_commit.accept_edge, ACK_LIMIT_EDGES));
    end
  endfunction

  // requester: raises reg_req just after an edge, keeps it until it samples reg_ack, drops it in
  // the next cycle and raises the next request one cycle later
  typedef enum int {
    REQ_IDLE,
    REQ_WAIT,
    REQ_DROP
  } requester_state_t;

  access_t          access_queue[$];
  requester_state_t requester_state;
  longint           requester_ready_edge;
  bit               requester_resets;

  function automatic void requester();
    if (requester_state == REQ_WAIT) begin
      if (reg_ack === 1'b1) begin
        requester_state = REQ_DROP;
      end else if (requester_resets && reg_rst === 1'b1) begin
        reg_req = 1'b0;
        requester_state = REQ_IDLE;
        requester_ready_edge = reg_edges + 1;
        dropped_requests++;
      end
    end else if (requester_state == REQ_DROP) begin
      reg_req = 1'b0;
      requester_state = REQ_IDLE;
      requester_ready_edge = reg_edges + 1;
    end
    if (requester_state == REQ_IDLE && access_queue.size() > 0 && reg_edges >= requester_ready_edge &&
        reg_edges >= access_queue[0].at_edge - 1 && !(requester_resets && (reg_rst !== 1'b0 || reg_rst_n !== 1'b1))) begin
      access_t item;
      item = access_queue.pop_front();
      reg_req = 1'b1;
      reg_write = item.write;
      reg_addr = item.addr;
      reg_wdata = item.data;
      requester_state = REQ_WAIT;
    end
  endfunction

  function automatic bit requester_idle();
    return requester_state == REQ_IDLE && access_queue.size() == 0;
  endfunction

  function automatic void reset_drivers();
    if (reg_rst_n_pre === 1'b0 && reg_hold_left > 0) reg_hold_left--;
    if (reg_rst_n === 1'b0 && reg_hold_left == 0) reg_rst_n = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    #(LOOK + 1);
    if (core_rst_n_pre === 1'b0 && core_hold_left > 0) core_hold_left--;
    if (core_rst_n === 1'b0 && core_hold_left == 0 && reg_edges >= core_hold_until_reg_edge) core_rst_n = 1'b1;
  end

  // steps of a case
  task automatic land();
    longint target;
    target = ($time / GRID) * GRID + LAND;
    if (target <= $time) target += GRID;
    #(target - $time);
  endtask

  task automatic wait_reg(longint position);
    wait (reg_edges >= position);
    land();
  endtask

  task automatic wait_core(longint position);
    wait (core_edges >= position);
    land();
  endtask

  task automatic reg_reset(int hold);
    if (reg_rst_n === 1'b1) reg_hold_left = hold;
    else if (reg_hold_left < hold) reg_hold_left = hold;
    reg_rst_n = 1'b0;
  endtask

  task automatic core_reset(int hold);
    if (core_rst_n === 1'b1) core_hold_left = hold;
    else if (core_hold_left < hold) core_hold_left = hold;
    core_rst_n = 1'b0;
  endtask

  // both resets together as at power-up
  task automatic joint_reset(int reg_hold, int core_hold);
    reg_reset(reg_hold < 4 ? 4 : reg_hold);
    core_reset(core_hold);
    core_hold_until_reg_edge = reg_edges + 4;
  endtask

  task automatic stop_reg();
    if (!reg_clock_on) return;
    reg_clock_on = 1'b0;
    disturb();
    end_exact_tables();
    last_clock_event_edge = reg_edges + 1;
  endtask

  task automatic stop_core();
    if (!core_clock_on) return;
    core_clock_on = 1'b0;
    disturb();
    end_exact_tables();
    last_clock_event_edge = reg_edges + 1;
  endtask

  task automatic start_reg(longint at);
    if (reg_clock_on) return;
    wait (!reg_running);
    if (at <= $time) at = $time + 1;
    reg_phase = on_grid(at, GRID);
    reg_clock_on = 1'b1;
    last_restart_time = reg_phase;
    disturb();
    end_exact_tables();
    last_clock_event_edge = reg_edges + 1;
  endtask

  task automatic start_core(longint at);
    if (core_clock_on) return;
    wait (!core_running);
    if (at <= $time) at = $time + 1;
    core_phase = on_grid(at, 0);
    core_clock_on = 1'b1;
    last_restart_time = core_phase;
    disturb();
    end_exact_tables();
    last_clock_event_edge = reg_edges + 1;
  endtask

  function automatic void push_access(bit write, logic [7:0] addr, logic [31:0] data, longint at_edge);
    access_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.at_edge = at_edge;
    access_queue.push_back(item);
  endfunction

  int serial;

  // a set that no earlier COMMIT held
  function automatic void push_fresh_set(longint at_edge);
    serial++;
    push_access(1'b1, ADDR_PHASE, {data_draws.next()} & 32'hffff_0000 | 32'(serial & 16'hffff), at_edge);
    if (data_draws.percent(50)) push_access(1'b1, 8'(data_draws.below(8)), 32'(data_draws.next()), 0);
  endfunction

  function automatic void push_read(logic [7:0] addr, longint at_edge);
    push_access(1'b0, addr, 32'(data_draws.next()), at_edge);
  endfunction

  task automatic wait_idle();
    longint limit;
    limit = reg_edges + 600;
    while (!requester_idle()) begin
      if (reg_edges > limit) begin
        fail("access", "requester still waiting for reg_ack 600 register edges after the case's last step");
        access_queue.delete();
        reg_req = 1'b0;
        requester_state = REQ_IDLE;
        return;
      end
      wait_reg(reg_edges + 1);
    end
  endtask

  task automatic commit_fresh();
    push_fresh_set(0);
    push_access(1'b1, ADDR_COMMIT, 32'(data_draws.next()), 0);
    wait_idle();
  endtask

  task automatic settle();
    wait_idle();
    wait_reg((last_disturb_edge > last_late_edge ? last_disturb_edge : last_late_edge) + SETTLE_EDGES);
  endtask

  function automatic void check_invariant();
    logic [WIDTH-1:0] core_set;
    invariant_checks++;
    core_set = pending_valid_core === 1'b1 ? pending_core : shadow_now;
    if (core_set !== transfer_now) begin
      fail("invariant", $sformatf("the core's %s set %s differs from the transfer register %s",
                                  pending_valid_core === 1'b1 ? "pending" : "current", hex(core_set), hex(transfer_now)));
    end else if (untaken_valid) begin
      fail("invariant", $sformatf("the set %s sent at %0.3f ns was never taken", hex(untaken_value), real'(untaken_at) / NS));
    end
    if (held_core !== 1'b0 || wanted_core !== 1'b0 || set_ready !== 1'b1) begin
      fail("invariant", $sformatf("core still held or without settings: reset_held %b, settings_wanted %b, set_ready %b",
                                  held_core, wanted_core, set_ready));
    end
  endfunction

  task automatic begin_case(int sweep_index, string label);
    case_number++;
    sweep = sweep_index;
    sweep_cases[sweep_index]++;
    case_label = label;
    case_start_time = $time;
    if (case_number >= trace_case && case_number <= trace_last) $display("trace case %0d: %s", case_number, label);
  endtask

  // every clock runs, every reset is released and every access is acknowledged, and the
  // invariant then holds within its bounds
  task automatic finish_case();
    longint start;
    longint first;
    longint limit;
    start_reg($time + data_draws.between(1, REG_PERIOD));
    start_core($time + data_draws.between(1, REG_PERIOD));
    limit = $time + 4000 * NS;
    while (reg_rst_n !== 1'b1 || core_rst_n !== 1'b1 || reg_rst !== 1'b0 || core_rst !== 1'b0) begin
      if ($time > limit) begin
        fail("case", "resets still asserted 4 us after the case's last step");
        break;
      end
      wait_reg(reg_edges + 1);
    end
    wait_reg(reg_edges + 2);
    wait_core(core_edges + 2);
    wait_idle();
    start = last_reset_end_time;
    if (last_send_time > start) start = last_send_time;
    if (last_restart_time > start) start = last_restart_time;
    first = first_reg_edge_after(start);
    wait_reg(first + INVARIANT_REG_EDGES - 1);
    wait_core(core_edges + INVARIANT_CORE_EDGES);
    check_invariant();
    if (case_log != 0) $fdisplay(case_log, "%0d %0d %0d %s", case_number, case_start_time, $time, case_label);
    sync_mode = SYNC_ON_TIME;
    frame_start_mille = 0;
    event_mille = 0;
    requester_resets = 1'b0;
  endtask

  // sweeps
  task automatic table_case(int hold, int offset, longint delay);
    longint start;
    begin_case(SWEEP_TABLE, $sformatf("core reset of %0d edges %0.3f ns after a register edge, STATUS read at r + %0d",
                                      hold, real'(delay) / NS, offset));
    sync_mode = SYNC_ON_TIME;
    commit_fresh();
    settle();
    start = reg_edges + 2;
    push_read(ADDR_STATUS, start + 1 + offset);
    wait_reg(start);
    #(delay);
    land();
    core_reset(hold);
    push_read(ADDR_STATUS, 0);
    finish_case();
  endtask

  // a core reset and a register reset in either order, the second starting at an offset in
  // register edges from the first's edge r or from the end of the first
  task automatic overlap_case(bit core_first, int offset, bit commit_open, sync_mode_t mode);
    longint start;
    int     hold;
    begin_case(SWEEP_OVERLAP, $sformatf("%s, offset %0d, %s, crossings %s", core_first ?
               "core reset, then register reset from edge r + offset" : "register reset, then core reset with r at offset after its last edge",
               offset, commit_open ? "COMMIT in flight" : "handshake closed", mode == SYNC_ON_TIME ? "on time" : "late at random"));
    commit_fresh();
    settle();
    sync_mode = mode;
    hold = int'(control_draws.between(4, 6));
    start = reg_edges + 8;
    if (commit_open) begin
      push_fresh_set(0);
      push_access(1'b1, ADDR_COMMIT, 0, start + control_draws.between(-1, 8));
    end
    if (core_first) begin
      if (offset - 2 < 0) begin
        wait_reg(start + offset - 2);
        reg_reset(hold);
        wait_reg(start);
        core_reset(int'(control_draws.between(4, 8)));
      end else begin
        wait_reg(start);
        core_reset(int'(control_draws.between(4, 8)));
        wait_reg(start + offset - 2);
        reg_reset(hold);
      end
    end else begin
      wait_reg(start - 3);
      reg_reset(hold);
      wait_reg(start + hold - 1 + offset - 1);
      core_reset(int'(control_draws.between(4, 8)));
    end
    finish_case();
  endtask

  // a register reset from edge n + offset of a COMMIT accepted at edge n
  task automatic handshake_case(int offset, bit drops, sync_mode_t mode);
    longint start;
    begin_case(SWEEP_HANDSHAKE, $sformatf("COMMIT at edge n, register reset from edge n + %0d, requester %s, crossings %s",
                                          offset, drops ? "reset with the port" : "keeping its request",
                                          mode == SYNC_ON_TIME ? "on time" : "late at random"));
    commit_fresh();
    settle();
    sync_mode = mode;
    requester_resets = drops;
    start = reg_edges + 12;
    push_fresh_set(0);
    push_access(1'b1, ADDR_COMMIT, 0, start);
    wait_reg(start + offset - 3);
    reg_reset(int'(control_draws.between(4, 6)));
    finish_case();
  endtask

  // core_clk stops with a COMMIT open, a register reset follows, and core_clk restarts
  task automatic stopped_case(int seen, int offset, int phase, bit drops);
    longint start;
    longint first_core;
    int     hold;
    begin_case(SWEEP_STOPPED, $sformatf({"COMMIT at edge n, core_clk stopped after %0d core edges from n, register reset from ",
                                    "edge n + %0d, core_clk restarted %0d/8 into a register period, requester %s"}, seen,
                                   offset, phase, drops ? "reset with the port" : "keeping its request"));
    commit_fresh();
    settle();
    requester_resets = drops;
    start = reg_edges + 12;
    push_fresh_set(0);
    push_access(1'b1, ADDR_COMMIT, 0, start);
    wait_reg(start - 2);
    first_core = core_edge_ahead(reg_time_ahead(start));
    wait_core(first_core + seen - 1);
    stop_core();
    hold = int'(control_draws.between(4, 6));
    wait_reg(start + offset - 3);
    reg_reset(hold);
    wait_reg(start + offset + hold + 2);
    start_core(reg_time(reg_edges) + REG_PERIOD + phase * REG_PERIOD / 8);
    wait_reg(reg_edges + 8);
    push_read(ADDR_STATUS, 0);
    finish_case();
  endtask

  // a register reset in the register edges after the core leaves the hold of a short core reset,
  // with core_clk running or stopped around the register reset's first edge
  task automatic after_hold_case(int offset, bit toggle, int stop, int phase, sync_mode_t mode);
    longint start;
    longint first_core;
    longint limit;
    int     stops[4] = '{0, -3, 0, 2};
    string  stop_text;
    if (stop == 0) stop_text = "core_clk running";
    else if (stop < 4) stop_text = $sformatf("core_clk stopped %0d core edges from the register reset's first edge", stops[stop]);
    else stop_text = "core_clk stopped after the core's first take from the register reset's first edge";
    if (stop > 0) stop_text = $sformatf("%s, restarted %0d/8 into a register period", stop_text, phase);
    begin_case(SWEEP_AFTER_HOLD, $sformatf("toggle at %b, core reset, register reset from edge r + %0d, %s, crossings %s", toggle,
                                   offset, stop_text, mode == SYNC_ON_TIME ? "on time" : "late at random"));
    commit_fresh();
    if (toggle_now !== toggle) commit_fresh();
    settle();
    sync_mode = mode;
    start = reg_edges + 4;
    wait_reg(start);
    #(data_draws.between(0, 5 * NS));
    land();
    core_reset(int'(control_draws.between(4, 6)));
    first_core = core_edge_ahead(reg_time_ahead(start + 1 + offset));
    wait_reg(start + 1 + offset - 3);
    reg_reset(4);
    if (stop > 0) begin
      if (stop < 4) begin
        wait_core(first_core + stops[stop] - 1);
      end else begin
        wait_core(first_core);
        limit = core_edges + 60;
        while (ack_core === ack_pre && core_edges < limit) wait_core(core_edges + 1);
      end
      stop_core();
      wait_reg(start + 1 + offset + 5);
      start_core(reg_time(reg_edges) + REG_PERIOD + phase * REG_PERIOD / 8);
    end
    push_read(ADDR_STATUS, 0);
    finish_case();
  endtask

  // a core reset whose edge j + 2 lies offset core edges after the core edge c that takes
  // a COMMIT, with the toggle rising or falling
  task automatic at_take_case(int offset, bit falling, sync_mode_t mode);
    longint start;
    longint take;
    begin_case(SWEEP_AT_TAKE, $sformatf("COMMIT with the toggle %s, core reset with j + 2 at core edge c + %0d of the take, %s",
                                   falling ? "falling" : "rising", offset,
                                   mode == SYNC_ON_TIME ? "crossings on time" :
                                   mode == SYNC_NAMED_LATE ? "settings request late, acknowledge on time" : "crossings late at random"));
    commit_fresh();
    settle();
    if (toggle_now !== falling) begin
      commit_fresh();
      settle();
    end
    sync_mode = mode;
    sync_late_name = "u_sync_settings_wanted";
    start = reg_edges + 12;
    push_fresh_set(0);
    push_access(1'b1, ADDR_COMMIT, 0, start);
    wait_reg(start - 2);
    take = core_edge_ahead(reg_time_ahead(start)) + 2;
    wait_core(take + offset - 3);
    core_reset(int'(control_draws.between(4, 8)));
    finish_case();
  endtask

  // a clock stopped at an edge offset from a COMMIT and restarted at a phase of the other clock
  task automatic stop_case(bit core_side, int offset, int phase);
    longint start;
    longint first_core;
    begin_case(SWEEP_STOP, $sformatf("COMMIT at edge n, %s stopped %0d %s edges from n, restarted %0d/8 into a %s period",
                                     core_side ? "core_clk" : "reg_clk", offset, core_side ? "core" : "register", phase,
                                     core_side ? "register" : "core"));
    commit_fresh();
    settle();
    frame_start_mille = 2;
    start = reg_edges + 12;
    push_fresh_set(0);
    push_access(1'b1, ADDR_COMMIT, 0, start);
    push_read(ADDR_STATUS, 0);
    push_read(ADDR_FRAME_COUNT, 0);
    if (core_side) begin
      wait_reg(start - 2);
      first_core = core_edge_ahead(reg_time_ahead(start));
      wait_core(first_core + offset - 1);
      stop_core();
      wait_reg(reg_edges + 1 + offset % 3);
      start_core(reg_time(reg_edges) + REG_PERIOD + phase * REG_PERIOD / 8);
    end else begin
      wait_reg(start + offset);
      stop_reg();
      #((1 + offset % 3) * REG_PERIOD);
      land();
      start_reg(core_time(core_edges) + core_period + phase * core_period / 8);
    end
    finish_case();
  endtask

  // random cases
  localparam int STEP_REG_RESET = 0;
  localparam int STEP_CORE_RESET = 1;
  localparam int STEP_JOINT_RESET = 2;
  localparam int STEP_STOP_REG = 3;
  localparam int STEP_STOP_CORE = 4;
  localparam int STEP_START_REG = 5;
  localparam int STEP_START_CORE = 6;

  typedef struct {
    longint at;
    int     action;
    int     hold;
  } step_t;

  step_t steps[$];

  function automatic void add_step(longint at, int action, int hold);
    step_t step;
    int    index;
    step.at = at < 0 ? 0 : at;
    step.action = action;
    step.hold = hold;
    index = 0;
    while (index < steps.size() && steps[index].at <= step.at) index++;
    steps.insert(index, step);
  endfunction

  function automatic int core_hold_draw();
    return control_draws.percent(60) ? int'(control_draws.between(4, 8)) : int'(control_draws.between(9, 60));
  endfunction

  function automatic sync_mode_t pick_sync_mode();
    int draw;
    draw = int'(control_draws.below(100));
    if (draw < 30) return SYNC_ON_TIME;
    if (draw < 75) return SYNC_RANDOM;
    if (draw < 85) return SYNC_ALL_LATE;
    return SYNC_NAMED_LATE;
  endfunction

  task automatic random_case();
    int     kind;
    int     stops;
    int     accesses;
    longint first;
    longint again;
    longint due;
    string  names[4] = '{"u_sync_settings_wanted", "u_sync_commit_ack", "u_sync_reset_held", "u_sync_pending"};
    sync_mode_t mode;

    mode = pick_sync_mode();
    kind = int'(control_draws.below(9));
    begin_case(SWEEP_RANDOM, "");
    sync_mode = mode;
    sync_late_name = names[control_draws.below(4)];
    requester_resets = control_draws.percent(30);
    frame_start_mille = int'(control_draws.below(6));
    event_mille = int'(control_draws.below(6));

    // accesses
    accesses = int'(control_draws.between(2, 10));
    due = reg_edges;
    repeat (accesses) begin
      int choice;
      due += control_draws.between(0, 6);
      choice = int'(control_draws.below(100));
      if (choice < 30) begin
        push_access(1'b1, 8'(control_draws.below(13)), 32'(data_draws.next()), due);
      end else if (choice < 52) begin
        push_fresh_set(due);
        push_access(1'b1, ADDR_COMMIT, 32'(data_draws.next()), 0);
      end else if (choice < 55) begin
        push_access(1'b1, ADDR_COMMIT, 32'(data_draws.next()), due);
      end else if (choice < 72) begin
        push_read(ADDR_STATUS, due);
      end else if (choice < 82) begin
        push_read(ADDR_FRAME_COUNT, due);
      end else if (choice < 92) begin
        push_read(8'(control_draws.below(21)), due);
      end else if (choice < 96) begin
        push_access(1'b1, ADDR_STATUS, 32'(data_draws.next()), due);
      end else begin
        push_access(control_draws.below(2), 8'(control_draws.between(13, 255)), 32'(data_draws.next()), due);
      end
    end

    // resets
    first = control_draws.between(0, 300 * NS);
    again = first + control_draws.between(0, 400 * NS);
    case (kind)
      0: case_label = "no reset";
      1: begin case_label = "register reset"; add_step(first, STEP_REG_RESET, int'(control_draws.between(4, 12))); end
      2: begin case_label = "core reset"; add_step(first, STEP_CORE_RESET, core_hold_draw()); end
      3: begin
        case_label = "core reset, then register reset";
        add_step(first, STEP_CORE_RESET, core_hold_draw());
        add_step(again, STEP_REG_RESET, int'(control_draws.between(4, 12)));
      end
      4: begin
        case_label = "register reset, then core reset";
        add_step(first, STEP_REG_RESET, int'(control_draws.between(4, 12)));
        add_step(again, STEP_CORE_RESET, core_hold_draw());
      end
      5: begin case_label = "resets together as at power-up"; add_step(first, STEP_JOINT_RESET, core_hold_draw()); end
      6: begin
        case_label = "core reset twice";
        add_step(first, STEP_CORE_RESET, core_hold_draw());
        add_step(again, STEP_CORE_RESET, core_hold_draw());
      end
      7: begin
        case_label = "register reset twice";
        add_step(first, STEP_REG_RESET, int'(control_draws.between(4, 12)));
        add_step(again, STEP_REG_RESET, int'(control_draws.between(4, 12)));
      end
      default: begin
        case_label = "core and register reset at once";
        add_step(first, STEP_CORE_RESET, core_hold_draw());
        add_step(first, STEP_REG_RESET, int'(control_draws.between(4, 12)));
      end
    endcase

    // clock stops around them
    stops = int'(control_draws.below(3));
    repeat (stops) begin
      longint stop_at;
      bit     core_side;
      core_side = control_draws.percent(65);
      stop_at = first + control_draws.between(-60 * NS, 300 * NS);
      add_step(stop_at, core_side ? STEP_STOP_CORE : STEP_STOP_REG, 0);
      add_step(stop_at + control_draws.between(1 * NS, 400 * NS), core_side ? STEP_START_CORE : STEP_START_REG, 0);
      case_label = {case_label, core_side ? ", core_clk stop" : ", reg_clk stop"};
    end
    if (requester_resets) case_label = {case_label, ", requester reset with the port"};
    case (mode)
      SYNC_ON_TIME: case_label = {case_label, ", crossings on time"};
      SYNC_RANDOM: case_label = {case_label, ", crossings late at random"};
      SYNC_ALL_LATE: case_label = {case_label, ", every crossing late"};
      default: case_label = {case_label, ", ", sync_late_name, " late"};
    endcase

    run_steps();
    finish_case();
  endtask

  task automatic run_steps();
    longint base;
    base = $time;
    while (steps.size() > 0) begin
      step_t step;
      step = steps.pop_front();
      if (base + step.at > $time) #(base + step.at - $time);
      land();
      case (step.action)
        STEP_REG_RESET: reg_reset(step.hold);
        STEP_CORE_RESET: core_reset(step.hold);
        STEP_JOINT_RESET: joint_reset(int'(control_draws.between(4, 8)), step.hold);
        STEP_STOP_REG: stop_reg();
        STEP_STOP_CORE: stop_core();
        STEP_START_REG: start_reg($time + 1);
        STEP_START_CORE: start_core($time + 1);
        default: ;
      endcase
    end
  endtask

  // power-up: all resets asserted together with every clock running
  task automatic power_up();
    longint limit;
    begin_case(SWEEP_POWER_UP, "power-up with all resets asserted together");
    reg_phase = on_grid(control_draws.between(1, REG_PERIOD), GRID);
    core_phase = on_grid(control_draws.between(1, core_period), 0);
    reg_clock_on = 1'b1;
    core_clock_on = 1'b1;
    reg_hold_left = int'(control_draws.between(4, 8));
    core_hold_left = int'(control_draws.between(4, 40));
    core_hold_until_reg_edge = 4;
    limit = 4000 * NS;
    wait (reg_rst_n === 1'b1 && core_rst_n === 1'b1);
    while (!(reg_rst === 1'b0 && core_rst === 1'b0 && set_ready === 1'b1) && $time < limit) wait_reg(reg_edges + 1);
    wait_reg(reg_edges + SETTLE_EDGES);

    // the bench's model starts here
    port_state = PORT_IDLE;
    reset_working();
    transfer_seen = transfer_now;
    toggle_seen = toggle_now;
    transfer_changed_at = $time;
    toggle_changed_at = $time;
    last_reset_end_time = $time;
    checking = 1'b1;
    if (shadow_now !== DEFAULTS || transfer_now !== DEFAULTS || pending_valid_core !== 1'b0 || set_ready !== 1'b1 ||
        held_core !== 1'b0 || wanted_core !== 1'b0) begin
      fail("power-up", $sformatf("after power-up the set is %s, the transfer register %s, pending_valid %b, set_ready %b",
                                 hex(shadow_now), hex(transfer_now), pending_valid_core, set_ready));
    end
    push_read(ADDR_STATUS, 0);
    push_read(ADDR_FRAME_COUNT, 0);
    for (int addr = 0; addr <= 8'h13; addr++) push_read(8'(addr), 0);
    wait_idle();
    if (case_log != 0) $fdisplay(case_log, "%0d %0d %0d %s", case_number, 0, $time, case_label);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("release=%s", release_name));
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("print_limit=%d", print_limit));
    if ($value$plusargs("case_log=%s", case_log_path)) case_log = $fopen(case_log_path, "w");
    void'($value$plusargs("trace=%d", trace_case));
    trace_last = trace_case;
    void'($value$plusargs("trace_last=%d", trace_last));
    core_period = longint'(period_ns * NS);
    if (core_period % (2 * GRID) != 0) begin
      $display("ERROR core period %0.5f ns is off the bench's grid of %0d fs", period_ns, 2 * GRID);
      $finish;
    end
    old_scheme = release_name inside {"1.0", "1.1", "1.2"};
    count_agreed = !old_scheme && release_name != "1.3";
    ack_edges = old_scheme ? 3 : 4;
    $display("regport bench: seed %0d, core period %0.5f ns, release %s, %0d random cases, directed sweeps %s", seed,
             period_ns, release_name, cases, sweeps ? "on" : "off");

    control_draws = new(seed);
    core_draws = new(control_draws.next());
    data_draws = new(control_draws.next());
    sync_draws = new(control_draws.next());

    power_up();

    if (sweeps) begin
      for (int hold = 0; hold < 2; hold++) begin
        for (int offset = 0; offset <= 16; offset++) begin
          table_case(hold == 0 ? 4 : 40, offset, data_draws.between(0, 8 * NS));
        end
      end
      for (int offset = -3; offset <= 16; offset++) begin
        for (int open = 0; open < 2; open++) begin
          overlap_case(1'b1, offset, open, SYNC_ON_TIME);
          overlap_case(1'b1, offset, open, SYNC_RANDOM);
        end
      end
      for (int offset = -5; offset <= 14; offset++) begin
        for (int open = 0; open < 2; open++) begin
          overlap_case(1'b0, offset, open, SYNC_ON_TIME);
          overlap_case(1'b0, offset, open, SYNC_RANDOM);
        end
      end
      for (int offset = -2; offset <= 7; offset++) begin
        for (int drops = 0; drops < 2; drops++) begin
          handshake_case(offset, drops, SYNC_ON_TIME);
          handshake_case(offset, drops, SYNC_RANDOM);
        end
      end
      for (int seen = -1; seen <= 2; seen++) begin
        for (int offset = 0; offset <= 2; offset += 2) begin
          for (int phase = 0; phase < 8; phase++) begin
            stopped_case(seen == -1 ? -5 : seen, 1 + offset, phase, 1'b1);
            stopped_case(seen == -1 ? -5 : seen, 1 + offset, phase, 1'b0);
          end
        end
      end
      for (int offset = 1; offset <= 10; offset++) begin
        for (int stop = 0; stop < 5; stop++) begin
          for (int phase = 1; phase <= (stop == 0 ? 1 : 5); phase += 4) begin
            for (int toggle = 0; toggle < 2; toggle++) begin
              after_hold_case(offset, toggle, stop, phase, SYNC_ON_TIME);
              after_hold_case(offset, toggle, stop, phase, SYNC_RANDOM);
            end
          end
        end
      end
      for (int offset = -3; offset <= 72; offset++) begin
        for (int falling = 0; falling < 2; falling++) begin
          at_take_case(offset, falling, SYNC_ON_TIME);
          at_take_case(offset, falling, SYNC_NAMED_LATE);
        end
        at_take_case(offset, control_draws.below(2), SYNC_RANDOM);
      end
      for (int offset = 0; offset <= 6; offset++) begin
        for (int phase = 0; phase < 8; phase++) begin
          stop_case(1'b1, offset, phase);
          stop_case(1'b0, offset, phase);
        end
      end
    end

    repeat (cases) random_case();

    $display("regport bench: %0d cases, %0d COMMITs acknowledged and %0d abandoned by a register reset, %0d sets taken as pending and %0d straight, %0d of %0d changes resolved an edge late",
             case_number, commits_acked, commits_abandoned, takes_pending, takes_direct, sync_late_count, sync_change_count);
    $display("regport bench: %0d register resets judged joint and %0d alone, %0d early and %0d late acknowledges after a core reset, %0d exact COMMITs, %0d exact core reset tables, %0d STATUS and %0d FRAME_COUNT reads, %0d invariant checks, %0d requests dropped by a requester reset",
             joint_seen, alone_seen, early_acks, late_acks, exact_commits, exact_tables, status_reads, count_reads,
             invariant_checks, dropped_requests);
    $display("regport bench: %0d COMMITs not held to exact edges and %0d acknowledges after a core reset not held to the count m, because a frame start applied the set before the pair agreed",
             exact_skipped, early_skipped);
    $display("regport bench: %0d sets sent and overtaken by a COMMIT before the core, reset since, took them again (first in case %0d)",
             overtaken, first_overtaken);
    foreach (sweep_names[index]) begin
      if (sweep_failed[index] == 0) begin
        $display("sweep %s: %0d cases, 0 failed", sweep_names[index], sweep_cases[index]);
      end else begin
        $display("sweep %s: %0d cases, %0d failed, first case %0d (%s): %s", sweep_names[index], sweep_cases[index],
                 sweep_failed[index], sweep_first[index], sweep_first_label[index], sweep_first_message[index]);
        for (int name = 0; name < check_names[index].size(); name++) begin
          string key;
          key = $sformatf("%0d:%s", index, check_names[index][name]);
          $display("  check %s failed in %0d cases, first case %0d", check_names[index][name], check_cases[key],
                   check_first[key]);
        end
      end
    end
    if (failures == 0) begin
      $display("REGPORT BENCH PASS: %0d cases", case_number);
    end else begin
      $display("first failing case: %0d", first_failed_case);
      $display("REGPORT BENCH FAIL: %0d of %0d cases failed, %0d errors", failed_cases, case_number, failures);
    end
    $finish;
  end

endmodule
