diff --git a/tb/itchen_frl_counters.svh b/tb/itchen_frl_counters.svh
index 5e40b7f..2670bbb 100644
--- a/tb/itchen_frl_counters.svh
+++ b/tb/itchen_frl_counters.svh
@@ -380,7 +380,7 @@
         answer = ring_out_log[first[a] + 6];
         used = 1;
         if (a == 0)
-          expected = {8'h49, 8'h46, 8'(num_slices), 8'h02};
+          expected = {8'h49, 8'h46, 8'(num_slices), MAP_VERSION};
         else if (a == REG_APPLY)
           expected = 32'h8;
         else if (a inside {REG_CONTROL, REG_STATUS, REG_MODEL_HIGH, REG_MODEL_LOW, REG_DROPPED_LINES, REG_UNDERRUNS})
diff --git a/tb/itchen_frl_tb.sv b/tb/itchen_frl_tb.sv
index 587e4e5..d9e2a03 100644
--- a/tb/itchen_frl_tb.sv
+++ b/tb/itchen_frl_tb.sv
@@ -33,6 +33,9 @@ module itchen_frl_tb;
   localparam logic [7:0] REG_LINE = 8'h0A;
   localparam logic [7:0] REG_RC_SIZE = 8'h0B;
 
+  // register map version that ID reads
+  localparam logic [7:0] MAP_VERSION = 8'h03;
+
   localparam logic [7:0] NODE = 8'h10;
   localparam logic [7:0] CMD_WRITE = 8'h01;
   localparam logic [7:0] CMD_READ = 8'h02;
@@ -306,7 +309,8 @@ module itchen_frl_tb;
       data = ring_post_data.pop_front();
       is_write = ring_post_write.pop_front();
       check(ring_out_log[first + 6] == 8'(expected),
-            $sformatf("ring frame for register %h answered %h, expected %h", ring_in_log[first + 3], ring_out_log[first + 6], expected));
+            $sformatf("ring frame for register %h%s answered %h, expected %h", ring_in_log[first + 3],
+                      is_write ? $sformatf(", a write of %h,", data) : "", ring_out_log[first + 6], expected));
       check(ring_out_log[first + 4] == 8'h7E && ring_out_log[first + 5] == NODE && ring_out_log[first + 7] == ring_in_log[first + 3],
             $sformatf("ring frame header changed: %h %h %h", ring_out_log[first + 4], ring_out_log[first + 5], ring_out_log[first + 7]));
       if (is_write)
@@ -1789,7 +1793,7 @@ module itchen_frl_tb;
       answer = ring_out_log[first[i] + 6];
       used = 1;
       case (a)
-        0: expected = {8'h49, 8'h46, 8'(num_slices), 8'h02};
+        0: expected = {8'h49, 8'h46, 8'(num_slices), MAP_VERSION};
         1: expected = 0;
         2: expected = 32'h8;
         3, 4, 5, 6, 7: expected = 0;
@@ -1886,7 +1890,12 @@ module itchen_frl_tb;
     reg_write(REG_CHUNK, 32'h0008_0100, 'hC1);
     reg_read(REG_CHUNK, value);
     check(value == image_of(staged, REG_CHUNK, num_slices), $sformatf("CHUNK changed by a refused write: %h", value));
-    reg_write(REG_APPLY, 32'h1);
+    // Version 03 refuses a write to APPLY while an apply is pending, of 1 or
+    // of 0, and APPLY still reads.
+    reg_write(REG_APPLY, 32'h1, 'hC1);
+    reg_write(REG_APPLY, 32'h0, 'hC1);
+    reg_read(REG_APPLY, value);
+    check(value[0] == 1, $sformatf("pending lost after refused writes to APPLY: APPLY %h", value));
     core_clocks_run = 1;
     for (int i = 0; i < 20; i++) begin
       reg_read(REG_APPLY, value);
@@ -1985,6 +1994,295 @@ module itchen_frl_tb;
     check_status();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Version 03: a write to APPLY while an apply is pending is refused (C1),
+  // as a write to a configuration register is, whatever the value written.
+  // The node decides at the edge that samples the frame's address byte, so a
+  // write stays refused where pending clears before its last byte.
+  //
+  // The run has a process of its own, and its register accesses and core
+  // resets go through the processes of the counter runs: Verilator compiles
+  // a task into every place that calls it, and the main process is already
+  // long.
+
+  // Every register that an apply carries reads its staged value, in one
+  // burst of reads.
+  task automatic check_staged_fields(string where);
+    int addresses [$];
+    int first [$];
+    logic [31:0] value;
+    addresses = '{REG_CONTROL, REG_CHUNK, REG_FRAME, REG_LINE, REG_RC_SIZE};
+    for (int a = 'h10; a < 'h10 + 4 * num_slices; a++)
+      addresses.push_back(a);
+    @(posedge ring_clk);
+    foreach (addresses[i])
+      first.push_back(ring_send(NODE, CMD_READ, 8'(addresses[i]), 32'h0));
+    wait (ring_index > first[$] + 12);
+    foreach (addresses[i]) begin
+      value = ring_read_data(first[i]);
+      check(ring_out_log[first[i] + 6] == 8'h82,
+            $sformatf("%s: read of %h answered %h", where, addresses[i], ring_out_log[first[i] + 6]));
+      check(value == image_of(staged, addresses[i], num_slices),
+            $sformatf("%s: register %h reads %h, staged %h", where, addresses[i], value,
+                      image_of(staged, addresses[i], num_slices)));
+    end
+  endtask
+
+  // the core has taken the staged set
+  function automatic void core_took_staged();
+    core_config = staged.core;
+    model.config_value = core_config;
+    core_configured_expected = 1;
+    headers_forbidden = 0;
+    core_ready_time = $realtime;
+  endfunction
+
+  // APPLY bits 2 to 0 (core_configured, dp_configured, pending)
+  task automatic expect_apply_bits(string where, logic [2:0] bits);
+    logic [31:0] value;
+    counter_read(REG_APPLY, value);
+    check(value[2:0] == bits, $sformatf("%s: APPLY reads %h, expected bits 2:0 %b", where, value, bits));
+  endtask
+
+  // An apply held pending: the core clocks stop, so the core can neither
+  // take the request nor acknowledge it.
+  task automatic hold_apply(string where, input bit core_configured, output logic [31:0] held);
+    core_clocks_run = 0;
+    counter_write(REG_APPLY, 32'h1);
+    #200;
+    counter_read(REG_APPLY, held);
+    check(held[0] == 1 && held[2] == core_configured,
+          $sformatf("%s: APPLY reads %h with the core clocks stopped, expected pending and core_configured %0d", where, held,
+                    core_configured));
+  endtask
+
+  task automatic wait_apply_done(string where, output logic [31:0] value);
+    for (int i = 0; i < 20; i++) begin
+      counter_read(REG_APPLY, value);
+      if (!value[0])
+        break;
+    end
+    check(!value[0], $sformatf("%s: apply still pending after 20 reads", where));
+  endtask
+
+  task automatic pending_traffic(string where);
+    longint mark;
+    mark = count_lines_checked;
+    send_frame(2, 10);
+    wait_output(6000.0);
+    check_progress(mark, where);
+  endtask
+
+  localparam int SWEEP_GRID = 64;
+  localparam int SWEEP_READ_FIRST = -70;
+  localparam int SWEEP_WRITE_FIRST = -30;
+  localparam int SWEEP_LAST = 30;
+
+  // One trial of the sweep: an apply held pending with the core
+  // unconfigured, and a frame to APPLY; the core clocks run again offset ns
+  // after the edge that samples the frame's address byte (before it, for a
+  // negative offset). After a write the core clocks stop again 2 ns before
+  // the edge that samples its last byte, so that an apply it starts stays
+  // pending where the read after it sees it, and core_configured shows that
+  // the held apply has ended. Trials start on a grid of 64 ring_clk cycles
+  // (720 core_fast cycles at 1.125 GHz, 800 at 1.25 GHz, and 400 dp_clk
+  // cycles), so each meets the core and dp clocks at the same phase.
+  task automatic pending_trial(input bit write, input int offset, output logic [7:0] answer, output logic [31:0] data,
+                               output logic [31:0] after);
+    logic [31:0] held;
+    int base;
+    int first;
+    datapath_reset("core");
+    #100;
+    hold_apply($sformatf("sweep offset %0d", offset), 0, held);
+    @(posedge ring_clk);
+    base = (ring_index + ring_queue.size() + 20 + SWEEP_GRID - 1) / SWEEP_GRID * SWEEP_GRID;
+    while (ring_index + ring_queue.size() < base)
+      ring_queue.push_back(8'h00);
+    first = ring_send(NODE, write ? CMD_WRITE : CMD_READ, REG_APPLY, 32'h1);
+    // the falling edge that drives byte first - 8; the rising edge that
+    // samples the address byte comes 115 ns later
+    wait (ring_index == first - 7);
+    #(115.0 + offset);
+    core_clocks_run = 1;
+    if (write) begin
+      #(38.0 - offset);
+      core_clocks_run = 0;
+    end
+    wait (ring_index > first + 12);
+    answer = ring_out_log[first + 6];
+    data = ring_read_data(first);
+    counter_read(REG_APPLY, after);
+    core_clocks_run = 1;
+    wait_apply_done($sformatf("sweep offset %0d", offset), held);
+    core_took_staged();
+  endtask
+
+  // A read of APPLY gives pending as the edge of its address byte sees it,
+  // and a write at the same offset must be refused exactly when that read
+  // saw pending, and must start an apply exactly when it is accepted. The
+  // read at offset - 40 sees what the write's last byte sees: 40 ns is a
+  // whole number of core_fast and dp_clk cycles at both grades.
+  task automatic run_pending_sweep();
+    logic [7:0] answer;
+    logic [31:0] data;
+    logic [31:0] after;
+    bit at_address [int];
+    bit at_last;
+    bit write;
+    int d;
+    int accepted;
+    int refused;
+    int cleared_in_frame;
+    accepted = 0;
+    refused = 0;
+    cleared_in_frame = 0;
+    write = 0;
+    d = SWEEP_READ_FIRST;
+    while (d <= SWEEP_LAST) begin
+      pending_trial(write, d, answer, data, after);
+      if (!write) begin
+        check(answer == 8'h82, $sformatf("read of APPLY at sweep offset %0d answered %h", d, answer));
+        at_address[d] = data[0];
+        if (d > SWEEP_READ_FIRST)
+          check(data[0] || !at_address[d - 10], $sformatf("pending read set at offset %0d, clear at %0d", d - 10, d));
+      end else begin
+        at_last = at_address[d - 40];
+        $display("apply_while_pending: write at offset %0d, pending at its address byte %0d and at its last byte %0d, answered %h, %s",
+                 d, at_address[d], at_last, answer, after[0] ? "an apply followed" : "no apply followed");
+        check(after[2], $sformatf("sweep offset %0d: the held apply had not ended by the write's last byte: APPLY %h", d, after));
+        check(answer == (at_address[d] ? 8'hC1 : 8'h81),
+              $sformatf("write of 1 to APPLY with pending %0d at its address byte and %0d at its last byte answered %h",
+                        at_address[d], at_last, answer));
+        check(after[0] == (answer == 8'h81),
+              $sformatf("APPLY write answered %h, and %s apply followed: APPLY %h", answer, after[0] ? "an" : "no", after));
+        if (answer == 8'h81)
+          accepted++;
+        else
+          refused++;
+        if (at_address[d] && !at_last)
+          cleared_in_frame++;
+      end
+      d += 10;
+      if (d > SWEEP_LAST && !write) begin
+        check(!at_address[SWEEP_READ_FIRST] && at_address[SWEEP_LAST],
+              $sformatf("pending at the address byte %0d at the sweep's first offset and %0d at its last",
+                        at_address[SWEEP_READ_FIRST], at_address[SWEEP_LAST]));
+        write = 1;
+        d = SWEEP_WRITE_FIRST;
+      end
+    end
+    check(accepted > 0 && refused > 0 && cleared_in_frame > 0,
+          $sformatf("sweep: %0d writes accepted, %0d refused, %0d with pending clear by the last byte", accepted, refused,
+                    cleared_in_frame));
+  endtask
+
+  task automatic apply_while_pending_body();
+    logic [31:0] held;
+    logic [31:0] value;
+    // the workload's set, with RC_SIZE and the thresholds off their reset
+    // values as well
+    stage_workload(2);
+    staged.core.rc_size = 'hFFFF0;
+    for (int s = 0; s < num_slices; s++)
+      staged.core.threshold[s] = 'hFFF00 + s;
+    apply();
+    pending_traffic("before the held apply");
+
+    // A refused write queues nothing. With a staged layout that differs
+    // from the dp domain's while its ingest runs, every apply sets
+    // layout_refused; cleared while the held apply is pending, the flag
+    // shows any apply that follows it.
+    staged.chunk_size = 400;
+    stage();
+    hold_apply("apply of a refused layout", 1, held);
+    counter_read(REG_STATUS, value);
+    check(value[4] == 1, $sformatf("layout_refused not set by the held apply: STATUS %h", value));
+    counter_write(REG_STATUS, 32'h10);
+    counter_write(REG_APPLY, 32'h1, 'hC1);
+    reg_post(REG_APPLY, 32'h1, 'hC1);
+    reg_post(REG_APPLY, 32'hFFFF_FFFF, 'hC1);
+    ring_wait_posted();
+    counter_read(REG_APPLY, value);
+    check(value == held, $sformatf("APPLY reads %h after refused writes of 1, %h before", value, held));
+    core_clocks_run = 1;
+    wait_apply_done("apply of a refused layout", value);
+    #500;
+    counter_read(REG_STATUS, value);
+    check(value[4] == 0, $sformatf("an apply followed refused writes to APPLY: STATUS %h", value));
+    staged.chunk_size = dp_config.chunk_size;
+    stage();
+
+    // the same set applied again and held, with the core unconfigured
+    datapath_reset("core");
+    #200;
+    expect_apply_bits("after a core reset", 3'b010);
+    hold_apply("held apply", 0, held);
+
+    // writes to APPLY while it is pending are refused and change nothing;
+    // APPLY still reads
+    counter_write(REG_APPLY, 32'h1, 'hC1);
+    counter_read(REG_APPLY, value);
+    check(value == held, $sformatf("APPLY reads %h after a refused write of 1, %h before", value, held));
+    counter_write(REG_APPLY, 32'h0, 'hC1);
+    counter_read(REG_APPLY, value);
+    check(value == held, $sformatf("APPLY reads %h after a refused write of 0, %h before", value, held));
+    reg_post(REG_APPLY, 32'h1, 'hC1);
+    reg_post(REG_APPLY, 32'h0, 'hC1);
+    reg_post(REG_APPLY, 32'hFFFF_FFFF, 'hC1);
+    ring_wait_posted();
+    counter_write(REG_LINE, 32'h0100_0200, 'hC1);
+    counter_read(REG_APPLY, value);
+    check(value == held, $sformatf("APPLY reads %h after back-to-back refused writes, %h before", value, held));
+    check_staged_fields("refused writes to APPLY");
+
+    // the held apply ends and configures the core
+    core_clocks_run = 1;
+    wait_apply_done("held apply", value);
+    check(value[2:0] == 3'b110, $sformatf("the held apply did not configure the core: APPLY %h", value));
+    core_took_staged();
+
+    // The driver's retry, once pending has cleared, is accepted and runs
+    // one apply of the same set: held again with the core unconfigured, it
+    // reads pending, and it configures the core when it ends.
+    datapath_reset("core");
+    #200;
+    hold_apply("retry", 0, held);
+    core_clocks_run = 1;
+    wait_apply_done("retry", value);
+    check(value[2:0] == 3'b110, $sformatf("the retry did not configure the core: APPLY %h", value));
+    core_took_staged();
+    #500;
+    expect_apply_bits("after the retry", 3'b110);
+    check_staged_fields("after the retry");
+    counter_read(REG_STATUS, value);
+    check(value[4] == 0, $sformatf("the retry refused a layout: STATUS %h", value));
+    // the stopped core clocks ran the lanes dry
+    counter_write(REG_STATUS, 32'h8);
+    pending_traffic("after the retry");
+
+    run_pending_sweep();
+    check_staged_fields("after the sweep");
+    #500;
+    counter_write(REG_STATUS, 32'h8);
+    pending_traffic("after the sweep");
+    expect_apply_bits("after the sweep", 3'b110);
+    check_status();
+  endtask
+
+  bit pending_go = 0;
+
+  initial forever begin
+    wait (pending_go);
+    apply_while_pending_body();
+    pending_go = 0;
+  end
+
+  task automatic run_apply_while_pending();
+    pending_go = 1;
+    wait (!pending_go);
+  endtask
+
   // Stop the ingest, wait for drained, and apply a new layout.
   task automatic relayout();
     full_config_t wanted;
@@ -2003,6 +2301,11 @@ module itchen_frl_tb;
 
   task automatic run_limits();
     int base;
+    full_config_t reset_value;
+    int lines [3];
+    logic [31:0] status;
+    logic [31:0] expected;
+    string places [4];
     // one slice of 4095-byte chunks in an uneven region, past the count wrap
     staged.ingest_enable = 1;
     staged.chunk_size = 4095;
@@ -2067,6 +2370,49 @@ module itchen_frl_tb;
     end
     wait_output(8000.0);
     check_status();
+
+    // words past a complete line, each alone in STATUS
+    reset_value = config_reset();
+    staged.chunk_size = 64;
+    staged.slices_per_line = 1;
+    staged.lines_per_frame = 2;
+    staged.region_base = reset_value.region_base;
+    staged.region_size = reset_value.region_size;
+    relayout();
+    places = '{"a word after the frame's last line", "a chunk start after the frame's last line",
+               "a word after the frame's first line", "a line beyond the frame"};
+    for (int place = 0; place < 4; place++) begin
+      clear_all_flags();
+      case (place)
+        0, 1: begin
+          lines[0] = push_line(1);
+          lines[1] = push_line(0, SHAPE_TRAILING_WORD);
+          if (place == 1)
+            dp_queue[dp_queue.size() - 1].slice_start = 1;
+        end
+        2: begin
+          lines[0] = push_line(1, SHAPE_TRAILING_WORD);
+          lines[1] = push_line(0);
+        end
+        default: begin
+          lines[0] = push_line(1);
+          lines[1] = push_line(0);
+          lines[2] = push_line(0);
+        end
+      endcase
+      expected = (place == 3) ? 32'h4 : 32'h2;
+
+      // next frame after 100 idle words
+      push_idle(100);
+      send_frame(2);
+      wait_output(8000.0);
+      for (int i = 0; i < 2; i++)
+        check(line_done[lines[i]] == 1, $sformatf("%s: line %0d of the frame not sent", places[place], i));
+      read_status(status);
+      check(status == expected, $sformatf("%s: STATUS %h (line_error %0d, frame_error %0d), expected %h", places[place],
+                                          status, status[1], status[2], expected));
+    end
+    check_status();
   endtask
 
   // wait until every slice model has finished its frame
@@ -3021,7 +3367,7 @@ module itchen_frl_tb;
     check(rs_self_test(3) == 0, "Reed-Solomon encoder disagrees with long division");
     reset_all();
     reg_read(REG_ID, value);
-    check(value[31:16] == 16'h4946 && value[7:0] == 8'h02, $sformatf("ID reads %h", value));
+    check(value[31:16] == 16'h4946 && value[7:0] == MAP_VERSION, $sformatf("ID reads %h, expected version %h", value, MAP_VERSION));
     num_slices = value[15:8];
     if (debug)
       $display("ID %h, %0d slices", value, num_slices);
@@ -3044,6 +3390,7 @@ module itchen_frl_tb;
         "capacity": run_capacity();
         "resets": run_resets();
         "ring": run_ring();
+        "apply_while_pending": run_apply_while_pending();
         "limits": run_limits();
         "rate_model": run_rate_model();
         "overflow": run_overflow();
