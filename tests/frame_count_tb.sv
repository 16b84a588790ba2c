module frame_count_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam int WIDTH = 16;
  localparam longint PS = 1000;
  localparam longint DEST_PERIOD = 20_000 * PS;
  localparam longint DEST_FIRST_EDGE = DEST_PERIOD / 2;
  localparam longint RAMP_HALF = 5 * PS;
  localparam int FLUSH_EDGES = 4;
  localparam int INCREMENT = 0;
  localparam int WRAP = 1;
  localparam int RESET = 2;
  localparam int RESET_INCREMENT = 3;
  localparam int KINDS = 4;

  real         core_period_ns = 0.962;
  longint      core_period;
  longint      core_half;
  longint      step = 50 * PS;
  longint      aperture = 30 * PS;
  int unsigned late_percent = 50;
  int unsigned max_edges = 5;

  logic             source_clk = 1'b0;
  logic             source_rst = 1'b0;
  logic             source_increment = 1'b0;
  logic             dest_clk = 1'b0;
  logic [WIDTH-1:0] dest_count;

  gray_count_sync #(.WIDTH(WIDTH)) u_dut (
    .source_clk(source_clk),
    .source_rst(source_rst),
    .source_increment(source_increment),
    .dest_clk(dest_clk),
    .dest_count(dest_count)
  );

  always #(DEST_PERIOD / 2) dest_clk = ~dest_clk;

  function automatic longint edges_until(longint at);
    return at < DEST_FIRST_EDGE ? 0 : (at - DEST_FIRST_EDGE) / DEST_PERIOD + 1;
  endfunction

  function automatic longint edge_from(longint at);
    if (at <= DEST_FIRST_EDGE) return DEST_FIRST_EDGE;
    return DEST_FIRST_EDGE + (at - DEST_FIRST_EDGE + DEST_PERIOD - 1) / DEST_PERIOD * DEST_PERIOD;
  endfunction

  // synchronizer inputs
  // Every Gray bit reaches its synchronizer after its own delay. A change that lands within the
  // aperture before a destination edge is moved just past that edge at random, as a first stage that
  // resolves one edge late would take it. A change that lands on an edge is moved past it as well.
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] gray_seen;
  longint           bit_delay [WIDTH];
  longint           last_arrival [WIDTH];
  bit               direct = 1'b1;
  longint           change_time;
  longint           input_time;
  bit               change_late;
  logic [WIDTH-1:0] late_bits;
  int unsigned      late_count;

  for (genvar i = 0; i < WIDTH; i++) begin : g_input
    initial force u_dut.g_bit[i].u_sync_count.d = arrived[i];
  end

  always @(u_dut.count_gray) begin
    if (!direct) begin
      change_time = $time;
      input_time = $time;
      change_late = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (u_dut.count_gray[i] !== gray_seen[i]) begin
          longint arrival;
          longint edge_time;
          arrival = $time + bit_delay[i];
          if (arrival > input_time) input_time = arrival;
          edge_time = edge_from(arrival);
          if (edge_time == arrival) begin
            arrival = edge_time + PS;
          end else if (edge_time - arrival < aperture && $urandom_range(99) < late_percent) begin
            arrival = edge_time + PS;
            change_late = 1'b1;
            late_bits[i] = 1'b1;
            late_count++;
          end
          if (arrival <= last_arrival[i]) arrival = last_arrival[i] + 1;
          last_arrival[i] = arrival;
          arrived[i] <= #(arrival - $time) u_dut.count_gray[i];
        end
      end
    end
    gray_seen = u_dut.count_gray;
  end

  // samples
  // A sample is dest_count as the edge finds it, before the flops of that edge update it.
  logic [WIDTH-1:0] legal [$];
  int               legal_index;
  logic [WIDTH-1:0] final_gray;
  logic [WIDTH-1:0] samples [$];
  bit               checking;
  bit               awaiting;
  string            fault;
  longint           latency;
  longint           input_latency;
  longint           edge_count;
  longint           samples_checked;

  always @(posedge dest_clk) begin
    if (checking) begin
      int found;
      found = -1;
      samples.push_back(dest_count);
      samples_checked++;
      for (int k = legal_index; k < legal.size(); k++) begin
        if (found < 0 && legal[k] === dest_count) found = k;
      end
      if (found >= 0) begin
        legal_index = found;
      end else if (fault == "") begin
        fault = $sformatf("mixed value 0x%04h", dest_count);
        for (int k = 0; k < legal_index; k++) begin
          if (legal[k] === dest_count) fault = $sformatf("went back to 0x%04h", dest_count);
        end
      end
      if (awaiting && dest_count === legal[$] && u_dut.count_gray === final_gray) begin
        awaiting = 1'b0;
        latency = edges_until($time) - edges_until(change_time);
        input_latency = edges_until($time) - edges_until(input_time);
      end
    end
    edge_count++;
  end

  // step bookkeeping
  string       kind_name [KINDS] = '{"increment", "wrap", "reset", "reset then increment"};
  int unsigned kind_steps [KINDS];
  longint      kind_latency [KINDS][2];
  longint      figure_latency [2];
  longint      figure_input_latency [2];
  int unsigned failed_steps;
  int unsigned steps;
  int unsigned aimed_steps;

  task automatic wait_edges(longint count);
    longint target;
    target = edge_count + count;
    wait (edge_count >= target);
  endtask

  task automatic core_burst(longint first_edge, int edges, logic [15:0] reset_edges,
                            logic [15:0] increment_edges);
    #(first_edge - core_half - $time);
    for (int e = 0; e < edges; e++) begin
      source_rst = reset_edges[e];
      source_increment = increment_edges[e];
      #(core_half);
      source_clk = 1'b1;
      #(core_period - core_half);
      source_clk = 1'b0;
    end
    source_rst = 1'b0;
    source_increment = 1'b0;
  endtask

  // count up at ramp speed, unchecked, then let the synchronizers take the count directly
  task automatic ramp_to(logic [WIDTH-1:0] target);
    checking = 1'b0;
    direct = 1'b1;
    source_increment = 1'b1;
    for (int n = 0; u_dut.count !== target; n++) begin
      if (n > 1 << WIDTH) begin
        $display("ERROR count 0x%04h never reached 0x%04h", u_dut.count, target);
        $display("FRAME COUNT FAIL");
        $fatal(1, "count stuck");
      end
      #(RAMP_HALF) source_clk = 1'b1;
      #(RAMP_HALF) source_clk = 1'b0;
    end
    source_increment = 1'b0;
    arrived = u_dut.count_gray;
    gray_seen = u_dut.count_gray;
    direct = 1'b0;
    wait_edges(FLUSH_EDGES);
    legal = '{target};
    legal_index = 0;
    samples = {};
    fault = "";
    checking = 1'b1;
  endtask

  // Uniform delays put a change into the aperture only rarely. Where a destination edge follows the
  // change within one core period, one changing bit is therefore given a delay that lands it there.
  task automatic aim(longint change_at, logic [WIDTH-1:0] old_value, logic [WIDTH-1:0] new_value);
    logic [WIDTH-1:0] changing;
    longint           reach;
    longint           earliest;
    longint           latest;
    int               pick;

    changing = (old_value ^ (old_value >> 1)) ^ (new_value ^ (new_value >> 1));
    reach = edge_from(change_at + 1) - change_at;
    earliest = reach - aperture + PS;
    latest = reach - PS;
    if (earliest < 0) earliest = 0;
    if (latest > (core_period - 1) / PS * PS) latest = (core_period - 1) / PS * PS;
    if (changing == '0 || earliest > latest) return;
    pick = $urandom_range($countones(changing) - 1);
    for (int i = 0; i < WIDTH; i++) begin
      if (changing[i]) begin
        if (pick == 0) bit_delay[i] = longint'($urandom_range(latest / PS, earliest / PS)) * PS;
        pick--;
      end
    end
    aimed_steps++;
  endtask

  // one checked step, whose core edge change_edge of the burst falls at the phase after a destination edge
  task automatic run_step(int kind, int phase_step, int change_edge, int edges, logic [15:0] reset_edges,
                          logic [15:0] increment_edges, logic [WIDTH-1:0] values [$]);
    longint phase;
    longint change_at;
    string  delays;
    string  shown;

    phase = phase_step * step;
    change_at = edge_from($time + (change_edge + 2) * core_period) + phase;
    foreach (bit_delay[i]) bit_delay[i] = longint'($urandom_range((core_period - 1) / PS)) * PS;
    aim(change_at, values[0], values[1]);
    late_bits = '0;
    legal = values;
    legal_index = 0;
    samples = {};
    fault = "";
    final_gray = values[$] ^ (values[$] >> 1);
    awaiting = 1'b1;

    core_burst(change_at - change_edge * core_period, edges, reset_edges, increment_edges);
    wait (edge_count >= edges_until(change_time) + max_edges + 1);

    if (fault == "" && awaiting) begin
      fault = $sformatf("no 0x%04h within %0d edges", values[$], max_edges + 1);
    end else if (fault == "" && latency > max_edges) begin
      fault = $sformatf("0x%04h after %0d edges, limit %0d", values[$], latency, max_edges);
    end
    if (!awaiting) begin
      if (latency > kind_latency[kind][change_late]) kind_latency[kind][change_late] = latency;
      if (latency > figure_latency[change_late]) figure_latency[change_late] = latency;
      if (input_latency > figure_input_latency[change_late]) figure_input_latency[change_late] = input_latency;
    end
    kind_steps[kind]++;
    steps++;

    if (fault != "") begin
      failed_steps++;
      foreach (bit_delay[i]) delays = {delays, $sformatf(" %0d", bit_delay[i] / PS)};
      foreach (samples[i]) shown = {shown, $sformatf(" 0x%04h", samples[i])};
      $display("ERROR %s: %s from 0x%04h, step %0d phase %0d ps, core period %0d fs, delays of bits 0 to 15 (ps)%s, late bits 0x%04h, samples%s",
               fault, kind_name[kind], values[0], phase_step, phase / PS, core_period, delays, late_bits, shown);
    end

    legal = '{values[$]};
    legal_index = 0;
    samples = {};
    fault = "";
  endtask

  task automatic increment_step(int kind, int phase_step, logic [WIDTH-1:0] start);
    run_step(kind, phase_step, 2, 5, 16'h0000, 16'h0004, '{start, start + WIDTH'(1)});
  endtask

  task automatic reset_step(int phase_step, logic [WIDTH-1:0] start);
    run_step(RESET, phase_step, 2, 8, 16'h001c, 16'h0000, '{start, '0});
  endtask

  // the increment comes one to three core cycles after the reset is released
  task automatic reset_increment_step(int phase_step, logic [WIDTH-1:0] start);
    int gap;
    gap = $urandom_range(2);
    run_step(RESET_INCREMENT, phase_step, 2, 10, 16'h001c, 16'h0020 << gap, '{start, '0, WIDTH'(1)});
  endtask

  task automatic count_and_reset(int phase_step, logic [WIDTH-1:0] value);
    ramp_to(value - WIDTH'(1));
    increment_step(INCREMENT, phase_step, value - WIDTH'(1));
    reset_step(phase_step, value);
  endtask

  initial begin
    int phase_steps;

    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("max_edges=%d", max_edges));
    if ($value$plusargs("step_ps=%d", step)) step *= PS;
    if ($value$plusargs("aperture_ps=%d", aperture)) aperture *= PS;
    core_period = longint'(core_period_ns * 1.0e6);
    core_half = core_period / 2;
    phase_steps = DEST_PERIOD / step;
    $display("core period %0d fs, destination period %0d ps, %0d phase steps of %0d ps, aperture %0d ps, late %0d%%, limit %0d edges",
             core_period, DEST_PERIOD / PS, phase_steps, step / PS, aperture / PS, late_percent, max_edges);

    // power-up
    source_rst = 1'b1;
    repeat (4) begin
      #(RAMP_HALF) source_clk = 1'b1;
      #(RAMP_HALF) source_clk = 1'b0;
    end
    source_rst = 1'b0;
    ramp_to('0);

    for (int phase_step = 0; phase_step < phase_steps; phase_step++) begin
      count_and_reset(phase_step, 16'h0005);
      count_and_reset(phase_step, 16'haaaa);
      case (phase_step % 4)
        0: count_and_reset(phase_step, 16'h5555);
        1: count_and_reset(phase_step, 16'h7fff);
        2: begin
          ramp_to(16'hfffe);
          increment_step(INCREMENT, phase_step, 16'hfffe);
          increment_step(WRAP, phase_step, 16'hffff);
        end
        default: count_and_reset(phase_step, WIDTH'($urandom_range(16'hfffe, 2)));
      endcase
      ramp_to(16'h0005);
      reset_increment_step(phase_step, 16'h0005);
    end
    checking = 1'b0;

    foreach (kind_name[kind]) begin
      $display("%s: %0d steps, latency %0d edges, %0d with late resolution", kind_name[kind], kind_steps[kind],
               kind_latency[kind][0], kind_latency[kind][1]);
    end
    $display("%0d samples checked, %0d steps aimed at the aperture, %0d late resolutions, %0d of %0d steps failed",
             samples_checked, aimed_steps, late_count, failed_steps, steps);
    $display("FIGURE latency_edges %0d late %0d", figure_latency[0], figure_latency[1]);
    $display("FIGURE latency_edges_from_input %0d late %0d", figure_input_latency[0], figure_input_latency[1]);
    if (failed_steps == 0 && steps > 0 && samples_checked > 0 && late_count > 0) begin
      $display("FRAME COUNT PASS");
      $finish;
    end
    $display("FRAME COUNT FAIL");
    $fatal(1, "%0d of %0d steps failed", failed_steps, steps);
  end

endmodule
