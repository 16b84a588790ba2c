Release 1.1: STATUS bit 3 (input_overflow) and its handshake from the video write side.
Applied by make to a copy of the frozen sources (make eco-source).

diff --git a/design.json b/design.json
index 373cff4..89691d0 100644
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/async_fifo.sv",
     "rtl/input_stage.sv",
     "rtl/event_sync.sv",
+    "rtl/event_handshake.sv",
     "rtl/gray_count_sync.sv",
     "rtl/settings_transfer.sv",
     "rtl/register_port.sv",
diff --git a/rtl/async_fifo.sv b/rtl/async_fifo.sv
index 3c02401..6aba1f4 100644
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -8,6 +8,7 @@ module async_fifo #(
   input  logic             write_valid,
   input  logic [WIDTH-1:0] write_data,
   output logic             write_flushing,
+  output logic             write_dropped,
 
   input  logic             read_clk,
   input  logic             read_rst,
@@ -129,6 +130,7 @@ module async_fifo #(
 
   assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
   assign push = write_valid & ~full & ~write_flushing;
+  assign write_dropped = write_valid & full & ~write_flushing;
   assign write_pointer_next = write_pointer + 4'd1;
 
   always_ff @(posedge write_clk) begin
diff --git a/rtl/event_handshake.sv b/rtl/event_handshake.sv
new file mode 100644
index 0000000..a057f59
--- /dev/null
+++ b/rtl/event_handshake.sv
@@ -0,0 +1,65 @@
+module event_handshake (
+  input  logic source_clk,
+  input  logic source_rst,
+  input  logic source_event,
+
+  input  logic dest_clk,
+  input  logic dest_rst,
+  output logic dest_pulse
+);
+
+  // source side
+  // The flag stays raised until the destination's copy of it comes back, so that events on adjacent
+  // source edges still give a level the slower destination clock can see. An event that arrives
+  // while a handshake is under way is kept as pending and raises the flag again once the copy has
+  // fallen.
+  logic source_flag;
+  logic source_pending;
+  logic flag_returned;
+  logic raise;
+
+  assign raise = (source_event | source_pending) & ~source_flag & ~flag_returned;
+
+  always_ff @(posedge source_clk) begin
+    if (source_rst) begin
+      source_flag <= 1'b0;
+      source_pending <= 1'b0;
+    end else begin
+      if (source_flag && flag_returned) begin
+        source_flag <= 1'b0;
+      end else if (raise) begin
+        source_flag <= 1'b1;
+      end
+      source_pending <= (source_event | source_pending) & ~raise;
+    end
+  end
+
+  // destination side
+  // Only a rising flag is an event, so a source reset that drops the flag reports nothing.
+  logic flag_sync;
+  logic flag_seen;
+
+  sync_bit u_sync_flag (
+    .clk (dest_clk),
+    .d   (source_flag),
+    .q   (flag_sync)
+  );
+
+  always_ff @(posedge dest_clk) begin
+    if (dest_rst) begin
+      flag_seen <= 1'b0;
+    end else begin
+      flag_seen <= flag_sync;
+    end
+  end
+
+  assign dest_pulse = flag_sync & ~flag_seen & ~dest_rst;
+
+  // return path
+  sync_bit u_sync_return (
+    .clk (source_clk),
+    .d   (flag_sync),
+    .q   (flag_returned)
+  );
+
+endmodule
diff --git a/rtl/files.f b/rtl/files.f
index d7fe2c1..aedd190 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -7,6 +7,7 @@ rtl/sram_256x128.sv
 rtl/async_fifo.sv
 rtl/input_stage.sv
 rtl/event_sync.sv
+rtl/event_handshake.sv
 rtl/gray_count_sync.sv
 rtl/settings_transfer.sv
 rtl/register_port.sv
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index 02a84b8..7f6e710 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -8,6 +8,7 @@ module input_stage (
   input  logic         video_line_start,
   input  logic [29:0]  video_rgb,
   input  logic [7:0]   video_depth,
+  output logic         video_overflow,
 
   input  logic         core_clk,
   input  logic         core_rst,
@@ -65,6 +66,7 @@ module input_stage (
     .write_valid    (capture_valid),
     .write_data     (capture_word),
     .write_flushing (video_flushing),
+    .write_dropped  (video_overflow),
     .read_clk       (core_clk),
     .read_rst       (core_rst),
     .read_valid     (pixel_valid),
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index fef457d..3f465f3 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -10,6 +10,10 @@ module register_port (
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
 
+  input  logic        video_clk,
+  input  logic        video_rst,
+  input  logic        video_overflow,
+
   input  logic        core_clk,
   input  logic        core_rst,
   input  logic        frame_start_event,
@@ -213,6 +217,17 @@ module register_port (
     .dest_pulse   (frame_done_pulse)
   );
 
+  logic input_overflow_pulse;
+
+  event_handshake u_input_overflow_sync (
+    .source_clk   (video_clk),
+    .source_rst   (video_rst),
+    .source_event (video_overflow),
+    .dest_clk     (reg_clk),
+    .dest_rst     (reg_rst),
+    .dest_pulse   (input_overflow_pulse)
+  );
+
   logic [15:0] frame_count;
 
   gray_count_sync #(
@@ -229,11 +244,11 @@ module register_port (
   // A core reset that overlaps the register reset is not reported as an aborted frame: the level
   // that shows the core in reset is ignored until it falls, when it was already high at the end of
   // the register reset.
-  logic [2:0] sticky;
-  logic [2:0] sticky_clear;
+  logic [3:0] sticky;
+  logic [3:0] sticky_clear;
   logic       joint_reset;
 
-  assign sticky_clear = (register_write && reg_addr == ADDR_STATUS) ? reg_wdata[2:0] : 3'd0;
+  assign sticky_clear = (register_write && reg_addr == ADDR_STATUS) ? reg_wdata[3:0] : 4'd0;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -250,6 +265,7 @@ module register_port (
       sticky[0] <= overrun_pulse | (sticky[0] & ~sticky_clear[0]);
       sticky[1] <= frame_aborted_pulse | (core_in_reset & ~joint_reset) | (sticky[1] & ~sticky_clear[1]);
       sticky[2] <= frame_done_pulse | (sticky[2] & ~sticky_clear[2]);
+      sticky[3] <= input_overflow_pulse | (sticky[3] & ~sticky_clear[3]);
     end
   end
 
@@ -269,7 +285,7 @@ module register_port (
       ADDR_PHASE: read_value[15:0] = phase;
       ADDR_VIEW_STEP: read_value[15:0] = view_step;
       ADDR_LINE_STEP: read_value[15:0] = line_step;
-      ADDR_STATUS: read_value = {22'd0, core_in_reset, core_pending, 5'd0, sticky};
+      ADDR_STATUS: read_value = {22'd0, core_in_reset, core_pending, 4'd0, sticky};
       ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
       ADDR_ID: read_value = ID;
       default: ;
diff --git a/rtl/view_renderer.sv b/rtl/view_renderer.sv
index b91c603..a18124f 100644
--- a/rtl/view_renderer.sv
+++ b/rtl/view_renderer.sv
@@ -61,6 +61,7 @@ module view_renderer #(
   logic        overrun_event;
   logic        frame_aborted_event;
   logic        frame_done_event;
+  logic        video_overflow;
   logic [63:0] set_gain;
   logic [7:0]  set_depth_zero;
   logic [3:0]  set_shift;
@@ -80,6 +81,9 @@ module view_renderer #(
     .reg_wdata           (reg_wdata),
     .reg_ack             (reg_ack),
     .reg_rdata           (reg_rdata),
+    .video_clk           (video_clk),
+    .video_rst           (video_rst),
+    .video_overflow      (video_overflow),
     .core_clk            (core_clk),
     .core_rst            (core_rst),
     .frame_start_event   (frame_start_event),
@@ -123,6 +127,7 @@ module view_renderer #(
     .video_line_start   (video_line_start),
     .video_rgb          (video_rgb),
     .video_depth        (video_depth),
+    .video_overflow     (video_overflow),
     .core_clk           (core_clk),
     .core_rst           (core_rst),
     .row_start          (row_start),
