diff -ru a/rtl/itchen_frl_pkg.sv b/rtl/itchen_frl_pkg.sv
--- a/rtl/itchen_frl_pkg.sv
+++ b/rtl/itchen_frl_pkg.sv
@@ -19,7 +19,7 @@
   // ring node
   localparam logic [7:0] RING_SOF = 8'h7E;
   localparam logic [7:0] RING_NODE_ADDRESS = 8'h10;
-  localparam logic [7:0] RING_VERSION = 8'h01;
+  localparam logic [7:0] RING_VERSION = 8'h02;
 
   // configuration reset values
   localparam logic [11:0] DEFAULT_CHUNK_SIZE = 12'd480;
diff -ru a/rtl/itchen_ring.sv b/rtl/itchen_ring.sv
--- a/rtl/itchen_ring.sv
+++ b/rtl/itchen_ring.sv
@@ -58,6 +58,8 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h03;
   localparam logic [7:0] ADDRESS_MODEL_HIGH = 8'h04;
   localparam logic [7:0] ADDRESS_MODEL_LOW = 8'h05;
+  localparam logic [7:0] ADDRESS_DROPPED_LINES = 8'h06;
+  localparam logic [7:0] ADDRESS_UNDERRUNS = 8'h07;
   localparam logic [7:0] ADDRESS_CHUNK = 8'h08;
   localparam logic [7:0] ADDRESS_FRAME = 8'h09;
   localparam logic [7:0] ADDRESS_LINE = 8'h0A;
@@ -116,6 +118,12 @@
   logic [NUM_SLICES-1:0] model_low_seen;
   logic [NUM_SLICES-1:0] model_low_flags;
 
+  // event counters
+  logic                  overflow_event;
+  logic                  underrun_event;
+  logic [15:0]           dropped_lines;
+  logic [15:0]           underruns;
+
   // Input bytes are ignored for one cycle after the synchronized reset falls,
   // so three cycles in all after ring_rst_n rises.
   always_ff @(posedge clk) begin
@@ -167,7 +175,9 @@
                      (in_byte == ADDRESS_APPLY) ||
                      (in_byte == ADDRESS_STATUS) ||
                      (in_byte == ADDRESS_MODEL_HIGH) ||
-                     (in_byte == ADDRESS_MODEL_LOW);
+                     (in_byte == ADDRESS_MODEL_LOW) ||
+                     (in_byte == ADDRESS_DROPPED_LINES) ||
+                     (in_byte == ADDRESS_UNDERRUNS);
     is_readable    = is_writable || (in_byte == ADDRESS_ID);
   end
 
@@ -203,6 +213,8 @@
         ADDRESS_STATUS:     register_value[4:0] = status_flags;
         ADDRESS_MODEL_HIGH: register_value[NUM_SLICES-1:0] = model_high_flags;
         ADDRESS_MODEL_LOW:  register_value[NUM_SLICES-1:0] = model_low_flags;
+        ADDRESS_DROPPED_LINES: register_value[15:0] = dropped_lines;
+        ADDRESS_UNDERRUNS:     register_value[15:0] = underruns;
         ADDRESS_CHUNK: begin
           register_value[11:0]  = cfg_chunk_size;
           register_value[19:16] = cfg_slices_per_line;
@@ -404,5 +416,29 @@
       end
     end
   end
+
+  // event counters, on the terms that set overflow and underrun
+  assign overflow_event = status_event_sync[0] ^ status_event_seen[0];
+  assign underrun_event = status_event_sync[3] ^ status_event_seen[3];
+
+  // A clearing write and an event at one edge leave a count of 1, since the
+  // clear is taken first.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped_lines <= '0;
+      underruns     <= '0;
+    end else begin
+      if (write_strobe && register_address == ADDRESS_DROPPED_LINES) begin
+        dropped_lines <= 16'(overflow_event);
+      end else if (overflow_event && dropped_lines != 16'hFFFF) begin
+        dropped_lines <= dropped_lines + 16'd1;
+      end
+      if (write_strobe && register_address == ADDRESS_UNDERRUNS) begin
+        underruns <= 16'(underrun_event);
+      end else if (underrun_event && underruns != 16'hFFFF) begin
+        underruns <= underruns + 16'd1;
+      end
+    end
+  end
 
 endmodule
