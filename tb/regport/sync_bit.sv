module sync_bit
  import regport_bench_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);
  timeunit 1fs;
  timeprecision 1fs;

  // Each change of d reaches the first stage at the first receiving edge after it, or at random
  // one edge later, as a change that meets the edge can resolve. Changes keep their order. A
  // change older than one receiving period at an edge has settled and is never late, which
  // matters only after the receiving clock was stopped.
  logic [STAGES-1:0] stage;
  logic              taken;
  longint            edges;
  longint            last_edge_at = -1;
  longint            period;
  longint            last_due;
  longint            due_edge[$];
  longint            changed_at[$];
  logic              value[$];
  bit                late_flag[$];
  string             path;

  initial path = $sformatf("%m");

  always @(d) begin
    longint due;
    bit     late;
    late = sync_late(path);
    due = edges + (late ? 2 : 1);
    if (due < last_due) due = last_due;
    last_due = due;
    due_edge.push_back(due);
    changed_at.push_back($time);
    value.push_back(d);
    late_flag.push_back(late);
    sync_change_count++;
  end

  always @(posedge clk) begin
    if (last_edge_at >= 0 && (period == 0 || $time - last_edge_at < period)) period = $time - last_edge_at;
    last_edge_at = $time;
    edges++;
    while (due_edge.size() > 0 && (due_edge[0] <= edges || (period > 0 && $time - changed_at[0] > period))) begin
      taken = value[0];
      void'(due_edge.pop_front());
      void'(changed_at.pop_front());
      void'(value.pop_front());
      void'(late_flag.pop_front());
    end
    if (due_edge.size() > 0 && late_flag[0] && due_edge[0] == edges + 1) sync_late_count++;
    stage <= {stage[STAGES-2:0], taken};
  end

  assign q = stage[STAGES-1];

endmodule
