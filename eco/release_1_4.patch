diff --git a/rtl/gray_count_sync.sv b/rtl/gray_count_sync.sv
index d6cbff9..c70e50f 100644
--- a/rtl/gray_count_sync.sv
+++ b/rtl/gray_count_sync.sv
@@ -39,10 +39,28 @@ module gray_count_sync #(
     );
   end
 
+  // A reset clears the Gray copy on one source edge and so changes many bits at once, which reach
+  // their synchronizers at different times or resolve one edge apart. The destination therefore
+  // takes the synchronized value only when two successive edges have seen it the same, and holds
+  // the value that it last took otherwise. Every bit of one change arrives within one destination
+  // edge of the others, so a mixture of old and new bits is never seen on two successive edges.
+  logic [WIDTH-1:0] gray_last;
+  logic [WIDTH-1:0] gray_held;
+  logic [WIDTH-1:0] gray_agreed;
+  logic             gray_same;
+
+  assign gray_same = gray_sync == gray_last;
+  assign gray_agreed = gray_same ? gray_sync : gray_held;
+
+  always_ff @(posedge dest_clk) begin
+    gray_last <= gray_sync;
+    gray_held <= gray_agreed;
+  end
+
   always_comb begin
-    dest_count[WIDTH-1] = gray_sync[WIDTH-1];
+    dest_count[WIDTH-1] = gray_agreed[WIDTH-1];
     for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
-      dest_count[bit_index] = dest_count[bit_index + 1] ^ gray_sync[bit_index];
+      dest_count[bit_index] = dest_count[bit_index + 1] ^ gray_agreed[bit_index];
     end
   end
 
