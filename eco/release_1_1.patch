Release 1.1: STATUS bit 3 (input_overflow), its handshake from the video write side, and the
reference model, model tests and testbench that cover it. Applied by make to a copy of the frozen
sources (make eco-source).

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
diff --git a/model/view_renderer_model.py b/model/view_renderer_model.py
index 9113496..08b3ae2 100644
--- a/model/view_renderer_model.py
+++ b/model/view_renderer_model.py
@@ -216,3 +216,55 @@ def render_frame(rows, settings):
 def render(video_events, settings_per_frame=None):
     frames = assemble_frames(video_events)
     return [render_frame(rows, settings_for(settings_per_frame, f)) for f, rows in enumerate(frames)]
+
+
+# input overflow
+
+# With every row, blanking included, at least this long in video clocks, the FIFO cannot fill.
+SAFE_ROW_CLOCKS = 35
+
+
+# The model has no timing, so it can only say where a loss may fall: at the row start that follows a row
+# shorter than ROW_PIXELS and then a row of fewer than SAFE_ROW_CLOCKS clocks. That row start waits for the
+# padding of the short row, and the pixels that arrive meanwhile may find the FIFO full. Which of them are lost,
+# if any, depends on the clocks. The row of that start needs the depth buffer of the short row, which its warp
+# has not yet released, so the core drops it as an overrun unless it is past the frame's last row.
+def rows_at_risk(row_pixels, row_clocks):
+    return [
+        r for r in range(2, len(row_pixels))
+        if row_pixels[r - 2] < ROW_PIXELS and row_clocks[r - 1] < SAFE_ROW_CLOCKS
+    ]
+
+
+# A pixel with video_valid that was captured outside a flush and finds the FIFO full is lost and reported,
+# whatever row it belongs to. Pixels that the input stage drops after the FIFO are not.
+def overflow_event(video_valid, captured_in_flush, fifo_full):
+    return bool(video_valid and not captured_in_flush and fifo_full)
+
+
+STATUS_BITS = {"overrun": 0, "frame_aborted": 1, "frame_done": 2, "input_overflow": 3}
+STATUS_STICKY = 0xF
+STATUS_COMMIT_PENDING = 8
+STATUS_CORE_IN_RESET = 9
+
+
+# STATUS as the register side keeps it, one reg_clk edge per call to clock()
+class Status:
+    def __init__(self):
+        self.sticky = 0
+
+    # events of this edge set their bits, a STATUS write clears the bits written as 1, and a set wins
+    def clock(self, events=(), write=None):
+        set_bits = 0
+        for name in events:
+            set_bits |= 1 << STATUS_BITS[name]
+        clear_bits = (write & STATUS_STICKY) if write is not None else 0
+        self.sticky = set_bits | (self.sticky & ~clear_bits)
+
+    def read(self, commit_pending=False, core_in_reset=False):
+        return self.sticky | int(commit_pending) << STATUS_COMMIT_PENDING | int(core_in_reset) << STATUS_CORE_IN_RESET
+
+    # A core or video reset leaves the sticky bits alone and reports frame_aborted as an event. A video
+    # reset can take away an input_overflow report still in flight, but never sets the bit.
+    def register_reset(self):
+        self.sticky = 0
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
diff --git a/tb/view_renderer_tb.sv b/tb/view_renderer_tb.sv
index bc3ab5d..e324c87 100644
--- a/tb/view_renderer_tb.sv
+++ b/tb/view_renderer_tb.sv
@@ -39,8 +39,10 @@ module view_renderer_tb;
   localparam int STATUS_OVERRUN = 0;
   localparam int STATUS_ABORTED = 1;
   localparam int STATUS_DONE = 2;
+  localparam int STATUS_OVERFLOW = 3;
   localparam int STATUS_PENDING = 8;
   localparam int STATUS_CORE_RESET = 9;
+  localparam logic [31:0] STATUS_UNUSED = 32'hFFFF_FCF0;
 
   // settings slots: case frames at case * CASE_FRAMES + frame, then the bench's own
   localparam int SLOT_TOTAL = 64;
@@ -190,7 +192,12 @@ module view_renderer_tb;
     core_sync <= {core_sync[0], core_rst_n};
   end
 
+  int reg_edge_count = 0;
+  real reg_edge_time = 0.0;
+
   always @(posedge reg_clk) begin
+    reg_edge_count++;
+    reg_edge_time = $realtime;
     reg_reset_applied <= !reg_sync[1];
     if (!reg_sync[1]) reg_judged <= 1'b1;
     reg_sync <= {reg_sync[0], reg_rst_n};
@@ -814,10 +821,12 @@ module view_renderer_tb;
   // ordinary access is acknowledged at edge n and seen one falling edge later; the requester drops reg_req after
   // edge n + 1, and the next request is first sampled at edge n + 3.
   int ack_wait = 0;
+  int reg_sample_edge = 0;
 
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data,
                             input bit raise_now = 1'b0, input int ack_limit = 8);
     if (!raise_now) @(negedge reg_clk);
+    reg_sample_edge = reg_edge_count + 1;
     reg_req = 1'b1;
     reg_write = write;
     reg_addr = address;
@@ -835,6 +844,7 @@ module view_renderer_tb;
     end else begin
       commit_acks++;
     end
+    if (reg_ack === 1'b1 && address == ADDRESS_STATUS) overflow_access(write, data, read_data, reg_sample_edge);
     @(negedge reg_clk);
     reg_req = 1'b0;
     reg_write = 1'b0;
@@ -879,15 +889,105 @@ module view_renderer_tb;
     if (data[STATUS_PENDING] !== 1'b1) fail({what, ": commit_pending never read 1"});
   endtask
 
-  task automatic check_status(input int overrun, input int aborted, input int done, input int pending, input string what);
+  task automatic check_status(input int overrun, input int aborted, input int done, input int pending, input string what,
+                              input int overflow = 0);
     logic [31:0] data;
     reg_read_word(ADDRESS_STATUS, data);
     if (overrun >= 0 && data[STATUS_OVERRUN] !== overrun[0]) fail($sformatf("%s: STATUS %08h, overrun should be %0d", what, data, overrun));
     if (aborted >= 0 && data[STATUS_ABORTED] !== aborted[0]) fail($sformatf("%s: STATUS %08h, frame_aborted should be %0d", what, data, aborted));
     if (done >= 0 && data[STATUS_DONE] !== done[0]) fail($sformatf("%s: STATUS %08h, frame_done should be %0d", what, data, done));
     if (pending >= 0 && data[STATUS_PENDING] !== pending[0]) fail($sformatf("%s: STATUS %08h, commit_pending should be %0d", what, data, pending));
+    if (overflow >= 0 && data[STATUS_OVERFLOW] !== overflow[0]) fail($sformatf("%s: STATUS %08h, input_overflow should be %0d", what, data, overflow));
     if (data[STATUS_CORE_RESET] !== 1'b0) fail($sformatf("%s: STATUS %08h, core_in_reset should be 0", what, data));
-    if ((data & 32'hFFFF_FCF8) !== 32'h0) fail($sformatf("%s: STATUS %08h has unused bits set", what, data));
+    if ((data & STATUS_UNUSED) !== 32'h0) fail($sformatf("%s: STATUS %08h has unused bits set", what, data));
+  endtask
+
+  // the access whose request is first sampled at the given reg_clk edge
+  task automatic reg_access_at(input int sample_edge, input bit write, input logic [7:0] address, input logic [31:0] data,
+                               output logic [31:0] read_data);
+    read_data = 32'h0;
+    if (reg_edge_count >= sample_edge) begin
+      fail($sformatf("access to %02h planned for register edge %0d, now %0d", address, sample_edge, reg_edge_count));
+    end else begin
+      wait (reg_edge_count == sample_edge - 1);
+      if (reg_clk === 1'b1) @(negedge reg_clk);
+      reg_access(write, address, data, read_data, 1'b1);
+    end
+  endtask
+
+  task automatic wait_edge(input int edge_index);
+    if (reg_edge_count > edge_index) fail($sformatf("register edge %0d awaited at edge %0d", edge_index, reg_edge_count));
+    wait (reg_edge_count >= edge_index);
+  endtask
+
+  task automatic status_read_at(input int sample_edge, output logic [31:0] data);
+    reg_access_at(sample_edge, 1'b0, ADDRESS_STATUS, 32'h0, data);
+  endtask
+
+  task automatic status_clear_at(input int sample_edge, input logic [31:0] bits);
+    logic [31:0] ignored;
+    reg_access_at(sample_edge, 1'b1, ADDRESS_STATUS, bits, ignored);
+  endtask
+
+  // input overflow monitor
+  // each loss that the bench causes is known from its own driving, as the register edges before it. a STATUS read
+  // sampled five or more edges after a loss must show input_overflow, unless a clear of the bit or a reset that can
+  // take the report away came in between.
+  int loss_edges [$];
+  int loss_total = 0;
+  int loss_edge_last = 0;
+  real loss_time_last = 0.0;
+  int loss_reads_held = 0;
+  bit loss_explained = 1'b0;
+
+  function automatic void loss_keep_from(input int first_edge);
+    int kept [$];
+    foreach (loss_edges[i]) if (loss_edges[i] >= first_edge) kept.push_back(loss_edges[i]);
+    loss_edges = kept;
+  endfunction
+
+  // a video reset clears the flag, so losses whose report is not yet due may go unreported
+  function automatic void loss_video_reset();
+    int kept [$];
+    foreach (loss_edges[i]) if (loss_edges[i] + 5 <= reg_edge_count) kept.push_back(loss_edges[i]);
+    loss_edges = kept;
+  endfunction
+
+  function automatic void overflow_access(input bit write, input logic [31:0] wdata, input logic [31:0] rdata,
+                                          input int sample_edge);
+    int due;
+    if (write) begin
+      if (wdata[STATUS_OVERFLOW]) loss_keep_from(sample_edge);
+      return;
+    end
+    due = -1;
+    foreach (loss_edges[i]) if (sample_edge >= loss_edges[i] + 5 && (due < 0 || loss_edges[i] < due)) due = loss_edges[i];
+    if (due < 0) return;
+    loss_reads_held++;
+    if (rdata[STATUS_OVERFLOW] !== 1'b1)
+      fail($sformatf("STATUS %08h sampled %0d register edges after a loss, input_overflow should be set", rdata,
+                     sample_edge - due));
+  endfunction
+
+  // the loss instant is the second rising video edge after the falling edge that drives the first pixel to be lost
+  task automatic mark_loss(input int planned_edge);
+    fork
+      begin
+        @(posedge video_clk);
+        @(posedge video_clk);
+        loss_time_last = $realtime;
+        loss_edge_last = reg_edge_count;
+        loss_edges.push_back(reg_edge_count);
+        loss_total++;
+        if (!loss_explained) begin
+          $display("input overflow: the FIFO is drained by eight idle clocks and the core clock is stopped, so the FIFO takes");
+          $display("input overflow: eight pixels and the ninth, sampled at one video edge, meets it full at the next, the loss instant");
+          loss_explained = 1'b1;
+        end
+        if (planned_edge >= 0 && planned_edge != reg_edge_count)
+          fail($sformatf("loss after register edge %0d, planned after edge %0d", reg_edge_count, planned_edge));
+      end
+    join_none
   endtask
 
   // video driver
@@ -898,6 +998,8 @@ module view_renderer_tb;
   int video_frame_pixels = 0;
   int committed_frame = -1;
   real video_last_entry = 0.0;
+  int loss_at = -1;
+  int loss_lost = 1;
 
   task automatic video_drive(input logic [39:0] word);
     video_valid = 1'b1;
@@ -924,17 +1026,27 @@ module view_renderer_tb;
     end
   endtask
 
-  // a row of the bench's own frames; the first pixel can go out at the current falling edge
+  // a row of the bench's own frames; the first pixel can go out at the current falling edge. pixels past the 1,920th
+  // repeat the row.
   task automatic send_row(input int start, input int length, input bit frame_start, input bit now = 1'b0,
                           input int trail = 1);
     logic [39:0] word;
     video_row_pixels = 0;
     for (int i = 0; i < length && i < video_stop_at; i++) begin
-      word = video_memory[start + i];
+      word = video_memory[start + i % ROW_PIXELS];
       word[39] = frame_start && i == 0;
       word[38] = i == 0;
+      if (i == loss_at) begin
+        video_idle(8);
+        core_running = 1'b0;
+      end
       if (now && i == 0) video_drive(word);
       else video_send(word);
+      if (loss_at >= 0 && i == loss_at + 8) mark_loss(-1);
+      if (loss_at >= 0 && i == loss_at + 7 + loss_lost) begin
+        video_idle(2);
+        core_running = 1'b1;
+      end
       video_row_pixels = i + 1;
     end
     video_idle(trail);
@@ -950,6 +1062,84 @@ module view_renderer_tb;
     return core_pauses && row_pixel % 240 == 120 + row_pixel / 240;
   endfunction
 
+  // overflow bursts
+  // a burst drains the FIFO with idle clocks and stops the core clock, then sends eight pixels that the FIFO takes and
+  // the lost ones. with a phase of 0 or more the first loss lands that many ns after a reg_clk edge. the pixels carry
+  // no marker, so the core drops them whenever no row is open. the core clock stays stopped for the caller.
+  int burst_planned = 0;
+  int burst_edge = 0;
+  real burst_phase = 0.0;
+
+  function automatic real edge_phase(input real time_ns);
+    real period;
+    real offset;
+    period = 2.0 * REG_HALF;
+    offset = time_ns - reg_edge_time;
+    return offset - period * $floor(offset / period);
+  endfunction
+
+  function automatic int edge_before(input real time_ns);
+    return reg_edge_count + int'($floor((time_ns - reg_edge_time) / (2.0 * REG_HALF)));
+  endfunction
+
+  function automatic bit phase_near(input real time_ns, input real phase);
+    real distance;
+    distance = edge_phase(time_ns) - phase;
+    if (distance < 0.0) distance = -distance;
+    if (distance > REG_HALF) distance = 2.0 * REG_HALF - distance;
+    return distance < 1.0;
+  endfunction
+
+  int burst_done = 0;
+
+  // pixel 0 goes out at the falling edge after the lead, and pixel 8, lost, is sampled 8.5 periods later
+  task automatic overflow_burst(input int lost, input real phase, input int source, input int lead = 8);
+    logic [39:0] word;
+    real loss_time;
+    if (phase < 0.0) begin
+      video_idle(1);
+      loss_time = $realtime + 2.0 * VIDEO_HALF * (lead - 1) + 21.0 * VIDEO_HALF;
+      burst_edge = edge_before(loss_time);
+      burst_phase = edge_phase(loss_time);
+      burst_planned++;
+      video_idle(lead - 1);
+      core_running = 1'b0;
+    end else begin
+      video_idle(lead);
+      core_running = 1'b0;
+      while (!phase_near($realtime + 21.0 * VIDEO_HALF, phase)) @(negedge video_clk);
+      loss_time = $realtime + 21.0 * VIDEO_HALF;
+      burst_edge = edge_before(loss_time);
+      burst_phase = edge_phase(loss_time);
+      burst_planned++;
+    end
+
+    for (int i = 0; i < 8 + lost; i++) begin
+      word = video_memory[source + i];
+      word[39:38] = 2'b00;
+      video_send(word);
+      if (i == 8) mark_loss(burst_edge);
+    end
+    video_idle(1);
+    burst_done++;
+  endtask
+
+  // starts a burst and returns the register edges before its first loss once the burst has placed it
+  task automatic start_burst(input int lost, input real phase, input int source, output int loss_edge, input int lead = 8);
+    int planned;
+    planned = burst_planned;
+    fork
+      overflow_burst(lost, phase, source, lead);
+    join_none
+    wait (burst_planned == planned + 1);
+    loss_edge = burst_edge;
+  endtask
+
+  task automatic finish_burst();
+    wait (burst_done == burst_planned);
+    core_running = 1'b1;
+  endtask
+
   task automatic send_case_video(input int index, input int blanking);
     logic [39:0] word;
     int frame;
@@ -1165,10 +1355,132 @@ module view_renderer_tb;
 
   // the core clock stops while pixels arrive, and the FIFO must hold them all
   task automatic test_line_lengths();
+    test_overflow_bursts();
+    reg_write_word(ADDRESS_STATUS, 32'h1 << STATUS_OVERFLOW);
+    check_status(0, 0, 0, 0, "after the overflow bursts");
     core_pauses = 1'b1;
     run_case(LINE_LENGTHS, 16, COMPLETE);
     core_pauses = 1'b0;
     finish_case(LINE_LENGTHS, 0, 0);
+    test_short_rows();
+  endtask
+
+  // overflow bursts at ten phases
+  // bursts of two and four lost pixels must show input_overflow at the fifth register edge after the first loss. the
+  // later losses of a burst meet the handshake of the first and are held as pending, so after a clear at the fifth
+  // edge the bit comes back once for those bursts and never for a single loss. no row is open, so the core drops
+  // every pixel of the bursts.
+  task automatic test_overflow_bursts();
+    int sizes [0:4];
+    bit clears [0:4];
+    int source;
+    int loss_edge;
+    int back;
+    real phase;
+    string line;
+    logic [31:0] data;
+    sizes = '{2, 4, 1, 2, 4};
+    clears = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
+    source = case_row_start[LINE_LENGTHS][0];
+    for (int p = 0; p < 10; p++) begin
+      line = "";
+      for (int b = 0; b < 5; b++) begin
+        start_burst(sizes[b], 1.0 + 2.0 * p, source, loss_edge);
+        phase = burst_phase;
+        if (!clears[b]) begin
+          status_read_at(loss_edge + 5, data);
+          if (data[STATUS_OVERFLOW] !== 1'b1) fail($sformatf("burst of %0d: input_overflow not set at the fifth edge", sizes[b]));
+          status_clear_at(loss_edge + 8, 32'h1 << STATUS_OVERFLOW);
+          line = {line, $sformatf(" %0d:read", sizes[b])};
+        end else begin
+          status_clear_at(loss_edge + 5, 32'h1 << STATUS_OVERFLOW);
+          back = 0;
+          for (int offset = 8; offset <= 26; offset += 3) begin
+            status_read_at(loss_edge + offset, data);
+            if (data[STATUS_OVERFLOW] === 1'b1 && back == 0) back = offset;
+            if (data[STATUS_OVERFLOW] !== 1'b1 && back > 0)
+              fail($sformatf("burst of %0d: input_overflow set again at edge %0d and gone at %0d", sizes[b], back, offset));
+          end
+          if (sizes[b] == 1 && back > 0) fail($sformatf("single loss: input_overflow set again at edge %0d after a clear", back));
+          if (sizes[b] > 1 && back == 0) fail($sformatf("burst of %0d: the pending loss never set input_overflow again", sizes[b]));
+          line = {line, $sformatf(" %0d:back at %0d", sizes[b], back)};
+        end
+
+        // nothing is reported after the last loss has been
+        status_clear_at(loss_edge + 29, 32'h1 << STATUS_OVERFLOW);
+        status_read_at(loss_edge + 32, data);
+        if (data[STATUS_OVERFLOW] !== 1'b0) fail($sformatf("burst of %0d: input_overflow set long after the burst", sizes[b]));
+        finish_burst();
+      end
+      $display("overflow bursts at %0.3f ns after a reg_clk edge:%s", phase, line);
+    end
+    core_running = 1'b1;
+  endtask
+
+  // short rows in succession
+  // a row that closes short is padded while the next row arrives. when that row lasts fewer than 35 video clocks with
+  // its blanking, the line start after it waits for the padding and the FIFO fills behind it. the row of that line
+  // start needs the depth buffer of the first short row, which is still held, so the sequencer drops it as an overrun:
+  // the lost pixels belong to a dropped row. when that row starts a frame, the two short rows end the frame before it
+  // and are rendered as the model says. the bench cannot see when the FIFO fills, so the bit is read after the frame.
+  int short_cut_frame = -1;
+
+  task automatic short_rows(input int first_length, input int first_trail, input int second_length, input int second_trail,
+                            input bit next_frame, input int overflow, input string what);
+    int rows [0:2];
+    int frame;
+    for (int r = 0; r < 3; r++) rows[r] = case_row_start[LINE_LENGTHS][r];
+    model_row_count = 0;
+    model_use_row(0, rows[0], first_length);
+    model_use_row(1, rows[1], second_length);
+    frame = expect_model_frame(LINE_LENGTHS * CASE_FRAMES, next_frame ? COMPLETE : ABORTABLE);
+    send_row(rows[0], first_length, 1'b1, 1'b0, first_trail);
+    send_row(rows[1], second_length, 1'b0, 1'b0, second_trail);
+    send_row(rows[2], 40, next_frame, 1'b0, 16);
+    if (next_frame) begin
+      wait_frames(frame + 1);
+    end else begin
+      short_cut_frame = frame;
+    end
+    drain(3000);
+    check_status(1, 1, next_frame, 0, what, overflow);
+    reg_write_word(ADDRESS_STATUS, 32'hF);
+    $display("short rows of %0d and %0d clocks: %s, input_overflow %0d", first_length + first_trail,
+             second_length + second_trail, what, overflow);
+  endtask
+
+  task automatic test_short_rows();
+    int rows [0:1];
+    model_check(LINE_LENGTHS);
+
+    // the case's closing pixel leaves a row open, which the first short row would close and pad; a video reset drops it
+    pulse_video_reset();
+    video_idle(16);
+    drain(2000);
+    check_status(0, 1, -1, 0, "after the video reset before the short rows");
+    reg_write_word(ADDRESS_STATUS, 32'hF);
+    short_rows(1, 4, 31, 4, 1'b1, 0, "a short row followed by one of 35 clocks");
+    short_rows(30, 4, 12, 4, 1'b1, 1, "two short rows of 34 and 16 clocks");
+
+    // rows of 100 and 10 pixels with the next line start ten clocks after the second, as at rows 1078 to 1080; here the
+    // third row is row 2, which the sequencer drops as an overrun, and the frame is cut before its first pixel
+    short_rows(100, 1, 10, 0, 1'b0, 1, "rows of 100 and 10 pixels and a line start");
+
+    rows[0] = case_row_start[LINE_LENGTHS][0];
+    rows[1] = case_row_start[LINE_LENGTHS][1];
+    model_row_count = 0;
+    model_use_row(0, rows[1], 64);
+    void'(expect_model_frame(LINE_LENGTHS * CASE_FRAMES, COMPLETE));
+    send_row(rows[1], 64, 1'b1);
+    video_idle(16);
+    send_row(rows[0], 1, 1'b1);
+    video_idle(4);
+    wait_frames(frame_total);
+    drain(2000);
+    if (frame_seen[short_cut_frame] != 0)
+      fail($sformatf("the frame cut by the overrun gave %0d pixels, none expected", frame_seen[short_cut_frame]));
+    check_status(0, 0, 1, 0, "end of the short rows");
+    reg_expect(ADDRESS_FRAME_COUNT, frames_complete, 32'hFFFF_FFFF, "FRAME_COUNT after the short rows");
   endtask
 
   // bench frames from workload rows
@@ -1350,16 +1662,33 @@ module view_renderer_tb;
   // video resets
   task automatic pulse_video_reset();
     @(negedge video_clk);
+    loss_video_reset();
     video_rst_n = 1'b0;
     repeat (4) @(negedge video_clk);
     video_rst_n = 1'b1;
   endtask
 
+  // STATUS at the first register edge after the video logic leaves reset (after edge k + 1) and ten edges later
+  task automatic video_reset_reads(input string what);
+    logic [31:0] first;
+    logic [31:0] later;
+    @(posedge video_clk);
+    @(posedge video_clk);
+    status_read_at(reg_edge_count + 1, first);
+    status_read_at(reg_sample_edge + 10, later);
+    $display("%s: STATUS %08h at the first register edge after the video reset, %08h ten edges later", what, first, later);
+    if (first[STATUS_OVERFLOW] !== 1'b0 || later[STATUS_OVERFLOW] !== 1'b0) fail({what, ": input_overflow set by a video reset"});
+    if (later[STATUS_ABORTED] !== 1'b1) fail({what, ": frame_aborted not set ten edges after the video reset"});
+  endtask
+
   task automatic test_reset_video();
     int rows [0:2];
     int aborted;
     int row_x;
     int row_y;
+    int losses;
+    int loss_edge;
+    logic [31:0] data;
     prepare_model_run();
     write_settings(WORKLOAD * CASE_FRAMES);
     commit_settings(1'b1);
@@ -1379,20 +1708,49 @@ module view_renderer_tb;
     video_idle(16);
     send_workload_row(rows[1], ROW_PIXELS, 1'b0);
     video_idle(16);
+
+    // a pixel of the third row is lost and its bit cleared before the reset, which must not set it again
     video_row_pixels = 0;
+    loss_at = 100;
+    loss_lost = 1;
+    losses = loss_total;
     fork
       send_workload_row(rows[2], 1000, 1'b0);
       begin
+        wait (loss_total > losses);
+        loss_edge = loss_edge_last;
+        status_read_at(loss_edge + 5, data);
+        status_clear_at(loss_edge + 8, 32'h1 << STATUS_OVERFLOW);
+        status_read_at(loss_edge + 11, data);
+        if (data[STATUS_OVERFLOW] !== 1'b0) fail("input_overflow still set after its clear");
         wait (video_row_pixels >= 300);
         abort_mark = check_pixel;
         pulse_video_reset();
+        video_reset_reads("video reset in mid-frame after a cleared loss");
       end
     join
+    loss_at = -1;
     video_idle(16);
     check_status(0, 1, -1, -1, "after a video reset in mid-frame");
     reg_write_word(ADDRESS_STATUS, 32'h7);
     drain(3000);
 
+    // a loss still pending when a video reset comes. the reset is asserted at the first falling video edge after
+    // register edge E + 2, when the register side has taken the flag of the first loss and the second, held as
+    // pending, has not raised it again. the reset drops both, so nothing is reported after a clear.
+    start_burst(2, -1.0, case_row_start[WORKLOAD][0], loss_edge);
+    wait (burst_done == burst_planned);
+    wait_edge(loss_edge + 2);
+    pulse_video_reset();
+    status_clear_at(loss_edge + 5, 32'h1 << STATUS_OVERFLOW);
+    for (int offset = 8; offset <= 26; offset += 3) begin
+      status_read_at(loss_edge + offset, data);
+      if (data[STATUS_OVERFLOW] !== 1'b0) fail($sformatf("input_overflow set %0d edges after a loss that a video reset dropped", offset));
+    end
+    finish_burst();
+    $display("a video reset 2 register edges after a burst of two losses: one report, none after it");
+    drain(2000);
+
     // frame start at edges k to k + 5 after the release. the flush handshake ends at edge k + 4, so only edge k + 5
     // accepts. the short rows are 700 clocks apart, because a row that arrives within the warp of the row before it
     // finds that depth buffer held.
@@ -1497,6 +1855,56 @@ module view_renderer_tb;
     wait_commit_pending("register reset");
   endtask
 
+  // register resets against a loss
+  // single losses in the pixels past the 1,920th of the second row of a frame, which the input stage drops, while the
+  // first pair is gathered. the register reset is released at edge k, d edges after the loss, and STATUS is read at
+  // k + 2, the first edge that takes a request, and at k + 5. a flag still raised when the reset ends sets the bit at
+  // k + 2, and one that fell during the reset sets nothing.
+  task automatic register_resets_against_loss(input int slot);
+    int rows [0:1];
+    int loss_edge;
+    int release_edge;
+    int source;
+    string line;
+    logic [31:0] first;
+    logic [31:0] later;
+    for (int r = 0; r < 2; r++) rows[r] = next_workload_row();
+    model_row_count = 0;
+    model_use_row(0, case_row_start[WORKLOAD][rows[0]], ROW_PIXELS);
+    model_use_row(1, case_row_start[WORKLOAD][rows[1]], ROW_PIXELS);
+    void'(expect_model_frame(slot, COMPLETE));
+    send_workload_row(rows[0], ROW_PIXELS, 1'b1);
+    video_idle(16);
+    send_workload_row(rows[1], ROW_PIXELS, 1'b0, 1'b0, 0);
+
+    source = case_row_start[WORKLOAD][rows[1]];
+    line = "";
+    for (int d = 0; d < 8; d++) begin
+      start_burst(1, -1.0, source, loss_edge, 14);
+      release_edge = loss_edge + d;
+      wait_edge(release_edge - 5);
+      @(negedge reg_clk);
+      loss_edges.delete();
+      reg_rst_n = 1'b0;
+      wait_edge(release_edge - 1);
+      @(negedge reg_clk);
+      loss_edges.delete();
+      reg_rst_n = 1'b1;
+      status_read_at(release_edge + 2, first);
+      status_read_at(release_edge + 5, later);
+      finish_burst();
+      line = {line, $sformatf(" %0d:%0d%0d", d, first[STATUS_OVERFLOW], later[STATUS_OVERFLOW])};
+      if ((first & STATUS_UNUSED) !== 32'h0) fail($sformatf("STATUS %08h at edge k + 2 has unused bits set", first));
+      if (first[STATUS_OVERFLOW] !== 1'b0) fail($sformatf("input_overflow read 1 at edge k + 2 of a register reset %0d edges after a loss", d));
+      if (d <= 2 && later[STATUS_OVERFLOW] !== 1'b1)
+        fail($sformatf("input_overflow not set after a register reset released %0d edges after a loss", d));
+      if (d >= 5 && later[STATUS_OVERFLOW] !== 1'b0)
+        fail($sformatf("input_overflow set after a register reset released %0d edges after a loss", d));
+      if (later[STATUS_OVERFLOW] === 1'b1) status_clear_at(release_edge + 8, 32'h1 << STATUS_OVERFLOW);
+    end
+    $display("register resets released d edges after a loss, d:(bit 3 at k + 2)(bit 3 at k + 5):%s", line);
+  endtask
+
   task automatic test_reset_reg();
     int slot;
     int next_slot;
@@ -1505,9 +1913,11 @@ module view_renderer_tb;
     slot = WORKLOAD * CASE_FRAMES;
     write_settings(slot);
     commit_settings(1'b1);
+    register_resets_against_loss(slot);
     row = next_workload_row();
     void'(expect_one_row(row, ROW_PIXELS, slot, COMPLETE));
     for (int delay = 0; delay <= 7; delay++) begin
+      begin logic [31:0] d; reg_read_word(ADDRESS_STATUS, d); $display("DEBUG %0.3f delay %0d status %08h frame %0d pixel %0d", $realtime, delay, d, check_frame, check_pixel); end
       video_row_pixels = 0;
       fork
         send_workload_row(row, ROW_PIXELS, 1'b1);
@@ -1613,7 +2023,7 @@ module view_renderer_tb;
       reg_write_word(unused[i], 32'hFFFF_FFFF);
       reg_expect(unused[i], 0, 32'hFFFF_FFFF, "unmapped address after a write");
     end
-    reg_write_word(ADDRESS_STATUS, 32'hFFFF_FCF8);
+    reg_write_word(ADDRESS_STATUS, STATUS_UNUSED);
     check_status(0, 0, 0, -1, "after writing the read-only STATUS bits");
   endtask
 
@@ -1681,6 +2091,79 @@ module view_renderer_tb;
     if (data !== count_before + 1) fail($sformatf("FRAME_COUNT %0d after the frame, expected %0d", data, count_before + 1));
   endtask
 
+  // clear against set
+  // single losses at one phase, so that the report lands on the same edge each time. a read sweep finds the first
+  // edge after the loss that shows the bit, and a clear sweep the last edge at which a clear still leaves it set. set
+  // wins when that clear is on the edge of the set itself, one before the first read that shows it.
+  task automatic overflow_clear_sweep(input real phase);
+    bit seen [1:6];
+    bit kept [1:6];
+    int first_seen;
+    int last_kept;
+    int source;
+    int loss_edge;
+    string reads;
+    string clears;
+    logic [31:0] data;
+    source = case_row_start[WORKLOAD][0];
+    for (int offset = 1; offset <= 6; offset++) begin
+      start_burst(1, phase, source, loss_edge);
+      status_read_at(loss_edge + offset, data);
+      seen[offset] = data[STATUS_OVERFLOW];
+      status_clear_at(loss_edge + 12, 32'h1 << STATUS_OVERFLOW);
+      status_read_at(loss_edge + 15, data);
+      if (data[STATUS_OVERFLOW] !== 1'b0) fail("input_overflow set again after a clear long after a single loss");
+      finish_burst();
+    end
+    for (int offset = 1; offset <= 6; offset++) begin
+      start_burst(1, phase, source, loss_edge);
+      status_clear_at(loss_edge + offset, 32'h1 << STATUS_OVERFLOW);
+      status_read_at(loss_edge + 12, data);
+      kept[offset] = data[STATUS_OVERFLOW];
+      status_clear_at(loss_edge + 15, 32'h1 << STATUS_OVERFLOW);
+      finish_burst();
+    end
+
+    first_seen = 7;
+    last_kept = 0;
+    reads = "";
+    clears = "";
+    for (int offset = 1; offset <= 6; offset++) begin
+      if (seen[offset] && first_seen == 7) first_seen = offset;
+      if (!seen[offset] && first_seen < 7) fail($sformatf("input_overflow read 1 at edge %0d and 0 at edge %0d", first_seen, offset));
+      if (kept[offset]) begin
+        if (last_kept != offset - 1) fail($sformatf("a clear at edge %0d leaves input_overflow, one at edge %0d does not", offset, last_kept + 1));
+        last_kept = offset;
+      end
+      reads = {reads, $sformatf("%0d", seen[offset])};
+      clears = {clears, $sformatf("%0d", kept[offset])};
+    end
+    $display("clear against set, loss %0.3f ns after a reg_clk edge: reads at edges 1 to 6 after it give %s, clears there leave %s",
+             burst_phase, reads, clears);
+    if (first_seen > 5) fail("input_overflow not set within five register edges of the loss");
+    if (last_kept != first_seen - 1)
+      fail($sformatf("the last clear that leaves input_overflow is at edge %0d, the first read that shows it at edge %0d", last_kept,
+                     first_seen));
+  endtask
+
+  // writing 7 or 0 leaves input_overflow, writing its own bit clears it
+  task automatic overflow_write_one();
+    int loss_edge;
+    logic [31:0] data;
+    start_burst(1, -1.0, case_row_start[WORKLOAD][0], loss_edge);
+    status_read_at(loss_edge + 5, data);
+    status_clear_at(loss_edge + 8, 32'h7);
+    status_read_at(loss_edge + 11, data);
+    if (data !== 32'h1 << STATUS_OVERFLOW) fail($sformatf("STATUS %08h after writing 7, only input_overflow should be set", data));
+    status_clear_at(loss_edge + 14, 32'h0);
+    status_read_at(loss_edge + 17, data);
+    if (data !== 32'h1 << STATUS_OVERFLOW) fail($sformatf("STATUS %08h after writing 0, only input_overflow should be set", data));
+    status_clear_at(loss_edge + 20, 32'h1 << STATUS_OVERFLOW);
+    status_read_at(loss_edge + 23, data);
+    if (data !== 32'h0) fail($sformatf("STATUS %08h after writing 8, input_overflow should be clear", data));
+    finish_burst();
+  endtask
+
   task automatic test_registers();
     int row;
     int frame;
@@ -1692,6 +2175,9 @@ module view_renderer_tb;
     logic [31:0] data;
     prepare_model_run();
     check_register_map();
+    overflow_clear_sweep(3.0);
+    overflow_clear_sweep(15.0);
+    overflow_write_one();
 
     // COMMIT with the video clock stopped
     video_running = 1'b0;
@@ -1918,6 +2404,66 @@ module view_renderer_tb;
     end
   endtask
 
+  // STATUS at the first register edge after the core logic leaves reset (after edge k + 1) and ten edges later
+  task automatic core_reset_reads(input int overflow, input string what);
+    logic [31:0] first;
+    logic [31:0] later;
+    @(posedge core_clk);
+    @(posedge core_clk);
+    status_read_at(reg_edge_count + 1, first);
+    status_read_at(reg_sample_edge + 10, later);
+    $display("%s: STATUS %08h at the first register edge after the core reset, %08h ten edges later", what, first, later);
+    if (first[STATUS_OVERFLOW] !== overflow[0] || later[STATUS_OVERFLOW] !== overflow[0])
+      fail($sformatf("%s: input_overflow should stay %0d through a core reset", what, overflow));
+  endtask
+
+  // input overflow across core resets
+  // a core reset leaves input_overflow as it is, and the pixels that its flush drops do not set it. the frames are
+  // not closed before the resets, so they give no pixel.
+  task automatic core_reset_overflow();
+    int row;
+    int losses;
+    logic [31:0] data;
+
+    // a loss past the 1,920th pixel of the line, then a core reset while the line goes on
+    row = next_workload_row();
+    video_row_pixels = 0;
+    loss_at = ROW_PIXELS + 40;
+    loss_lost = 1;
+    losses = loss_total;
+    fork
+      send_workload_row(row, ROW_PIXELS + 400, 1'b1);
+      begin
+        wait (loss_total > losses);
+        status_read_at(loss_edge_last + 5, data);
+        wait (video_row_pixels >= ROW_PIXELS + 200);
+        pulse_core_reset(4);
+        cut_outstanding();
+        core_reset_reads(1, "core reset after a loss");
+      end
+    join
+    loss_at = -1;
+    repeat (40) @(negedge reg_clk);
+    check_status(0, 1, 0, 0, "after the core reset that follows a loss", 1);
+    reg_write_word(ADDRESS_STATUS, 32'hF);
+
+    // a core reset in mid-row, whose flush drops pixels
+    row = next_workload_row();
+    video_row_pixels = 0;
+    fork
+      send_workload_row(row, 1000, 1'b1);
+      begin
+        wait (video_row_pixels >= 300);
+        pulse_core_reset(4);
+        cut_outstanding();
+        core_reset_reads(0, "core reset in mid-row");
+      end
+    join
+    repeat (40) @(negedge reg_clk);
+    check_status(0, 1, 0, 0, "after the core reset in mid-row");
+    reg_write_word(ADDRESS_STATUS, 32'hF);
+  endtask
+
   // core resets and status
   // a four-cycle core reset is shorter than a reg_clk period, and each phase must still set frame_aborted. the event
   // toggles restart from 0 at a core reset, which after an odd number of events must not read as a new event.
@@ -1938,6 +2484,7 @@ module view_renderer_tb;
       reg_write_word(ADDRESS_STATUS, 32'h7);
       check_status(0, 0, 0, 0, "after clearing frame_aborted");
     end
+    core_reset_overflow();
 
     // one frame done, then one overrun: the third short row finds its depth buffer held by the warp of the first
     for (int i = 0; i < 4; i++) rows[i] = next_workload_row();
@@ -2004,7 +2551,8 @@ module view_renderer_tb;
     fork
       begin
         #(watchdog_ns);
-        $display("ERROR at %0.3f ns: watchdog expired in run %s", $realtime, test_name);
+        $display("ERROR at %0.3f ns: watchdog expired in run %s at frame %0d pixel %0d", $realtime, test_name, check_frame,
+                 check_pixel);
         $display("BENCH FAIL");
         $finish;
       end
diff --git a/tests/test_model.py b/tests/test_model.py
index 27a21a3..572ecec 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -272,6 +272,61 @@ def test_settings_hold_for_their_frame():
     assert model.render(events, [])[0] == model.render(frame_events(rows), [Settings()])[0]
 
 
+# status and input overflow
+
+def test_status_write_one_clears():
+    status = model.Status()
+    status.clock(events=("input_overflow", "frame_done"))
+    assert status.read() == 0xC
+    status.clock(write=0x7)
+    assert status.read() == 0x8
+    status.clock(write=0x0)
+    assert status.read() == 0x8
+    status.clock(write=0x8)
+    assert status.read() == 0
+
+
+def test_status_set_wins_over_clear():
+    status = model.Status()
+    status.clock(events=("input_overflow",))
+    status.clock(events=("input_overflow",), write=0xF)
+    assert status.read() == 0x8
+    status.clock(write=0xF)
+    assert status.read() == 0
+
+
+def test_status_read_only_bits():
+    status = model.Status()
+    status.clock(write=0xFFFF_FCF0)
+    assert status.read() == 0
+    assert status.read(commit_pending=True, core_in_reset=True) == 0x300
+    status.clock(events=("overrun", "frame_aborted", "frame_done", "input_overflow"))
+    assert status.read() == 0xF
+
+
+def test_status_register_reset_clears():
+    status = model.Status()
+    status.clock(events=("input_overflow", "overrun"))
+    status.register_reset()
+    assert status.read() == 0
+
+
+def test_overflow_event_rule():
+    assert model.overflow_event(True, False, True)
+    assert not model.overflow_event(True, True, True)
+    assert not model.overflow_event(True, False, False)
+    assert not model.overflow_event(False, False, True)
+
+
+def test_rows_at_risk_follow_two_short_rows():
+    assert model.rows_at_risk([30, 12, 40], [34, 16, 56]) == [2]
+    assert model.rows_at_risk([100, 10, 40], [101, 10, 40]) == [2]
+    assert model.rows_at_risk([1, 31, 40], [5, 35, 56]) == []
+    assert model.rows_at_risk([1920, 10, 40], [1920, 10, 40]) == []
+    assert model.rows_at_risk([1920] * 5, [2200] * 5) == []
+    assert model.rows_at_risk([64, 64, 64, 1, 1], [64, 64, 64, 3, 3]) == [4]
+
+
 # generated cases
 
 @pytest.mark.parametrize("name", list(gen_cases.CASES))
