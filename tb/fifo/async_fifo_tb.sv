module async_fifo_tb;
  timeunit 1fs;
  timeprecision 1fs;
  import fifo_bench_pkg::*;

  localparam int WIDTH = 40;
  localparam int DEPTH = 8;
  localparam longint NS = 1_000_000;
  localparam longint WRITE_PERIOD = 6_734_000;

  // every clock edge lies on a grid of 125 fs, and the bench acts 62 fs off it
  localparam longint GRID = 125;
  localparam longint OFF_GRID = 62;

  // flush bound with one extra cycle per crossing, View renderer specification, section "Input FIFO flush"
  localparam int BOUND_OWN_EDGES = 16;
  localparam int BOUND_OTHER_EDGES = 12;

  // In a stale acknowledge case the write side's request of the second reset rises at edge k + 2
  // at the earliest, and the read side must see it rise and fall through two stages and its
  // acknowledge flop. The write side cannot leave that flush before six read edges have followed.
  localparam int ANSWER_EDGES = 6;

  // exact edges of release 1.2 with both clocks running and no extra cycle
  localparam int EXACT_WRITE_RESET = 9;
  localparam int EXACT_READ_RESET = 9;
  localparam int EXACT_CASES = 8;

  // stale acknowledge, by the write edge after which the read clock stops, the second write
  // reset's edge j after the joint release and the read clock's restart in eighths of a write period
  localparam int STALE_STOP_EDGES[2] = '{2, 5};
  localparam int STALE_LEADS = 8;
  localparam int STALE_PHASES = 8;

  // A crossing into the core domain can be taken two edges late, since its path and skew together
  // exceed a core period, and one into the video domain one edge late. A pushed word therefore
  // reaches the read port within six read edges, and a pop reaches the write side's full flag
  // within four write edges.
  localparam int OFFER_READ_EDGES = 6;
  localparam int FULL_WRITE_EDGES = 4;

  localparam longint QUIET_LIMIT = 5000 * NS;
  int PRINT_LIMIT = 20;

  // settings
  longint unsigned seed = 1;
  int              cases = 3000;
  real             period_ns = 0.962;
  int              exact_edges = 1;
  int              stale_ack = 1;
  longint          read_period;

  // ports
  logic             write_clk = 1'b0;
  logic             write_rst = 1'b1;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_flushing;
  logic             write_dropped;
  logic             read_clk = 1'b0;
  logic             read_rst = 1'b1;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_ready = 1'b0;
  logic             read_flushing;

  async_fifo #(
    .WIDTH (WIDTH)
  ) u_fifo (
    .scan_en        (1'b0),
    .write_clk      (write_clk),
    .write_rst      (write_rst),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_flushing (write_flushing),
    .write_dropped  (write_dropped),
    .read_clk       (read_clk),
    .read_rst       (read_rst),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_ready     (read_ready),
    .read_flushing  (read_flushing)
  );

  draws control_draws;
  draws write_draws;
  draws read_draws;

  // case bookkeeping
  int    case_number;
  string case_label = "power-up";
  int    failures;
  int    failed_cases;
  int    first_failed_case;
  int    exact_cases_run;
  int    stale_cases_run;

  int last_failed_case = -1;

  function automatic void fail(string message);
    failures++;
    if (last_failed_case != case_number) begin
      failed_cases++;
      if (failed_cases == 1) first_failed_case = case_number;
      last_failed_case = case_number;
    end
    if (failures <= PRINT_LIMIT) begin
      $display("ERROR case %0d (%s), seed %0d, at %t: %s", case_number, case_label, seed, $time, message);
    end
  endfunction

  // clocks
  bit     write_clock_on;
  bit     read_clock_on;
  bit     write_running;
  bit     read_running;
  longint write_phase;
  longint read_phase;
  longint bound_start;

  function automatic longint on_grid(longint time_fs);
    return (time_fs + GRID - 1) / GRID * GRID;
  endfunction

  // a clock starts off the other clock's rising edges, whose grid is fixed while it runs
  function automatic longint free_start(longint earliest, bit write_side);
    longint start;
    start = on_grid(earliest);
    if (write_side) begin
      while (read_clock_on && (start - read_phase) % read_period == 0) start += GRID;
    end else begin
      while (write_clock_on && (start - write_phase) % WRITE_PERIOD == 0) start += GRID;
    end
    return start;
  endfunction

  function automatic void clock_started();
    if ($time > bound_start) bound_start = $time;
  endfunction

  initial begin : write_clock
    forever begin
      wait (write_clock_on);
      #(write_phase - $time);
      write_running = 1'b1;
      clock_started();
      while (write_clock_on) begin
        write_clk = 1'b1;
        #(WRITE_PERIOD / 2);
        write_clk = 1'b0;
        #(WRITE_PERIOD / 2);
      end
      write_running = 1'b0;
    end
  end

  initial begin : read_clock
    forever begin
      wait (read_clock_on);
      #(read_phase - $time);
      read_running = 1'b1;
      clock_started();
      while (read_clock_on) begin
        read_clk = 1'b1;
        #(read_period / 2);
        read_clk = 1'b0;
        #(read_period / 2);
      end
      read_running = 1'b0;
    end
  end

  // stimulus that the controller hands to the drivers
  int     write_reset_hold = 8;
  int     read_reset_hold = 40;
  int     write_percent;
  int     read_percent;
  longint next_word = 1;

  // reset synchronizers as the block has them: edge j is the first to sample the reset, edge k
  // the first to sample it released, and the FIFO sees write_rst or read_rst at edges j + 2 to k + 1
  bit     write_reset_in = 1'b1;
  bit     write_reset_stage = 1'b1;
  bit     read_reset_in = 1'b1;
  bit     read_reset_stage = 1'b1;
  longint write_edges;
  longint read_edges;
  longint write_reset_k = -1;
  longint read_reset_k = -1;
  longint write_request_read_edge;
  longint read_edges_at_write_edge;
  bit     answer_pending;
  longint last_release_time;

  // scoreboard
  class write_run;
    longint start;
    bit     open;
    longint words[$];
    longint pushed_at_read_edge[$];
    int     taken;

    function new(longint start_time);
      start = start_time;
      open = 1'b1;
    endfunction
  endclass

  write_run runs[$];
  int       word_run[longint];
  int       word_index[longint];
  int       current_run;
  int       reader_run;
  int       reader_next;
  bit       seeking = 1'b1;
  longint   seek_after;
  bit       checking;

  longint write_entry_time;
  longint read_entry_time;
  bit     write_flushing_was = 1'b1;
  bit     read_flushing_was = 1'b1;
  longint previous_write_edge;
  longint previous_read_edge;
  longint read_high_seen;
  longint read_high_until_write_edge;
  longint write_high_seen;
  longint write_high_until_read_edge;
  bit     offer_due;
  longint offer_word;
  int     presented_run[8];
  int     presented_count[8];

  longint pushes;
  longint pops;
  longint drops;
  longint write_bound_reported = -1;
  longint read_bound_reported = -1;
  longint write_longest_flush;
  longint read_longest_flush;
  longint write_least_margin = 64'h7fff_ffff_ffff_ffff;
  longint read_least_margin = 64'h7fff_ffff_ffff_ffff;
  int     reset_phase_bins[25];

  bit     exact_write_pending;
  bit     exact_read_pending;
  bit     exact_read_counting;
  int     exact_read_count;

  function automatic longint write_deadline();
    return bound_start + BOUND_OWN_EDGES * WRITE_PERIOD + BOUND_OTHER_EDGES * read_period;
  endfunction

  function automatic longint read_deadline();
    return bound_start + BOUND_OWN_EDGES * read_period + BOUND_OTHER_EDGES * WRITE_PERIOD;
  endfunction

  function automatic bit run_live(int run);
    return runs[run].start > read_entry_time;
  endfunction

  function automatic int presented(int run);
    int count;
    count = runs[run].taken;
    if (read_valid === 1'b1 && word_run.exists(longint'(read_data)) && word_run[longint'(read_data)] == run) begin
      count++;
    end
    return count;
  endfunction

  function automatic string word_place(longint word);
    if (!word_run.exists(word)) return $sformatf("word %0d, never written", word);
    return $sformatf("word %0d (word %0d of run %0d, which started at %0.3f ns)", word, word_index[word],
                     word_run[word], real'(runs[word_run[word]].start) / NS);
  endfunction

  // write side
  function automatic void write_monitor();
    write_run record;
    longint now;
    int     run;
    int     then_run;
    int     then_presented;
    now = $time;

    if (write_rst === 1'b1 && now > bound_start) bound_start = now;
    if (write_reset_k >= 0 && write_edges == write_reset_k + 2) write_request_read_edge = read_edges;
    if (!checking) begin
      previous_write_edge = now;
      read_edges_at_write_edge = read_edges;
      return;
    end

    if ($isunknown({write_flushing, write_dropped})) begin
      fail("write_flushing and write_dropped must be known");
    end
    if (write_flushing) write_high_seen = now;
    if (read_flushing === 1'b1) read_high_seen = now;

    // flush entry and exit
    if (write_flushing && !write_flushing_was) begin
      write_entry_time = previous_write_edge;
      runs[current_run].open = 1'b0;
    end else if (!write_flushing && write_flushing_was) begin
      if (read_high_until_write_edge <= write_entry_time) begin
        fail($sformatf("write side left its flush at %0.3f ns, but the read side was not in flush since it began at %0.3f ns",
                       real'(previous_write_edge) / NS, real'(write_entry_time) / NS));
      end
      if (answer_pending && read_edges_at_write_edge - write_request_read_edge < ANSWER_EDGES) begin
        fail($sformatf("write side left its flush at %0.3f ns after %0d read edges from write edge k + 2 of its reset, expected at least %0d for the read side to answer",
                       real'(previous_write_edge) / NS, read_edges_at_write_edge - write_request_read_edge, ANSWER_EDGES));
      end
      answer_pending = 1'b0;
      if (read_running && previous_write_edge >= bound_start) begin
        if (previous_write_edge - bound_start > write_longest_flush) write_longest_flush = previous_write_edge - bound_start;
        if (write_deadline() - previous_write_edge < write_least_margin) write_least_margin = write_deadline() - previous_write_edge;
      end
      record = new(previous_write_edge);
      runs.push_back(record);
      current_run = runs.size() - 1;
    end
    write_flushing_was = write_flushing;

    // no-deadlock bound
    if (write_flushing && read_running && now > write_deadline() && write_bound_reported != bound_start) begin
      write_bound_reported = bound_start;
      fail($sformatf("write_flushing still high, expected low by %0.3f ns (t0 %0.3f ns + %0d write and %0d read periods)",
                     real'(write_deadline()) / NS, real'(bound_start) / NS, BOUND_OWN_EDGES, BOUND_OTHER_EDGES));
    end

    // exact edges
    if (exact_write_pending && write_reset_k >= 0 && write_edges >= write_reset_k + 2) begin
      if (write_edges < write_reset_k + EXACT_WRITE_RESET && !write_flushing) begin
        fail($sformatf("write_flushing low at write edge k + %0d after a write reset, expected high until k + %0d",
                       write_edges - write_reset_k, EXACT_WRITE_RESET - 1));
        exact_write_pending = 1'b0;
      end else if (write_edges == write_reset_k + EXACT_WRITE_RESET) begin
        if (write_flushing) begin
          fail($sformatf("write_flushing high at write edge k + %0d after a write reset, expected low", EXACT_WRITE_RESET));
        end
        exact_write_pending = 1'b0;
      end
    end
    if (exact_read_counting) begin
      exact_read_count++;
      if (exact_read_count == EXACT_READ_RESET - 1 && !write_flushing) begin
        fail($sformatf("write_flushing low at the %0dth write edge after read edge k + 2, expected high",
                       EXACT_READ_RESET - 1));
        exact_read_counting = 1'b0;
        exact_read_pending = 1'b0;
      end else if (exact_read_count == EXACT_READ_RESET) begin
        if (write_flushing) begin
          fail($sformatf("write_flushing high at the %0dth write edge after read edge k + 2, expected low",
                         EXACT_READ_RESET));
        end
        exact_read_counting = 1'b0;
        exact_read_pending = 1'b0;
      end
    end

    // pops as the write side saw them four edges ago
    run = current_run;
    then_run = presented_run[(write_edges - FULL_WRITE_EDGES) % 8];
    then_presented = then_run == run ? presented_count[(write_edges - FULL_WRITE_EDGES) % 8] : 0;
    presented_run[write_edges % 8] = run;
    presented_count[write_edges % 8] = presented(run);

    // pushes and drops
    if (write_valid && !write_flushing) begin
      if (write_dropped) begin
        drops++;
        if (run_live(run) && runs[run].words.size() - then_presented < DEPTH) begin
          fail($sformatf("word %0d refused as full, but the FIFO held %0d words when the write side last saw the reads",
                         write_data, runs[run].words.size() - then_presented));
        end
      end else begin
        pushes++;
        runs[run].words.push_back(longint'(write_data));
        runs[run].pushed_at_read_edge.push_back(read_edges);
        word_run[longint'(write_data)] = run;
        word_index[longint'(write_data)] = runs[run].words.size() - 1;
        if (run_live(run) && runs[run].words.size() - presented(run) > DEPTH) begin
          fail($sformatf("the FIFO holds %0d words after word %0d, expected at most %0d",
                         runs[run].words.size() - presented(run), write_data, DEPTH));
        end
      end
    end

    read_high_until_write_edge = read_high_seen;
    previous_write_edge = now;
    read_edges_at_write_edge = read_edges;
  endfunction

  // read side
  function automatic void judge(logic [WIDTH-1:0] data);
    longint word;
    int     run;
    int     index;
    pops++;
    if ($isunknown(data)) begin
      fail("read_data unknown in a transfer");
      return;
    end
    word = longint'(data);
    if (!word_run.exists(word)) begin
      fail($sformatf("took word %0d, which was never written", word));
      return;
    end
    run = word_run[word];
    index = word_index[word];
    runs[run].taken++;
    if (seeking) begin
      if (index != 0 || runs[run].start <= seek_after) begin
        fail($sformatf("took %s, expected the first word of a run that started after the read flush at %0.3f ns",
                       word_place(word), real'(seek_after) / NS));
      end
    end else if (run != reader_run || index != reader_next) begin
      if (reader_next < runs[reader_run].words.size()) begin
        fail($sformatf("took %s, expected word %0d (word %0d of run %0d)", word_place(word),
                       runs[reader_run].words[reader_next], reader_next, reader_run));
      end else begin
        fail($sformatf("took %s, expected no word before word %0d of run %0d is written", word_place(word),
                       reader_next, reader_run));
      end
    end
    seeking = 1'b0;
    reader_run = run;
    reader_next = index + 1;
  endfunction

  function automatic void read_monitor();
    longint now;
    int     run;
    int     index;
    now = $time;

    if (read_rst === 1'b1 && now > bound_start) bound_start = now;
    if (exact_read_pending && read_reset_k >= 0 && read_edges == read_reset_k + 2) begin
      exact_read_counting = 1'b1;
      exact_read_count = 0;
    end
    if (!checking) begin
      previous_read_edge = now;
      return;
    end

    if ($isunknown({read_flushing, read_valid})) begin
      fail("read_flushing and read_valid must be known");
    end
    if (read_flushing) read_high_seen = now;
    if (write_flushing === 1'b1) write_high_seen = now;

    if (offer_due && !read_valid) begin
      fail($sformatf("word %0d not offered, expected it by this read edge", offer_word));
    end

    if (read_valid && read_ready) judge(read_data);

    // flush entry and exit
    if (read_flushing && !read_flushing_was) begin
      read_entry_time = previous_read_edge;
      seeking = 1'b1;
      seek_after = read_entry_time;
    end else if (!read_flushing && read_flushing_was) begin
      if (write_high_until_read_edge <= read_entry_time) begin
        fail($sformatf("read side left its flush at %0.3f ns, but the write side was not in flush since it began at %0.3f ns",
                       real'(previous_read_edge) / NS, real'(read_entry_time) / NS));
      end
      if (write_running && previous_read_edge >= bound_start) begin
        if (previous_read_edge - bound_start > read_longest_flush) read_longest_flush = previous_read_edge - bound_start;
        if (read_deadline() - previous_read_edge < read_least_margin) read_least_margin = read_deadline() - previous_read_edge;
      end
    end
    read_flushing_was = read_flushing;

    // no-deadlock bound
    if (read_flushing && write_running && now > read_deadline() && read_bound_reported != bound_start) begin
      read_bound_reported = bound_start;
      fail($sformatf("read_flushing still high, expected low by %0.3f ns (t0 %0.3f ns + %0d read and %0d write periods)",
                     real'(read_deadline()) / NS, real'(bound_start) / NS, BOUND_OWN_EDGES, BOUND_OTHER_EDGES));
    end

    // a word that both sides have had long enough must be on the port at the next edge
    offer_due = 1'b0;
    if (!read_flushing && write_flushing === 1'b0) begin
      run = -1;
      index = 0;
      if (!seeking) begin
        run = reader_run;
        index = reader_next;
      end else if (runs[current_run].start > seek_after) begin
        run = current_run;
      end
      if (run == current_run && runs[run].open && index < runs[run].words.size() &&
          runs[run].pushed_at_read_edge[index] + OFFER_READ_EDGES <= read_edges) begin
        offer_due = 1'b1;
        offer_word = runs[run].words[index];
      end
    end

    write_high_until_read_edge = write_high_seen;
    previous_read_edge = now;
  endfunction

  // drivers
  function automatic void note_reset_start(bit write_side);
    int bin;
    if (checking && (write_flushing === 1'b1 || read_flushing === 1'b1)) begin
      bin = ($time - last_release_time) / (write_side ? WRITE_PERIOD : read_period);
      if (bin > 24) bin = 24;
      reset_phase_bins[bin]++;
    end
  endfunction

  always @(posedge write_clk) begin
    write_edges++;
    write_monitor();

    if (write_reset_hold > 0) begin
      if (!write_reset_in) note_reset_start(1'b1);
      write_reset_in = 1'b1;
      write_reset_hold--;
    end else if (write_reset_in) begin
      write_reset_in = 1'b0;
      write_reset_k = write_edges;
      last_release_time = $time;
    end
    write_reset_stage <= write_reset_in;
    write_rst <= write_reset_stage;

    if (write_draws.percent(write_percent)) begin
      write_valid <= 1'b1;
      write_data <= WIDTH'(next_word);
      next_word++;
    end else begin
      write_valid <= 1'b0;
    end
  end

  always @(posedge read_clk) begin
    read_edges++;
    read_monitor();

    if (read_reset_hold > 0) begin
      if (!read_reset_in) note_reset_start(1'b0);
      read_reset_in = 1'b1;
      read_reset_hold--;
    end else if (read_reset_in) begin
      read_reset_in = 1'b0;
      read_reset_k = read_edges;
      last_release_time = $time;
    end
    read_reset_stage <= read_reset_in;
    read_rst <= read_reset_stage;

    read_ready <= read_draws.percent(read_percent);
  end

  // controller
  task automatic wait_until(longint target);
    longint landing;
    if (target <= $time) target = $time + 1;
    landing = on_grid(target) + OFF_GRID;
    #(landing - $time);
  endtask

  task automatic wait_write_edges(int count);
    repeat (count) @(posedge write_clk);
    wait_until($time);
  endtask

  task automatic stop_clock(bit write_side);
    if (write_side) write_clock_on = 1'b0;
    else read_clock_on = 1'b0;
  endtask

  task automatic start_clock(bit write_side, longint earliest);
    if (write_side) begin
      if (write_clock_on) return;
      wait (!write_running);
      write_phase = free_start(earliest > $time ? earliest : $time + 1, 1'b1);
      write_clock_on = 1'b1;
    end else begin
      if (read_clock_on) return;
      wait (!read_running);
      read_phase = free_start(earliest > $time ? earliest : $time + 1, 1'b0);
      read_clock_on = 1'b1;
    end
  endtask

  task automatic wait_quiet();
    longint limit;
    limit = $time + QUIET_LIMIT;
    while (!(write_running && read_running && write_reset_hold == 0 && read_reset_hold == 0 &&
             write_rst === 1'b0 && read_rst === 1'b0 && write_flushing === 1'b0 && read_flushing === 1'b0)) begin
      if ($time > limit) begin
        fail($sformatf("a flush still open %0d ns after the case's last step", QUIET_LIMIT / NS));
        return;
      end
      wait_until($time + NS);
    end
  endtask

  localparam int RESET_WRITE = 0;
  localparam int RESET_READ = 1;
  localparam int STOP_WRITE = 2;
  localparam int STOP_READ = 3;
  localparam int START_WRITE = 4;
  localparam int START_READ = 5;

  typedef struct {
    longint at;
    int     action;
    int     edges;
  } step_t;

  step_t steps[$];

  function automatic void add_step(longint at, int action, int edges);
    step_t step;
    int    index;
    step.at = at < 0 ? 0 : at;
    step.action = action;
    step.edges = edges;
    index = 0;
    while (index < steps.size() && steps[index].at <= step.at) index++;
    steps.insert(index, step);
  endfunction

  function automatic void add_reset(bit write_side, longint at);
    if (write_side) add_step(at, RESET_WRITE, control_draws.between(4, 8));
    else add_step(at, RESET_READ, control_draws.between(4, 24));
  endfunction

  task automatic run_steps();
    longint base;
    base = $time;
    while (steps.size() > 0) begin
      step_t step;
      step = steps.pop_front();
      wait_until(base + step.at);
      case (step.action)
        RESET_WRITE: if (write_reset_hold < step.edges) write_reset_hold = step.edges;
        RESET_READ: if (read_reset_hold < step.edges) read_reset_hold = step.edges;
        STOP_WRITE: stop_clock(1'b1);
        STOP_READ: stop_clock(1'b0);
        START_WRITE: start_clock(1'b1, $time);
        START_READ: start_clock(1'b0, $time);
        default: ;
      endcase
    end
    start_clock(1'b1, $time);
    start_clock(1'b0, $time);
  endtask

  // path classes of the crossings: a spread of each change over the bound, each bit at either
  // extreme for the case, and the extremes that favour one kind of crossing, told apart by STAGES
  function automatic sync_mode_t pick_sync_mode();
    int draw;
    draw = control_draws.below(100);
    if (draw < 35) return SYNC_SPREAD;
    if (draw < 60) return SYNC_EXTREMES;
    if (draw < 90) return SYNC_LEVELS_LATE;
    return SYNC_POINTERS_LATE;
  endfunction

  task automatic random_case();
    int     kind;
    int     stops;
    longint first;
    longint again;
    int     write_choices[5] = '{0, 25, 50, 90, 100};
    int     read_choices[5] = '{0, 10, 40, 80, 100};

    case_number++;
    kind = control_draws.below(8);
    sync_case++;
    sync_mode = pick_sync_mode();
    write_percent = write_choices[control_draws.below(5)];
    read_percent = read_choices[control_draws.below(5)];
    first = control_draws.between(0, 4 * NS);
    again = first + control_draws.between(0, 100 * NS);
    case (kind)
      0: begin case_label = "write reset"; add_reset(1'b1, first); end
      1: begin case_label = "read reset"; add_reset(1'b0, first); end
      2: begin case_label = "joint reset"; add_reset(1'b1, first); add_reset(1'b0, first); end
      3: begin case_label = "write then read reset"; add_reset(1'b1, first); add_reset(1'b0, again); end
      4: begin case_label = "read then write reset"; add_reset(1'b0, first); add_reset(1'b1, again); end
      5: begin case_label = "write reset twice"; add_reset(1'b1, first); add_reset(1'b1, again); end
      6: begin case_label = "read reset twice"; add_reset(1'b0, first); add_reset(1'b0, again); end
      default: case_label = "no reset";
    endcase
    if (control_draws.percent(25)) begin
      case_label = {case_label, ", third reset"};
      add_reset(control_draws.below(2), first + control_draws.between(0, 150 * NS));
    end

    // clock stops around the resets
    stops = control_draws.below(3);
    if (kind == 7) stops++;
    repeat (stops) begin
      longint stop_at;
      bit     write_side;
      write_side = control_draws.below(2);
      stop_at = first + control_draws.between(-20 * NS, 120 * NS);
      add_step(stop_at, write_side ? STOP_WRITE : STOP_READ, 0);
      add_step(stop_at + control_draws.between(1 * NS, 120 * NS), write_side ? START_WRITE : START_READ, 0);
      case_label = {case_label, write_side ? ", write clock stop" : ", read clock stop"};
    end

    case (sync_mode)
      SYNC_SPREAD: case_label = {case_label, ", paths spread"};
      SYNC_EXTREMES: case_label = {case_label, ", paths at extremes"};
      SYNC_LEVELS_LATE: case_label = {case_label, ", flush bits late"};
      default: case_label = {case_label, ", pointers late"};
    endcase

    run_steps();
    wait_quiet();
    wait_write_edges(control_draws.between(2, 60));
  endtask

  // release 1.2's exact edges, with both clocks running at a new phase
  task automatic exact_case(bit write_side);
    case_number++;
    exact_cases_run++;
    case_label = write_side ? "exact edges of a write reset" : "exact edges of a read reset";
    write_percent = 50;
    read_percent = 50;
    stop_clock(1'b0);
    start_clock(1'b0, $time + control_draws.between(0, WRITE_PERIOD));
    wait_quiet();
    wait_write_edges(4);
    if (write_side) begin
      write_reset_k = -1;
      exact_write_pending = 1'b1;
      write_reset_hold = control_draws.between(4, 7);
      wait (!exact_write_pending);
    end else begin
      read_reset_k = -1;
      exact_read_pending = 1'b1;
      read_reset_hold = control_draws.between(4, 12);
      wait (!exact_read_pending);
    end
    wait_until($time);
    wait_quiet();
  endtask

  // Both resets start at one instant for four edges, so the read side leaves its reset first and
  // answers the write side. The read clock stops at its first edge after write edge k + stop_edge,
  // where the write side's request falls (k + 2 in release 1.1, k + 5 in release 1.2). It gives
  // two edges after the write side's last edge in the second reset and restarts two write edges
  // later, phase eighths into that write period.
  task automatic stale_ack_case(int stop_edge, int lead, int phase);
    longint joint_k;
    longint second_k;
    longint restart_edge;
    case_number++;
    stale_cases_run++;
    case_label = $sformatf({"stale acknowledge, read clock stopped after write edge k + %0d, write reset at edge k + %0d, ",
                            "read clock restarted %0d/8 into a write period"}, stop_edge, lead, phase);
    write_percent = 100;
    read_percent = 100;
    wait_quiet();
    wait_write_edges(4);

    // joint reset
    write_reset_k = -1;
    write_reset_hold = 4;
    read_reset_hold = 4;
    wait (write_reset_k >= 0);
    joint_k = write_reset_k;

    // read clock stop and the write reset alone
    fork
      begin
        wait (write_edges >= joint_k + stop_edge);
        @(posedge read_clk);
        stop_clock(1'b0);
      end
      begin
        wait (write_edges >= joint_k + lead - 1);
        wait_until($time);
        write_reset_hold = 4;
      end
    join
    wait (write_reset_k > joint_k);
    second_k = write_reset_k;
    answer_pending = 1'b1;

    // two read edges, then the late restart
    wait (write_edges >= second_k + 1);
    wait_until($time);
    start_clock(1'b0, $time);
    repeat (2) @(posedge read_clk);
    stop_clock(1'b0);
    restart_edge = write_edges + 2;
    wait (write_edges >= restart_edge);
    start_clock(1'b0, $time + phase * WRITE_PERIOD / 8);
    wait_quiet();
    wait_write_edges(40);
  endtask

  initial begin
    write_run first_run;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("exact_edges=%d", exact_edges));
    void'($value$plusargs("stale_ack=%d", stale_ack));
    void'($value$plusargs("print_limit=%d", PRINT_LIMIT));
    $timeformat(-9, 3, " ns", 0);
    read_period = longint'(period_ns * NS);
    if (read_period % (2 * GRID) != 0) begin
      $display("ERROR core period %0.5f ns is off the bench's grid of %0d fs", period_ns, 2 * GRID);
      $finish;
    end
    $display("fifo bench: seed %0d, core period %0.5f ns, %0d random cases, exact edges %s, stale acknowledge %s", seed,
             period_ns, cases, exact_edges ? "on" : "off", stale_ack ? "on" : "off");

    control_draws = new(seed);
    write_draws = new(control_draws.next());
    read_draws = new(control_draws.next());
    sync_seed = control_draws.next();
    crossing_bound = read_period;
    sync_mode = SYNC_IDEAL;
    first_run = new(0);
    first_run.open = 1'b0;
    runs.push_back(first_run);

    // power-up with both resets asserted
    write_phase = free_start(control_draws.between(1, WRITE_PERIOD), 1'b1);
    write_clock_on = 1'b1;
    read_phase = free_start(control_draws.between(1, read_period), 1'b0);
    read_clock_on = 1'b1;
    wait_until(0);
    wait (write_reset_hold == 0 && read_reset_hold == 0 && write_rst === 1'b0 && read_rst === 1'b0);
    wait_until($time);
    write_entry_time = $time;
    read_entry_time = $time;
    seek_after = $time;
    read_high_seen = $time;
    write_high_seen = $time;
    read_high_until_write_edge = $time;
    write_high_until_read_edge = $time;
    checking = 1'b1;
    wait_quiet();

    if (exact_edges) begin
      repeat (EXACT_CASES) begin
        exact_case(1'b1);
        exact_case(1'b0);
      end
    end
    if (stale_ack) begin
      foreach (STALE_STOP_EDGES[stop]) begin
        for (int lead = 1; lead <= STALE_LEADS; lead++) begin
          for (int phase = 0; phase < STALE_PHASES; phase++) stale_ack_case(STALE_STOP_EDGES[stop], lead, phase);
        end
      end
    end

    repeat (cases) random_case();

    $display("fifo bench: %0d cases (%0d of exact edges, %0d of stale acknowledge), %0d words pushed, %0d taken, %0d refused as full, %0d changes resolved an edge late",
             case_number, exact_cases_run, stale_cases_run, pushes, pops, drops, sync_late_count);
    $display("flush bound: write side at most %0.3f ns after t0, least margin %0.2f write periods of %0.3f ns; read side at most %0.3f ns after t0, least margin %0.2f read periods of %0.3f ns",
             real'(write_longest_flush) / NS, real'(write_least_margin) / WRITE_PERIOD, real'(write_deadline() - bound_start) / NS,
             real'(read_longest_flush) / NS, real'(read_least_margin) / read_period, real'(read_deadline() - bound_start) / NS);
    $write("resets inside an open flush, by own periods since the last release:");
    foreach (reset_phase_bins[bin]) $write(" %0d", reset_phase_bins[bin]);
    $display("");
    if (failures == 0) begin
      $display("FIFO BENCH PASS: %0d cases", case_number);
    end else begin
      $display("first failing case: %0d", first_failed_case);
      $display("FIFO BENCH FAIL: %0d of %0d cases failed, %0d errors", failed_cases, case_number, failures);
    end
    $finish;
  end

endmodule
