diff --git a/rtl/async_fifo.sv b/rtl/async_fifo.sv
index 6aba1f4..02bc7d3 100644
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -34,20 +34,36 @@ module async_fifo #(
   endfunction
 
   // flush handshake
-  // A reset on either side raises that side's request until the other side has acknowledged it.
-  // Each side holds its pointer at zero until requests and acknowledges have all fallen again. A
-  // request also falls when the other side requests a flush itself, since that side has then just
-  // cleared its own pointer. This lets two resets from power-up settle even while one side still
-  // samples the other before its reset has taken hold.
+  // A side that is reset raises its flushing level at once and holds it through its own handshake:
+  // it raises its request only after it has seen the other side's acknowledge low, drops the
+  // request when the acknowledge rises, and drops the level when the acknowledge has fallen again.
+  // A reset during the handshake starts it again from that first phase. The other side
+  // acknowledges while it sees the request. A side is in flush while its own level is high, while
+  // it sees the other side's level, or while its own acknowledge is high; only the level holds the
+  // other side, so a joint reset ends when both handshakes have ended. An acknowledge that is still
+  // high from an earlier handshake is never taken as an answer, because a new request waits for it
+  // to fall.
+  logic write_level;
   logic write_request;
+  logic write_answered;
   logic write_ack;
+  logic read_level;
   logic read_request;
+  logic read_answered;
   logic read_ack;
+  logic write_level_sync;
   logic write_request_sync;
   logic write_ack_sync;
+  logic read_level_sync;
   logic read_request_sync;
   logic read_ack_sync;
 
+  sync_bit u_sync_read_level (
+    .clk (write_clk),
+    .d   (read_level),
+    .q   (read_level_sync)
+  );
+
   sync_bit u_sync_read_request (
     .clk (write_clk),
     .d   (read_request),
@@ -60,6 +76,12 @@ module async_fifo #(
     .q   (read_ack_sync)
   );
 
+  sync_bit u_sync_write_level (
+    .clk (read_clk),
+    .d   (write_level),
+    .q   (write_level_sync)
+  );
+
   sync_bit u_sync_write_request (
     .clk (read_clk),
     .d   (write_request),
@@ -74,30 +96,64 @@ module async_fifo #(
 
   always_ff @(posedge write_clk) begin
     if (write_rst) begin
-      write_request <= 1'b1;
+      write_level <= 1'b1;
+      write_request <= 1'b0;
+      write_answered <= 1'b0;
       write_ack <= 1'b0;
     end else begin
-      write_request <= write_request & ~read_ack_sync & ~read_request_sync;
       write_ack <= read_request_sync;
+      if (write_level && !write_request && !write_answered && !read_ack_sync) begin
+        write_request <= 1'b1;
+      end
+      if (write_request && read_ack_sync) begin
+        write_request <= 1'b0;
+        write_answered <= 1'b1;
+      end
+      if (write_answered && !read_ack_sync) begin
+        write_answered <= 1'b0;
+        write_level <= 1'b0;
+      end
     end
   end
 
   always_ff @(posedge read_clk) begin
     if (read_rst) begin
-      read_request <= 1'b1;
+      read_level <= 1'b1;
+      read_request <= 1'b0;
+      read_answered <= 1'b0;
       read_ack <= 1'b0;
     end else begin
-      read_request <= read_request & ~write_ack_sync & ~write_request_sync;
       read_ack <= write_request_sync;
+      if (read_level && !read_request && !read_answered && !write_ack_sync) begin
+        read_request <= 1'b1;
+      end
+      if (read_request && write_ack_sync) begin
+        read_request <= 1'b0;
+        read_answered <= 1'b1;
+      end
+      if (read_answered && !write_ack_sync) begin
+        read_answered <= 1'b0;
+        read_level <= 1'b0;
+      end
     end
   end
 
-  assign write_flushing = write_rst | write_request | write_ack | read_request_sync | read_ack_sync;
-  assign read_flushing = read_rst | read_request | read_ack | write_request_sync | write_ack_sync;
+  // Each side holds its pointer at zero while it is in flush, but not in the first edge of its own
+  // reset: its level rises at that edge and its pointer is cleared one edge later, so the other
+  // side sees the level a whole period of this side's clock before the cleared pointer. The reset
+  // itself still stops pushes and pops at once.
+  logic write_clear;
+  logic read_clear;
+
+  assign write_clear = write_level | read_level_sync | write_ack;
+  assign read_clear = read_level | write_level_sync | read_ack;
+  assign write_flushing = write_rst | write_clear;
+  assign read_flushing = read_rst | read_clear;
 
   // pointers
-  // The pointers cross through three stages and the flush signals through two, so that a pointer
-  // cleared by a reset is never seen before the flush request that explains it.
+  // The pointers cross through three stages and the flushing levels through two, and a reset
+  // clears its side's pointer one edge after it raises the level, so that a cleared pointer is
+  // never seen before the level that explains it.
   logic [3:0] write_pointer;
   logic [3:0] write_gray;
   logic [3:0] write_gray_sync;
@@ -134,7 +190,7 @@ module async_fifo #(
   assign write_pointer_next = write_pointer + 4'd1;
 
   always_ff @(posedge write_clk) begin
-    if (write_flushing) begin
+    if (write_clear) begin
       write_pointer <= '0;
       write_gray <= '0;
     end else if (push) begin
@@ -150,7 +206,9 @@ module async_fifo #(
   end
 
   // storage
-  // Each word has its own clock gate, since a word is written once every eight pixels.
+  // Each word has its own clock gate, since a word is written once every eight pixels. The words
+  // hold data only, so the reset stays out of their enables: loading them at a reset would
+  // overwrite words that the read side can still pop before it sees the flush.
   logic [WIDTH-1:0] storage [DEPTH];
 
   for (genvar word = 0; word < DEPTH; word++) begin : g_word
@@ -158,7 +216,7 @@ module async_fifo #(
     logic             word_clk;
     logic [WIDTH-1:0] word_data;
 
-    assign word_enable = (push & (write_pointer[2:0] == 3'(word))) | write_rst;
+    assign word_enable = push & (write_pointer[2:0] == 3'(word));
 
     clock_gate u_word_gate (
       .clk         (write_clk),
@@ -186,7 +244,7 @@ module async_fifo #(
   assign read_count = from_gray(write_gray_sync) - read_pointer;
 
   always_ff @(posedge read_clk) begin
-    if (read_flushing) begin
+    if (read_clear) begin
       read_pointer <= '0;
       read_gray <= '0;
     end else if (pop) begin
diff --git a/tb/view_renderer_tb.sv b/tb/view_renderer_tb.sv
index 2c6d32c..8411b4e 100644
--- a/tb/view_renderer_tb.sv
+++ b/tb/view_renderer_tb.sv
@@ -291,8 +291,8 @@ module view_renderer_tb;
   endfunction
 
   // exact cycle counts
-  // a few items check exact cycle counts, which are the RTL's own timing, measured on it at each core period listed
-  // here, and not figures of the specification. at a period with no measured counts those items fail.
+  // a few items check exact cycle counts, which are the RTL's own timing, measured on release 1.2's RTL at each core
+  // period listed here, and not figures of the specification. at a period with no measured counts those items fail.
   localparam int TIMED_PERIODS = 2;
   localparam int TIMED_PERIOD_FS [TIMED_PERIODS] = '{962000, 841750};
 
@@ -917,6 +917,15 @@ module view_renderer_tb;
     while (check_frame < count) @(check_frame);
   endtask
 
+  // a frame that never comes fails here rather than at the watchdog
+  task automatic wait_frames_within(input int count, input real limit_ns, input string what);
+    real deadline;
+    deadline = $realtime + limit_ns;
+    while (check_frame < count && $realtime < deadline) #10.0;
+    if (check_frame < count)
+      fail($sformatf("%s: %0d of %0d expected frames ended within %0.0f ns", what, check_frame, count, limit_ns));
+  endtask
+
   task automatic drain(input int cycles);
     repeat (cycles) @(negedge core_clk);
   endtask
@@ -1022,7 +1031,7 @@ module view_renderer_tb;
   // clocks running the port raises reg_ack at edge n + COMMIT_ACK_EDGES, the requester seeing it one falling edge
   // later. a core reset whose edge j + 2 comes m rising reg_clk edges after c lets the port acknowledge at that same
   // count of edges after c when m is TAKE_EDGES_REQUIRED or more, and otherwise after the resend, which is sent at
-  // edge r + RESEND_EDGE, r being the first register edge after j + 2. release 1.1 acts on the core's acknowledge
+  // edge r + RESEND_EDGE, r being the first register edge after j + 2. release 1.2 acts on the core's acknowledge
   // alone, and sends the resend at the third register edge after the core leaves its hold, which is the third core
   // edge after r + 2.
   localparam int TAKE_EDGES_REQUIRED = 1;
@@ -1763,12 +1772,17 @@ module view_renderer_tb;
   localparam int CORE_AFTER_COMMIT = 11;
   localparam int CORE_FIRST_FRAME = 12;
 
+  // the read side raises its flush request at core edge k + 2, the first out of reset, and the first video edge that
+  // accepts a pixel is the ninth after that core edge, as the specification derives it for release 1.2
+  localparam int CORE_FIRST_ACCEPT = 9;
+
   int core_slot = 0;
 
   task automatic core_reset_action(input int kind);
     real release_time;
     int acks_before;
     logic [31:0] data;
+    logic [39:0] probe;
 
     if (kind < CORE_PHASES_MAX) begin
       @(posedge video_clk);
@@ -1838,10 +1852,14 @@ module view_renderer_tb;
       video_stop_at = video_row_pixels + 1;
       pulse_core_reset(4);
       cut_outstanding();
-      // edges k and k + 1 are the core's last in reset, and the flush completes within eight video edges after them.
-      // the frame start goes out at the next falling edge, so that the ninth video edge samples it.
-      repeat (2) @(posedge core_clk);
-      repeat (8) @(posedge video_clk);
+      // a frame start sampled one video edge before the first accepting one is lost, and the row that follows goes out
+      // at the next falling edge, so that the first accepting edge samples its frame start. were the probe taken, it
+      // would be rendered as a frame of its own, which no expected frame matches.
+      probe = video_memory[case_row_start[WORKLOAD][0] + 500];
+      probe[39:38] = 2'b11;
+      repeat (3) @(posedge core_clk);
+      repeat (CORE_FIRST_ACCEPT - 2) @(posedge video_clk);
+      video_send(probe);
     end
   endtask
 
@@ -1905,13 +1923,17 @@ module view_renderer_tb;
     for (int kind = 0; kind < core_phases(); kind++) core_reset_run(kind);
     for (int kind = CORE_STALL; kind <= CORE_FIRST_FRAME; kind++) core_reset_run(kind);
     send_closing_pixel();
-    wait_frames(frame_total);
+    wait_frames_within(frame_total, 40000.0, "frame start at the first accepting video edge after a core reset");
     drain(2000);
     check_status(0, 0, 1, 0, "end of the core resets");
     reg_expect(ADDRESS_FRAME_COUNT, 1, 32'hFFFF_FFFF, "FRAME_COUNT at the end");
   endtask
 
   // video resets
+  // the first video edge that accepts a pixel after a video reset with core_clk running, edge k + 9 as the
+  // specification derives it for release 1.2. releases 1.0 and 1.1 accept from edge k + 5.
+  localparam int VIDEO_FIRST_ACCEPT = 9;
+
   task automatic pulse_video_reset();
     @(negedge video_clk);
     loss_video_reset();
@@ -2030,14 +2052,14 @@ module view_renderer_tb;
     video_reset_after_loss(17.0, 1);
     video_reset_after_loss(5.0, 0);
 
-    // frame start at edges k to k + 5 after the release. the flush handshake ends at edge k + 4, so only edge k + 5
-    // accepts. the short rows are 700 clocks apart, because a row that arrives within the warp of the row before it
-    // finds that depth buffer held.
-    for (int lead = 0; lead < 6; lead++) begin
+    // frame start at edges k to k + VIDEO_FIRST_ACCEPT after the release, of which only the last accepts. the write
+    // side drops its level at edge k + 8, once it has seen the core's acknowledge rise and fall. the short rows are 700
+    // clocks apart, because a row that arrives within the warp of the row before it finds that depth buffer held.
+    for (int lead = 0; lead <= VIDEO_FIRST_ACCEPT; lead++) begin
       if (lead > 0) wait_frames(frame_total);
       row_x = next_workload_row();
       row_y = next_workload_row();
-      if (lead == 5) void'(expect_one_row(row_x, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
+      if (lead == VIDEO_FIRST_ACCEPT) void'(expect_one_row(row_x, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
       void'(expect_one_row(row_y, 64, WORKLOAD * CASE_FRAMES, COMPLETE));
       pulse_video_reset();
       if (lead > 0) video_idle(lead - 1);
@@ -2882,7 +2904,7 @@ module view_renderer_tb;
   endtask
 
   // frame starts soon after a core reset
-  // the flush ends within eight video edges after the release, but the resent set needs several register cycles to
+  // the flush ends at the eighth video edge after core edge k + 2, but the resent set needs several register cycles to
   // arrive. frames that start in between must be rendered with the committed set. row 0 of each has a single pixel,
   // so it is complete long before the set arrives.
   task automatic test_reset_settings();
@@ -2902,11 +2924,11 @@ module view_renderer_tb;
       model_use_row(1, case_row_start[WORKLOAD][rows[1]], SHORT_ROW_PIXELS);
       void'(expect_model_frame(slot, COMPLETE));
 
-      // same timing as the first-frame run of the core resets, then the lead in video edges
+      // the lead counts video edges from the first accepting one
       pulse_core_reset(4);
       cut_outstanding();
-      repeat (2) @(posedge core_clk);
-      repeat (8 + leads[i]) @(posedge video_clk);
+      repeat (3) @(posedge core_clk);
+      repeat (CORE_FIRST_ACCEPT - 1 + leads[i]) @(posedge video_clk);
       send_workload_row(rows[0], 1, 1'b1, 1'b0, 0);
       send_workload_row(rows[1], SHORT_ROW_PIXELS, 1'b0);
       video_idle(16);
@@ -2983,8 +3005,8 @@ module view_renderer_tb;
   // a full FIFO against the flush of a core reset
   // eight pixels fill the FIFO with the core clock stopped, the core reset is asserted and the clock restarts at the
   // falling video edge n0. the core logic is in reset from its third edge, before the next rising video edge v1, and
-  // its flush request reaches the write side after v2. a ninth pixel driven at n0 meets the full FIFO at v2, before
-  // the flush, and is reported. one driven a period later meets it at v3, in the flush, and is not.
+  // the flush that it raises at once reaches the write side after v2. a ninth pixel driven at n0 meets the full FIFO
+  // at v2, before the flush, and is reported. one driven a period later meets it at v3, in the flush, and is not.
   task automatic core_flush_against_loss(input bit late);
     int loss_edge;
     logic [31:0] word;
