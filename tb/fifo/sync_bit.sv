module sync_bit
  import fifo_bench_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);
  timeunit 1fs;
  timeprecision 1fs;

  // The model assumes what the constraints and the clock tree give a real crossing. Each change of
  // d reaches the first stage at most crossing_bound after its launching edge (the datapath-only
  // limit of one core period), and changes of one bit arrive in their order. The first stage's
  // clock comes up to crossing_skew early (the core tree's skew limit), which is taken as a later
  // arrival of the same amount, and the skew of either tree counts once per bit. A change that
  // arrives less than meta_window before the edge may resolve to the old value, and is then taken
  // one edge later. The second stage always sees a settled value.
  logic [STAGES-1:0] stage;
  logic              arrived;
  logic              arrived_before;
  logic              arrived_now;
  longint            arrived_at;
  longint            last_arrival;
  longint            offset;
  bit                slow;
  bit                spread;
  int                drawn_case = -1;
  draws              picks;
  string             path;

  initial path = $sformatf("%m");

  function automatic void draw_case();
    if (picks == null) picks = new(name_hash(path) ^ sync_seed);
    if (drawn_case == sync_case) return;
    drawn_case = sync_case;
    spread = 1'b0;
    case (sync_mode)
      SYNC_IDEAL: slow = 1'b0;
      SYNC_SPREAD: spread = 1'b1;
      SYNC_EXTREMES: slow = picks.below(2);
      SYNC_LEVELS_LATE: slow = STAGES == 2;
      SYNC_POINTERS_LATE: slow = STAGES != 2;
      default: slow = 1'b0;
    endcase
    if (sync_mode == SYNC_IDEAL) offset = 0;
    else if (spread) offset = picks.between(0, crossing_skew);
    else offset = slow ? crossing_skew : 0;
  endfunction

  always @(d) begin
    longint delay;
    longint arrival;
    draw_case();
    if (spread) delay = picks.between(0, crossing_bound);
    else delay = slow ? crossing_bound : 0;
    arrival = $time + delay + offset;
    if (arrival < last_arrival) arrival = last_arrival;
    last_arrival = arrival;
    arrived <= #(arrival - $time) d;
  end

  always @(arrived) begin
    arrived_before = arrived_now;
    arrived_now = arrived;
    arrived_at = $time;
  end

  always @(posedge clk) begin
    logic taken;
    taken = arrived;
    if (sync_mode != SYNC_IDEAL && $time - arrived_at < meta_window && !$isunknown(arrived_before) &&
        arrived_before !== arrived) begin
      draw_case();
      if (picks.next() & 1) begin
        taken = arrived_before;
        sync_late_count++;
      end
    end
    stage <= {stage[STAGES-2:0], taken};
  end

  assign q = stage[STAGES-1];

endmodule
