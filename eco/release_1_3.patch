diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 3f465f3..489d5f4 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -67,6 +67,7 @@ module register_port (
 
   access_state_t state;
   logic          commit_idle;
+  logic          commit_settled;
   logic          commit_send;
   logic          core_wants_settings;
   logic          access;
@@ -101,8 +102,10 @@ module register_port (
           end
         end
         COMMIT_SENT: begin
-          // a commit overtaken by a core reset waits until the core has taken the set again
-          if (commit_idle && !core_wants_settings) begin
+          // a commit overtaken by a core reset waits until the core has taken the set again, and
+          // the core's acknowledge counts only together with the settings request that it sent
+          // with it, once two register edges have seen both the same
+          if (commit_idle && !core_wants_settings && commit_settled) begin
             state <= RELEASE;
             reg_ack <= 1'b1;
           end
@@ -167,6 +170,7 @@ module register_port (
     .core_in_reset       (core_in_reset),
     .core_wants_settings (core_wants_settings),
     .core_pending        (core_pending),
+    .commit_settled      (commit_settled),
     .core_clk            (core_clk),
     .core_rst            (core_rst),
     .frame_start         (frame_start_event),
diff --git a/rtl/settings_transfer.sv b/rtl/settings_transfer.sv
index 2f32740..ff82c3c 100644
--- a/rtl/settings_transfer.sv
+++ b/rtl/settings_transfer.sv
@@ -12,6 +12,7 @@ module settings_transfer #(
   output logic             core_in_reset,
   output logic             core_wants_settings,
   output logic             core_pending,
+  output logic             commit_settled,
 
   input  logic             core_clk,
   input  logic             core_rst,
@@ -22,22 +23,75 @@ module settings_transfer #(
 );
 
   // register side
+  // The core's acknowledge, settings request, reset indication and pending flag can change on one
+  // core edge, and each crosses through its own synchronizer, so one register edge can see some of
+  // them changed and the others not. The register side therefore uses them only when two successive
+  // register edges have seen the same four values (core_view_stable), and shows the reset
+  // indication and the pending flag from the last pair that agreed.
   logic             commit_toggle;
   logic             commit_ack_sync;
+  logic             core_held_sync;
+  logic             settings_wanted_sync;
+  logic             pending_valid_sync;
+  logic [3:0]       core_view_now;
+  logic [3:0]       core_view_last;
+  logic             core_view_stable;
+  logic             core_in_reset_view;
+  logic             core_pending_view;
   logic             handshake_open;
   logic             resend;
   logic [WIDTH-1:0] transfer;
 
+  assign core_view_now = {pending_valid_sync, settings_wanted_sync, core_held_sync, commit_ack_sync};
+  assign core_view_stable = core_view_now == core_view_last;
+
+  always_ff @(posedge reg_clk) begin
+    core_view_last <= core_view_now;
+    if (core_view_stable) begin
+      core_in_reset_view <= core_held_sync;
+      core_pending_view <= pending_valid_sync;
+    end
+  end
+
+  assign core_in_reset = core_in_reset_view;
+  assign core_pending = core_pending_view;
+  assign core_wants_settings = settings_wanted_sync;
+  assign commit_settled = core_view_stable;
   assign handshake_open = commit_toggle ^ commit_ack_sync;
   assign commit_idle = ~handshake_open;
-  assign resend = core_wants_settings & ~core_in_reset & ~handshake_open & ~commit_send;
+  assign resend = core_view_stable & settings_wanted_sync & ~core_held_sync & ~handshake_open & ~commit_send;
+
+  // Core release. After its reset the core waits until it has seen core_release low and then high.
+  // The register side follows the core's answer (release_seen) with core_release, but raises it
+  // only outside its own reset, and core_release keeps its value through a register reset. The
+  // register side has therefore released the core since the core's reset began exactly when
+  // core_release and the synchronized answer are both high, and that knowledge survives a
+  // register reset. From power-up the answer is low while the core is in reset, which clears
+  // core_release whatever its power-up value.
+  logic core_release;
+  logic release_seen_sync;
+  logic core_released;
+
+  assign core_released = core_release & release_seen_sync;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      core_release <= core_release & release_seen_sync;
+    end else begin
+      core_release <= release_seen_sync;
+    end
+  end
 
-  // A register reset closes the handshake by copying the core's acknowledge, so no commit is left
-  // open and none is made up. The transfer register survives it, unless the register side sees
-  // the core in reset, as when both domains are reset together.
+  // A register reset that finds the core released leaves the commit toggle and the transfer
+  // register alone, so an open handshake stays open and the core still takes the set. One that
+  // finds the core not released since its reset began is a joint reset: the core is held and
+  // takes nothing, so the transfer register returns to the reset values and the toggle to 0, which
+  // the core adopts when it is released.
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
-      commit_toggle <= commit_ack_sync;
+      if (!core_released) begin
+        commit_toggle <= 1'b0;
+      end
     end else if ((commit_send || resend) && !handshake_open) begin
       commit_toggle <= ~commit_toggle;
     end
@@ -45,7 +99,7 @@ module settings_transfer #(
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
-      if (core_in_reset && !handshake_open) begin
+      if (!core_released) begin
         transfer <= DEFAULTS;
       end
     end else if (commit_send && !handshake_open) begin
@@ -53,26 +107,17 @@ module settings_transfer #(
     end
   end
 
-  assert property (@(posedge reg_clk) disable iff (reg_rst) handshake_open |=> $stable(transfer));
-
-  // The acknowledge stays low through a register reset, so a reset of both domains always finds
-  // the core in reset and returns the transfer register to its defaults.
-  logic reset_ack;
-
-  always_ff @(posedge reg_clk) begin
-    if (reg_rst) begin
-      reset_ack <= 1'b0;
-    end else begin
-      reset_ack <= core_in_reset;
-    end
-  end
+  // a joint reset loads the reset values while the handshake can still read open, since the core is
+  // held and takes nothing
+  assert property (@(posedge reg_clk) handshake_open && !(reg_rst && !core_released) |=> $stable(transfer));
 
   // core side
   logic             commit_sync;
   logic             commit_ack;
   logic             new_commit;
   logic             reset_held;
-  logic             reset_ack_sync;
+  logic             release_sync;
+  logic             release_seen;
   logic             settings_wanted;
   logic             pending_valid;
   logic [WIDTH-1:0] pending;
@@ -94,30 +139,36 @@ module settings_transfer #(
   sync_bit u_sync_reset_held (
     .clk (reg_clk),
     .d   (reset_held),
-    .q   (core_in_reset)
+    .q   (core_held_sync)
   );
 
-  sync_bit u_sync_reset_ack (
+  sync_bit u_sync_release (
     .clk (core_clk),
-    .d   (reset_ack),
-    .q   (reset_ack_sync)
+    .d   (core_release),
+    .q   (release_sync)
+  );
+
+  sync_bit u_sync_release_seen (
+    .clk (reg_clk),
+    .d   (release_seen),
+    .q   (release_seen_sync)
   );
 
   sync_bit u_sync_settings_wanted (
     .clk (reg_clk),
     .d   (settings_wanted),
-    .q   (core_wants_settings)
+    .q   (settings_wanted_sync)
   );
 
   sync_bit u_sync_pending (
     .clk (reg_clk),
     .d   (pending_valid),
-    .q   (core_pending)
+    .q   (pending_valid_sync)
   );
 
-  // After its own reset the core holds its reset indication until the register side has seen
-  // it, and takes no commit meanwhile. It then adopts the toggle as it stands, since its own
-  // acknowledge was reset and a stale difference is no commit. The register side sends the
+  // After its own reset the core holds its reset indication and takes no commit until it has seen
+  // core_release low (release_seen) and then high. It then adopts the toggle as it stands, since
+  // its own acknowledge was reset and a stale difference is no commit. The register side sends the
   // transfer register again once the indication has fallen.
   assign new_commit = (commit_sync ^ commit_ack) & ~reset_held;
 
@@ -138,12 +189,16 @@ module settings_transfer #(
     if (core_rst) begin
       commit_ack <= 1'b0;
       reset_held <= 1'b1;
+      release_seen <= 1'b0;
       settings_wanted <= 1'b1;
       pending_valid <= 1'b0;
       shadow_reload <= 1'b0;
       shadow_ready <= 1'b0;
     end else begin
-      if (reset_held && reset_ack_sync) begin
+      if (reset_held && !release_sync) begin
+        release_seen <= 1'b1;
+      end
+      if (reset_held && release_seen && release_sync) begin
         reset_held <= 1'b0;
         commit_ack <= commit_sync;
       end
diff --git a/tb/view_renderer_tb.sv b/tb/view_renderer_tb.sv
index 8411b4e..32d9ff8 100644
--- a/tb/view_renderer_tb.sv
+++ b/tb/view_renderer_tb.sv
@@ -1031,12 +1031,10 @@ module view_renderer_tb;
   // clocks running the port raises reg_ack at edge n + COMMIT_ACK_EDGES, the requester seeing it one falling edge
   // later. a core reset whose edge j + 2 comes m rising reg_clk edges after c lets the port acknowledge at that same
   // count of edges after c when m is TAKE_EDGES_REQUIRED or more, and otherwise after the resend, which is sent at
-  // edge r + RESEND_EDGE, r being the first register edge after j + 2. release 1.2 acts on the core's acknowledge
-  // alone, and sends the resend at the third register edge after the core leaves its hold, which is the third core
-  // edge after r + 2.
-  localparam int TAKE_EDGES_REQUIRED = 1;
-  localparam int COMMIT_ACK_EDGES = 3;
-  localparam int RESEND_EDGE = 5;
+  // edge r + RESEND_EDGE, r being the first register edge after j + 2.
+  localparam int TAKE_EDGES_REQUIRED = 2;
+  localparam int COMMIT_ACK_EDGES = 4;
+  localparam int RESEND_EDGE = 9;
 
   // both clocks running, the core released long before and the handshake closed
   task automatic commit_on_time(input bit expect_pending, input string what);
@@ -1811,8 +1809,10 @@ module view_renderer_tb;
       core_rst_n = 1'b0;
       cut_outstanding();
       video_stop_at = video_row_pixels + 100;
-      repeat (4) @(negedge reg_clk);
-      reg_read_word(ADDRESS_STATUS, data);
+      // the first read that shows both bits is sampled at r + 5, r being the first register edge after edge j + 2
+      repeat (3) @(posedge core_clk);
+      @(negedge core_clk);
+      status_read_at(core_hold_reg_edges + 6, data);
       if (data[STATUS_CORE_RESET] !== 1'b1 || data[STATUS_ABORTED] !== 1'b1)
         fail($sformatf("STATUS %08h during a core reset, core_in_reset and frame_aborted should be set", data));
       reg_write_word(ADDRESS_STATUS, 32'h1 << STATUS_ABORTED);
@@ -2845,16 +2845,16 @@ module view_renderer_tb;
 
   task automatic test_power_cycle();
     for (int phase = 0; phase < 4; phase++) power_cycle(phase);
-    register_reset_at_core_release(0, WORKLOAD * CASE_FRAMES + 1);
-    register_reset_at_core_release(1, WORKLOAD * CASE_FRAMES + 1);
+    for (int lag = 0; lag < 3; lag++) register_reset_at_core_release(lag, WORKLOAD * CASE_FRAMES + 1);
+    for (int first = -2; first <= 6; first++) register_reset_near_release(first, WORKLOAD * CASE_FRAMES + 1);
   endtask
 
-  // register resets as the core leaves reset
-  // the core is released at the first falling core_clk edge after falling reg_clk edge r, and the register side sees
-  // it in reset up to rising edge r + 1, which is release 1.0's timing. a register reset that falls at edge r - 1 is in
-  // force from edge r + 1 (j + 2) and returns the transfer register to the reset values. one that falls at edge r is
-  // in force from r + 2 and keeps the committed set. each case comes after a resend and one COMMIT. after an odd
-  // number of commits and resends the release keeps the set at r + 1 as well, because its handshake is still open.
+  // register resets as the core leaves a long reset
+  // core_in_reset reads 1 before falling reg_clk edge N1, and the core is released at the first falling core_clk edge
+  // after N1. core_release rises only outside a register reset, so one that falls at N0 or N1 is in force while the
+  // core is held and is joint whatever its length: the transfer register returns to the reset values. one that falls
+  // at N2 is in force from the fourth rising edge after N1, after the register side has raised core_release at the
+  // third, and keeps the committed set.
   task automatic register_reset_at_core_release(input int lag, input int slot);
     logic [31:0] data;
     int tries;
@@ -2874,23 +2874,22 @@ module view_renderer_tb;
     if (data[STATUS_CORE_RESET] !== 1'b1) fail("core_in_reset never read 1 during a core reset");
     repeat (4) @(negedge reg_clk);
 
-    if (lag == 0) begin
-      reg_rst_n = 1'b0;
-      @(negedge reg_clk);
-    end else begin
+    if (lag == 0) reg_rst_n = 1'b0;
+    @(negedge reg_clk);
+    if (lag == 1) reg_rst_n = 1'b0;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    if (lag == 2) begin
       @(negedge reg_clk);
       reg_rst_n = 1'b0;
     end
-    @(negedge core_clk);
-    core_rst_n = 1'b1;
-    repeat (3 + lag) @(negedge reg_clk);
+    repeat (lag == 0 ? 3 : 4) @(negedge reg_clk);
     reg_rst_n = 1'b1;
 
     // the resend has no acknowledge, so the frame start waits for it
     repeat (40) @(negedge reg_clk);
-    applied = (lag == 0) ? DEFAULT_SLOT : slot;
-    $display("register reset in force %0d reg_clk edges before the core is seen out of reset: settings slot %0d", 1 - lag,
-             applied);
+    applied = (lag <= 1) ? DEFAULT_SLOT : slot;
+    $display("register reset from falling edge N%0d, the core released after N1: settings slot %0d", lag, applied);
     check_status(0, -1, 0, 0, "after a register reset as the core leaves reset");
     reg_write_word(ADDRESS_STATUS, 32'h7);
     row = next_workload_row();
@@ -2903,6 +2902,59 @@ module view_renderer_tb;
     check_status(0, 0, 1, 0, "end of the register reset as the core leaves reset");
   endtask
 
+  // register resets around a four-cycle core reset
+  // core_rst_n falls just after register edge r - 1, so that r is the first register edge after core edge j + 2, and
+  // the register reset is in force at edges r + first to r + first + 3. one in force at any edge from r + 2 to r + 5
+  // is joint and returns the transfer register to the reset values. one in force only up to r + 1 acts before the
+  // register side has seen the core's reset, and one from r + 6 on after it has released the core, and both keep the
+  // committed set, which the core receives by the resend.
+  task automatic register_reset_near_release(input int first, input int slot);
+    int r;
+    int row;
+    int applied;
+    write_settings(slot);
+    commit_settings(1'b1);
+
+    r = reg_edge_count + 8;
+    fork
+      begin
+        until_reg_edge(r - 1);
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        cut_outstanding();
+        repeat (4) @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+      begin
+        until_reg_edge(r + first - 3);
+        @(negedge reg_clk);
+        reg_rst_n = 1'b0;
+        until_reg_edge(r + first + 1);
+        @(negedge reg_clk);
+        reg_rst_n = 1'b1;
+      end
+    join
+    if (core_hold_reg_edges + 1 != r)
+      fail($sformatf("core reset placed for register edge r = %0d took hold before edge %0d", r, core_hold_reg_edges + 1));
+
+    // the resend has no acknowledge, so the frame start waits for it
+    repeat (40) @(negedge reg_clk);
+    applied = (first + 3 >= 2 && first <= 5) ? DEFAULT_SLOT : slot;
+    $display("register reset in force at edges r %s %0d to r %s %0d of a four-cycle core reset: settings slot %0d",
+             first < 0 ? "-" : "+", first < 0 ? -first : first, first + 3 < 0 ? "-" : "+",
+             first + 3 < 0 ? -(first + 3) : first + 3, applied);
+    check_status(0, -1, 0, 0, "after a register reset around a core reset");
+    reg_write_word(ADDRESS_STATUS, 32'h7);
+    row = next_workload_row();
+    void'(expect_one_row(row, CORE_RESET_PIXELS, applied, COMPLETE));
+    send_workload_row(row, CORE_RESET_PIXELS, 1'b1);
+    video_idle(16);
+    send_closing_pixel();
+    wait_frames(frame_total);
+    drain(2000);
+    check_status(0, 0, 1, 0, "end of the register reset around a core reset");
+  endtask
+
   // frame starts soon after a core reset
   // the flush ends at the eighth video edge after core edge k + 2, but the resent set needs several register cycles to
   // arrive. frames that start in between must be rendered with the committed set. row 0 of each has a single pixel,
@@ -2953,6 +3005,41 @@ module view_renderer_tb;
       fail($sformatf("%s: input_overflow should stay %0d through a core reset", what, overflow));
   endtask
 
+  // STATUS around a four-cycle core reset
+  // with r the first register edge after core edge j + 2, core_in_reset reads 1 from a read sampled at r + 4 to one
+  // sampled at r + 9, and frame_aborted from a read sampled at r + 5
+  task automatic core_reset_status_edges();
+    int offsets [0:4];
+    int r;
+    bit in_reset;
+    bit aborted;
+    logic [31:0] data;
+    string line;
+    offsets = '{3, 4, 5, 9, 10};
+    line = "";
+    foreach (offsets[i]) begin
+      r = reg_edge_count + 4;
+      until_reg_edge(r - 1);
+      @(negedge core_clk);
+      core_rst_n = 1'b0;
+      repeat (4) @(negedge core_clk);
+      core_rst_n = 1'b1;
+      if (core_hold_reg_edges + 1 != r)
+        fail($sformatf("core reset placed for register edge r = %0d took hold before edge %0d", r, core_hold_reg_edges + 1));
+      status_read_at(r + offsets[i], data);
+      line = {line, $sformatf(" r + %0d:%08h", offsets[i], data)};
+      in_reset = offsets[i] >= 4 && offsets[i] <= 9;
+      aborted = offsets[i] >= 5;
+      if (data[STATUS_CORE_RESET] !== in_reset || data[STATUS_ABORTED] !== aborted)
+        fail($sformatf("STATUS %08h sampled at edge r + %0d of a core reset, core_in_reset should be %0d and frame_aborted %0d",
+                       data, offsets[i], in_reset, aborted));
+      repeat (40) @(negedge reg_clk);
+      reg_write_word(ADDRESS_STATUS, 32'h7);
+      check_status(0, 0, 0, 0, "after clearing frame_aborted");
+    end
+    $display("STATUS after a four-cycle core reset:%s", line);
+  endtask
+
   // input overflow across core resets
   // a core reset leaves input_overflow as it is, and the pixels that its flush drops do not set it. the rows have no
   // frame start or are not closed before the resets, so they give no pixel.
@@ -3058,6 +3145,7 @@ module view_renderer_tb;
       reg_write_word(ADDRESS_STATUS, 32'h7);
       check_status(0, 0, 0, 0, "after clearing frame_aborted");
     end
+    core_reset_status_edges();
     core_reset_overflow();
 
     // one frame done, then one overrun: the third short row finds its depth buffer held by the warp of the first
