diff --git a/rtl/itchen_frl_pkg.sv b/rtl/itchen_frl_pkg.sv
index 22534c3..96af688 100644
--- a/rtl/itchen_frl_pkg.sv
+++ b/rtl/itchen_frl_pkg.sv
@@ -19,7 +19,7 @@ package itchen_frl_pkg;
   // ring node
   localparam logic [7:0] RING_SOF = 8'h7E;
   localparam logic [7:0] RING_NODE_ADDRESS = 8'h10;
-  localparam logic [7:0] RING_VERSION = 8'h02;
+  localparam logic [7:0] RING_VERSION = 8'h03;
 
   // configuration reset values
   localparam logic [11:0] DEFAULT_CHUNK_SIZE = 12'd480;
diff --git a/rtl/itchen_ingest_tracker.sv b/rtl/itchen_ingest_tracker.sv
index 662bba8..59f25a8 100644
--- a/rtl/itchen_ingest_tracker.sv
+++ b/rtl/itchen_ingest_tracker.sv
@@ -166,7 +166,7 @@ module itchen_ingest_tracker #(
     extra_line    = last_line_cut ||
                     (line_word && word_line_mark && !word_frame_mark && (frame_state == FRAME_DONE));
     start_line    = line_word && (word_frame_mark || (word_line_mark && (frame_state == FRAME_OPEN) && !on_last_line));
-    stray_word    = line_word && !word_line_mark && (frame_state == FRAME_OPEN) && (line_state == LINE_IDLE);
+    stray_word    = line_word && !word_line_mark && (frame_state != FRAME_WAIT) && (line_state == LINE_IDLE);
 
     // a chunk marker inside a line starts the next slice if the last chunk is whole
     start_chunk = start_line;
@@ -272,6 +272,12 @@ module itchen_ingest_tracker #(
         if (old_broken && !start_line) begin
           line_state <= LINE_IDLE;
         end
+
+        // The words of an extra line are not stray words: it is flagged by
+        // frame_error alone.
+        if (extra_line) begin
+          line_state <= LINE_BROKEN;
+        end
         if (start_line) begin
           line_state <= LINE_RUN;
         end
diff --git a/rtl/itchen_ring.sv b/rtl/itchen_ring.sv
index d90c372..b3924d5 100644
--- a/rtl/itchen_ring.sv
+++ b/rtl/itchen_ring.sv
@@ -242,9 +242,13 @@ module itchen_ring #(
           command_read  <= (in_byte == COMMAND_READ);
         end
         3'd3: begin
+          // A write to APPLY is refused while an apply is pending, as a
+          // configuration write is, so that the reply tells firmware its
+          // request was not taken.
           accepted <= addressed &&
                       ((command_read && is_readable) ||
-                       (command_write && is_writable && !(is_config && apply_pending)));
+                       (command_write && is_writable &&
+                        !((is_config || (in_byte == ADDRESS_APPLY)) && apply_pending)));
         end
         default: ;
       endcase
