// Itchen-FRL top-level testbench
`timescale 1ns / 1ps

module itchen_frl_tb;
  import itchen_frl_model_pkg::*;

  // line outcomes
  localparam int ADMIT = 0;
  localparam int DROP = 1;
  localparam int MAYBE = 2;

  // why a line may be lost
  localparam int REASON_NONE = 0;
  localparam int REASON_ROOM = 1;
  localparam int REASON_STATE = 2;
  localparam int REASON_ERROR = 3;
  localparam int REASON_FRAME = 4;

  // ingest state as the bench knows it
  localparam int INGEST_OFF = 0;
  localparam int INGEST_ON = 1;
  localparam int INGEST_UNSURE = 2;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_APPLY = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_MODEL_HIGH = 8'h04;
  localparam logic [7:0] REG_MODEL_LOW = 8'h05;
  localparam logic [7:0] REG_CHUNK = 8'h08;
  localparam logic [7:0] REG_FRAME = 8'h09;
  localparam logic [7:0] REG_LINE = 8'h0A;
  localparam logic [7:0] REG_RC_SIZE = 8'h0B;

  localparam logic [7:0] NODE = 8'h10;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;

  // ports
  logic        dp_clk = 1'b0;
  logic        dp_rst_n;
  logic [63:0] dp_data;
  logic [7:0]  dp_byte_valid;
  logic        dp_frame_start;
  logic        dp_line_start;
  logic        dp_slice_start;
  logic        phy_clk = 1'b0;
  logic        phy_rst_n;
  logic [33:0] phy_lane0_data;
  logic [33:0] phy_lane1_data;
  logic [33:0] phy_lane2_data;
  logic [33:0] phy_lane3_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        core_fast_clk = 1'b0;
  logic        core_slow_clk = 1'b0;
  logic        core_rst_n;
  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  itchen_frl dut (
    .dp_clk         (dp_clk),
    .dp_rst_n       (dp_rst_n),
    .dp_data        (dp_data),
    .dp_byte_valid  (dp_byte_valid),
    .dp_frame_start (dp_frame_start),
    .dp_line_start  (dp_line_start),
    .dp_slice_start (dp_slice_start),
    .phy_clk        (phy_clk),
    .phy_rst_n      (phy_rst_n),
    .phy_lane0_data (phy_lane0_data),
    .phy_lane1_data (phy_lane1_data),
    .phy_lane2_data (phy_lane2_data),
    .phy_lane3_data (phy_lane3_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .core_fast_clk  (core_fast_clk),
    .core_slow_clk  (core_slow_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name;
  int seed = 0;
  bit debug = 0;
  int errors = 0;
  int checks = 0;

  // print the first errors, and then the first of each new kind
  bit error_kinds [string];

  function automatic void fail(string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 16; i++)
      if (!(message[i] inside {["0":"9"]}))
        kind = {kind, message.substr(i, i)};
    if (errors <= 10 || !error_kinds.exists(kind) && error_kinds.size() < 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    error_kinds[kind] = 1;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  //--------------------------------------------------------------------------
  // clocks

  real fast_period = 0.888889;
  real dp_period = 1.6;
  real phy_period = 3.0;
  real ring_period = 10.0;
  real capacity_phy_period = 1.6;
  bit core_clocks_run = 1;

  // The core and PHY clock edges are placed on a grid of exact half periods, since
  // a delay of half a period is rounded to the 1 ps step on every edge. That
  // would run 0.7993 ns as 0.8 ns, where every dp_clk edge meets the core
  // clock at the same phase, and 0.888889 ns as 0.888 ns.
  realtime fast_edge = 0;
  realtime slow_edge = 0;
  realtime phy_clock_edge = 0.7;

  initial begin
    core_fast_clk = 0;
    forever begin
      fast_edge += fast_period / 2;
      #(fast_edge - $realtime);
      if (core_clocks_run || core_fast_clk)
        core_fast_clk = !core_fast_clk;
    end
  end

  initial begin
    core_slow_clk = 0;
    forever begin
      slow_edge += fast_period;
      #(slow_edge - $realtime);
      if (core_clocks_run || core_slow_clk)
        core_slow_clk = !core_slow_clk;
    end
  end

  initial begin
    dp_clk = 0;
    #0.3;
    forever #(dp_period / 2) dp_clk = !dp_clk;
  end

  initial begin
    phy_clk = 0;
    forever begin
      phy_clock_edge += phy_period / 2;
      #(phy_clock_edge - $realtime);
      phy_clk = !phy_clk;
    end
  end

  initial begin
    ring_clk = 0;
    #1.1;
    forever #(ring_period / 2) ring_clk = !ring_clk;
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      if (scan_clock_run || scan_clk)
        scan_clk = !scan_clk;
    end
  end

  bit scan_clock_run = 1;
  bit monitors_off = 0;

  // Register file clock pins, judged once reset has acted by the checker
  // that tb/macro_clock_check.sv binds into the macros. The sign-off bench
  // may not reach inside the design, so that file joins only the project's
  // own runs, which add +macro_clocks.
  bit macro_checks_on = 0;
  longint macro_clock_edges = 0;

  function automatic void macro_clock_fault(string message);
    fail(message);
  endfunction

  initial scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // scan_out stays low in functional mode until the chains are stitched
  always @(negedge scan_clk)
    if ($realtime > 20.0)
      check(scan_out === 8'h00, $sformatf("scan_out %h in functional mode", scan_out));

  //--------------------------------------------------------------------------
  // configuration as staged, and as each domain holds it

  int num_slices = 8;
  full_config_t staged;
  full_config_t ring_image;
  full_config_t dp_config;
  core_config_t core_config;
  int ingest_state = 0;
  core_config_t core_config_other;
  realtime other_until = 0;
  bit dp_configured_expected = 0;
  bit core_configured_expected = 0;
  bit model_valid = 0;

  function automatic full_config_t config_reset();
    return config_default(num_slices);
  endfunction

  //--------------------------------------------------------------------------
  // register ring

  logic [7:0] ring_queue [$];
  logic [7:0] ring_in_log [int];
  logic [7:0] ring_out_log [int];
  bit ring_reset_log [int];
  int ring_index = 0;
  int ring_frame_start = 0;
  int ring_frame_node = 0;
  bit ring_idle_random = 0;

  // posted frames and their expected answers
  int ring_post_first [$];
  int ring_post_answer [$];
  logic [31:0] ring_post_data [$];
  bit ring_post_write [$];

  function automatic bit ring_ignored(int index);
    for (int k = 0; k < 4; k++)
      if (ring_reset_log.exists(index - k) && ring_reset_log[index - k])
        return 1;
    return 0;
  endfunction

  initial begin
    ring_in = 8'h00;
    ring_index = 0;
    ring_frame_start = -100;
    ring_frame_node = 0;
  end

  // Bytes driven at falling edge i must come back at falling edge i + 4.
  always @(negedge ring_clk)
    if (!monitors_off)
      ring_edge();

  task automatic ring_edge();
    int j;
    logic [7:0] next_byte;
    ring_out_log[ring_index] = ring_out;
    if (ring_index > 0)
      ring_reset_log[ring_index - 1] = !ring_rst_n;
    if (!ring_rst_n && ring_index > 1 && ring_reset_log[ring_index - 2])
      check(ring_out == 8'h00, $sformatf("ring_out %h during ring reset", ring_out));

    // Pass-through of the byte driven four edges ago. Bytes that enter in
    // a ring reset or in the three cycles after it are forwarded as 00.
    j = ring_index - 4;
    if (j >= 0 && ring_rst_n) begin
      if (ring_ignored(j)) begin
        check(ring_out == 8'h00, $sformatf("ring byte %0d taken within three cycles of reset, out %h", j, ring_out));
        ring_frame_start = -100;
      end else begin
        if (j > ring_frame_start + 7 && ring_in_log[j] == 8'h7E) begin
          ring_frame_start = j;
          ring_frame_node = ring_in_log[j + 1];
        end
        if (j <= ring_frame_start + 7 && ring_frame_node == NODE && (j - ring_frame_start) inside {2, 4, 5, 6, 7}) begin
          // answered by the node, checked where the frame was sent
        end else
          check(ring_out == ring_in_log[j], $sformatf("ring byte %0d passed as %h, sent %h", j, ring_out, ring_in_log[j]));
      end
    end

    // answers of posted frames
    while (ring_post_first.size() > 0 && ring_post_first[0] + 11 <= ring_index) begin
      int first;
      int expected;
      logic [31:0] data;
      bit is_write;
      first = ring_post_first.pop_front();
      expected = ring_post_answer.pop_front();
      data = ring_post_data.pop_front();
      is_write = ring_post_write.pop_front();
      check(ring_out_log[first + 6] == 8'(expected),
            $sformatf("ring frame for register %h answered %h, expected %h", ring_in_log[first + 3], ring_out_log[first + 6], expected));
      check(ring_out_log[first + 4] == 8'h7E && ring_out_log[first + 5] == NODE && ring_out_log[first + 7] == ring_in_log[first + 3],
            $sformatf("ring frame header changed: %h %h %h", ring_out_log[first + 4], ring_out_log[first + 5], ring_out_log[first + 7]));
      if (is_write)
        check(ring_read_data(first) == data, $sformatf("write of %h changed its data to %h", ring_in_log[first + 3], ring_read_data(first)));
      else if (expected == 'hC2)
        check(ring_read_data(first) == 0, $sformatf("refused read of %h returned %h", ring_in_log[first + 3], ring_read_data(first)));
    end

    if (ring_queue.size() > 0)
      next_byte = ring_queue.pop_front();
    else if (ring_idle_random)
      next_byte = 8'($urandom_range(0, 125));
    else
      next_byte = 8'h00;
    ring_in <= next_byte;
    ring_in_log[ring_index] = next_byte;
    ring_index++;
  endtask

  // Queue one frame; returns the falling-edge index of its first byte.
  function automatic int ring_send(logic [7:0] node, logic [7:0] command, logic [7:0] address, logic [31:0] data);
    int first;
    first = ring_index + ring_queue.size();
    ring_queue.push_back(8'h7E);
    ring_queue.push_back(node);
    ring_queue.push_back(command);
    ring_queue.push_back(address);
    for (int k = 0; k < 4; k++)
      ring_queue.push_back(data[8*k +: 8]);
    return first;
  endfunction

  // frames sent to the node, answers checked by the monitor
  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             input int expected, output logic [31:0] data_out);
    int first;
    @(posedge ring_clk);
    first = ring_send(NODE, command, address, data);
    ring_post_first.push_back(first);
    ring_post_answer.push_back(expected);
    ring_post_data.push_back(data);
    ring_post_write.push_back(command == CMD_WRITE);
    wait (ring_index > first + 11);
    data_out = ring_read_data(first);
  endtask

  function automatic logic [31:0] ring_read_data(int first);
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      value[8*k +: 8] = ring_out_log[first + 8 + k];
    return value;
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input int expected = 'h82);
    ring_access(CMD_READ, address, 32'h5A5A_A5A5, expected, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input int expected = 'h81);
    logic [31:0] data_out;
    ring_access(CMD_WRITE, address, value, expected, data_out);
  endtask

  // queue a write without waiting for its answer
  task automatic reg_post(input logic [7:0] address, input logic [31:0] value, input int expected = 'h81);
    @(posedge ring_clk);
    ring_post_first.push_back(ring_send(NODE, CMD_WRITE, address, value));
    ring_post_answer.push_back(expected);
    ring_post_data.push_back(value);
    ring_post_write.push_back(1);
  endtask

  task automatic ring_wait_posted();
    wait (ring_post_first.size() == 0);
  endtask

  // write every staged register that differs from the ring's copy
  task automatic stage();
    int addresses [$];
    addresses = '{REG_CONTROL, REG_CHUNK, REG_FRAME, REG_LINE, REG_RC_SIZE};
    for (int s = 0; s < num_slices; s++)
      for (int k = 0; k < 4; k++)
        addresses.push_back('h10 + 4 * s + k);
    foreach (addresses[i])
      if (image_of(staged, addresses[i], num_slices) != image_of(ring_image, addresses[i], num_slices))
        reg_post(8'(addresses[i]), image_of(staged, addresses[i], num_slices));
    ring_wait_posted();
    ring_image = staged;
  endtask

  //--------------------------------------------------------------------------
  // lines sent and what became of them

  int line_frame [int];
  int line_chunk [int];
  int line_slices [int];
  int line_label [int];
  int line_reason [int];
  bit line_resolved [int];
  bit line_admitted [int];
  int line_done [int];
  int line_started [int];
  bit line_counted [int];
  realtime line_end [int];
  int serial_next = 1;
  int serial_alloc = 1;
  int serial_flushed = 0;
  realtime frame_close_time [int];

  // driver view of the ingest
  int frame_id = 0;
  bit frame_open = 0;
  bit frame_full = 0;
  bit frame_uncertain = 0;
  int frame_lines = 0;
  bit force_admit = 0;
  bit force_drop = 0;
  int expect_overflow_lines = 0;
  int maybe_overflow_lines = 0;
  int status_from_serial = 1;
  int expect_line_errors = 0;
  int expect_frame_errors = 0;

  // pool accounting, from what the bench has seen leave
  int stored_words [MAX_SLICES] = '{default: 0};
  int released_words [MAX_SLICES] = '{default: 0};

  function automatic bit room_certain(int chunk_size, int slices);
    int outstanding;
    int frames [$];
    for (int s = 0; s < slices; s++) begin
      int fill;
      fill = stored_words[s] - released_words[s];
      if (fill + chunk_words(chunk_size) > dp_config.region_size[s])
        return 0;
    end
    outstanding = 0;
    for (int k = serial_flushed + 1; k < serial_next; k++)
      if (line_counts_stored(k) && line_started[k] < line_slices[k]) begin
        outstanding++;
        if (!(line_frame[k] inside {frames}))
          frames.push_back(line_frame[k]);
      end
    return outstanding + frames.size() + 1 <= QUEUE_ENTRIES - 2;
  endfunction

  function automatic bit line_counts_stored(int k);
    if (line_label[k] == DROP)
      return 0;
    if (line_label[k] == MAYBE && line_resolved[k] && !line_admitted[k])
      return 0;
    return 1;
  endfunction

  function automatic void close_frame();
    if (frame_open)
      frame_close_time[frame_id] = $realtime;
    frame_open = 0;
  endfunction

  // Decide what the block must do with a line, at its first word.
  function automatic void line_begin(int serial, bit frame_start, bit broken, bit stray, bit ignore_word);
    int label;
    int reason;
    if (frame_start && !ignore_word) begin
      if (frame_open && frame_lines < dp_config.lines_per_frame) begin
        expect_frame_errors++;
        close_frame();
      end
      frame_id++;
      frame_full = 0;
      frame_open = (ingest_state != INGEST_OFF);
      frame_uncertain = (ingest_state == INGEST_UNSURE);
      frame_lines = 0;
    end
    line_frame[serial] = frame_id;
    line_chunk[serial] = dp_config.chunk_size;
    line_slices[serial] = dp_config.slices_per_line;
    line_resolved[serial] = 0;
    line_admitted[serial] = 0;
    line_done[serial] = 0;
    line_started[serial] = 0;
    line_end[serial] = 1.0e9;
    line_counted[serial] = 0;
    reason = REASON_NONE;
    if (ignore_word || !frame_open && !frame_full || ingest_state == INGEST_OFF) begin
      label = DROP;
      reason = REASON_STATE;
    end else if (frame_lines >= dp_config.lines_per_frame) begin
      label = DROP;
      reason = REASON_FRAME;
      expect_frame_errors++;
    end else begin
      frame_lines++;
      line_counted[serial] = 1;

      // A stray chunk or word after the last chunk sets line_error whatever
      // becomes of the line itself, which is judged as a good one.
      if (stray)
        expect_line_errors++;
      if (broken) begin
        label = DROP;
        reason = REASON_ERROR;
        expect_line_errors++;

        // A broken line that finds no room at its start sets overflow too.
        if (!force_admit && !room_certain(dp_config.chunk_size, dp_config.slices_per_line))
          maybe_overflow_lines++;
      end else if (frame_uncertain || ingest_state == INGEST_UNSURE) begin
        label = MAYBE;
        reason = REASON_STATE;
      end else if (force_drop) begin
        label = DROP;
        reason = REASON_ROOM;
        expect_overflow_lines++;
      end else if (force_admit || room_certain(dp_config.chunk_size, dp_config.slices_per_line)) begin
        label = ADMIT;
      end else begin
        label = MAYBE;
        reason = REASON_ROOM;
      end
    end
    line_label[serial] = label;
    line_reason[serial] = reason;
    serial_next = serial + 1;
    if (debug)
      $display("%0.1f line %0d frame %0d begins, outcome %0d reason %0d", $realtime, serial, frame_id, label, reason);
    if (label != DROP)
      for (int s = 0; s < dp_config.slices_per_line; s++)
        stored_words[s] += chunk_words(dp_config.chunk_size);
  endfunction

  function automatic void line_finish(int serial);
    line_end[serial] = $realtime;
    if (frame_open && line_counted[serial] && frame_lines >= dp_config.lines_per_frame) begin
      close_frame();
      frame_full = 1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // DP driver

  dp_word_t dp_queue [$];
  int dp_ignore_count = 0;

  initial begin
    dp_data = 64'h0;
    dp_byte_valid = 8'h00;
    dp_frame_start = 0;
    dp_line_start = 0;
    dp_slice_start = 0;
  end

  always @(negedge dp_clk) begin
    dp_word_t word;
    if (dp_queue.size() > 0) begin
      word = dp_queue.pop_front();
      dp_data <= word.data;
      dp_byte_valid <= word.valid;
      dp_frame_start <= word.frame_start;
      dp_line_start <= word.line_start;
      dp_slice_start <= word.slice_start;
      if (word.first)
        line_begin(word.serial, word.frame_start, word.broken, word.stray, !dp_rst_n || dp_ignore_count > 0);
      if (word.last)
        line_finish(word.serial);
    end else begin
      dp_data <= 64'($urandom) << 32 | 64'($urandom);
      dp_byte_valid <= 8'h00;
      dp_frame_start <= 1'($urandom);
      dp_line_start <= 1'($urandom);
      dp_slice_start <= 1'($urandom);
    end
    dp_ignore_count = !dp_rst_n ? 2 : ((dp_ignore_count > 0) ? dp_ignore_count - 1 : 0);
  end

  int partial_percent = 0;
  int idle_percent = 0;

  function automatic void push_idle(int words);
    dp_word_t word;
    word = '{default: 0};
    word.valid = 8'h00;
    for (int i = 0; i < words; i++) begin
      word.frame_start = 1'($urandom);
      word.line_start = 1'($urandom);
      word.slice_start = 1'($urandom);
      dp_queue.push_back(word);
    end
  endfunction

  // Queue one line of the current layout; returns its serial number.
  function automatic int push_line(bit frame_start, int shape = SHAPE_GOOD);
    int serial;
    serial = serial_alloc++;
    line_words(serial, dp_config.chunk_size, dp_config.slices_per_line, frame_start, shape, partial_percent, idle_percent,
               dp_queue);
    return serial;
  endfunction

  task automatic wait_dp_idle();
    wait (dp_queue.size() == 0);
    @(negedge dp_clk);
    @(negedge dp_clk);
  endtask

  // Queue a frame of lines, with idle words between lines.
  task automatic send_frame(int lines, int gap_words = 0, bit with_start = 1);
    for (int i = 0; i < lines; i++) begin
      void'(push_line(with_start && i == 0));
      push_idle(gap_words);
    end
  endtask

  //--------------------------------------------------------------------------
  // PHY monitor and stream checker

  localparam int SYNC_WAIT_RELEASE = 0;
  localparam int SYNC_WAIT_IDLE = 1;
  localparam int SYNC_FILL = 2;
  localparam int SYNC_RUN = 3;

  int stream_sync = 0;
  int phy_cycles_in_reset = 0;
  bit phy_reset_seen = 0;
  int phy_cycles_since_release = 0;
  rs_beat_encoder encoder;
  rate_model model;
  longint beat_count = 0;
  int block_position = 0;
  int payload_remaining = 0;
  int packet_slice = 0;
  int packet_sequence = 0;
  int packet_offset = 0;
  int packet_valid = 0;
  logic [7:0] packet_bytes [PACKET_BYTES];
  int last_packet_slice = 0;
  longint last_payload_beat [MAX_SLICES];
  longint fullness_history [MAX_SLICES][64];
  bit headers_forbidden = 0;

  // per slice payload position
  int cursor_serial [MAX_SLICES];
  int cursor_byte [MAX_SLICES];
  int search_from [MAX_SLICES];
  int slice_frame [MAX_SLICES];
  int sequence_next [MAX_SLICES];
  bit slice_frame_ended [MAX_SLICES];

  // counters
  longint count_idle_cycles = 0;
  longint count_gap_beats = 0;
  longint count_headers = 0;
  longint slice_headers [MAX_SLICES] = '{default: 0};
  longint count_parity = 0;
  longint count_payload_beats = 0;
  longint count_lines_checked = 0;
  longint count_qualify_checks = 0;
  longint count_gap_checks = 0;
  realtime core_ready_time = 0;
  bit no_underrun = 0;

  // Slices whose next header must come at the first beat that the model
  // allows, with the bytes of that packet and the beat of the header.
  bit exact_watch [MAX_SLICES] = '{default: 0};
  int exact_bytes [MAX_SLICES] = '{default: 0};
  longint exact_header [MAX_SLICES] = '{default: -1};

  // capacity window
  bit window_open = 0;
  bit window_armed = 0;
  bit phy_was_idle = 0;
  int words_since_resume = 0;
  longint window_chars = 0;
  longint window_payload_chars = 0;
  longint window_gaps = 0;
  realtime window_open_time = 0;
  realtime window_first_gap = 0;
  bit window_gap_watch = 0;
  int restart_count = 0;
  realtime restart_time_first = 0;
  realtime restart_time_last = 0;
  longint restart_chars_first = 0;
  longint restart_chars_last = 0;
  longint restart_payload_first = 0;
  longint restart_payload_last = 0;
  longint restart_gaps_first = 0;
  longint restart_gaps_last = 0;

  initial begin
    encoder = new();
    model = new();
    stream_sync = SYNC_WAIT_RELEASE;
  end

  function automatic void flush_expectations();
    for (int k = serial_flushed + 1; k < serial_next; k++)
      if (!(line_label[k] == ADMIT && line_done[k] == line_slices[k]))
        line_label[k] = DROP;
    serial_flushed = serial_next - 1;
    for (int s = 0; s < MAX_SLICES; s++) begin
      cursor_serial[s] = 0;
      cursor_byte[s] = 0;
      search_from[s] = serial_next;
      slice_frame[s] = frame_id;
      sequence_next[s] = 0;
      slice_frame_ended[s] = 1;
      stored_words[s] = 0;
      released_words[s] = 0;
      last_payload_beat[s] = -1000;
    end
    frame_open = 0;
    frame_full = 0;
    model.flush();
    encoder.clear();
    beat_count = 0;
    block_position = 0;
    payload_remaining = 0;
    last_packet_slice = -1;
    model_valid = 1;
  endfunction

  // a change of core fields matters only while some model decodes
  function automatic bit models_busy();
    for (int s = 0; s < num_slices; s++)
      if (model.running[s] && model.beat <= model.started[s] + 1 + model.config_value.delay[s] +
          longint'(model.config_value.line_period) * model.lines_per_frame)
        return 1;
    return payload_remaining > 0;
  endfunction

  function automatic logic [63:0] beat_bytes(logic [16:0] characters [4]);
    logic [63:0] value;
    for (int i = 0; i < 4; i++)
      value[16*i +: 16] = characters[i][15:0];
    return value;
  endfunction

  // line available to the core before the cutoff, for slice s
  bit available_whole_frame = 0;

  function automatic int available_certain(int s, realtime cutoff);
    int first;
    int frame;
    int total;
    first = cursor_serial[s];
    if (first == 0) begin
      for (int k = search_from[s]; k < serial_next; k++)
        if (line_label[k] != DROP && line_slices[k] > s) begin
          first = k;
          break;
        end
      if (first == 0)
        return 0;
      if (slice_frame[s] >= 0 && line_frame[first] != slice_frame[s] && !slice_frame_ended[s]) begin
        if (!frame_close_time.exists(slice_frame[s]) || frame_close_time[slice_frame[s]] > cutoff)
          return 0;
      end
    end
    frame = line_frame[first];
    total = 0;
    available_whole_frame = 0;
    for (int k = first; k < serial_next; k++) begin
      if (line_frame[k] != frame) begin
        available_whole_frame = 1;
        break;
      end
      if (line_label[k] == DROP || line_slices[k] <= s)
        continue;
      if (line_label[k] != ADMIT || line_end[k] > cutoff)
        return total;
      total += line_chunk[k] - ((k == cursor_serial[s]) ? cursor_byte[s] : 0);
    end
    if (!frame_close_time.exists(frame) || frame_close_time[frame] > cutoff)
      available_whole_frame = 0;
    else if (frame_close_time.exists(frame))
      available_whole_frame = 1;
    return total;
  endfunction


  // slice s surely had a full packet and room under its threshold
  function automatic bit certainly_qualifies(int s);
    int lookback;
    int bytes;
    realtime cutoff;
    lookback = 40;
    if (!model_valid || beat_count < lookback)
      return 0;
    if (s >= dp_config.slices_per_line)
      return 0;
    if (last_payload_beat[s] >= beat_count - lookback)
      return 0;
    if ($realtime - 64 * phy_period - 300.0 < core_ready_time)
      return 0;
    cutoff = $realtime - 64 * phy_period - 300.0;
    bytes = available_certain(s, cutoff);
    if (bytes > PACKET_BYTES)
      bytes = PACKET_BYTES;
    if (bytes < PACKET_BYTES && !(available_whole_frame && bytes > 0))
      return 0;
    if (fullness_history[s][(beat_count - lookback) % 64] + 8 * bytes > core_config.threshold[s])
      return 0;
    if ($realtime < other_until && fullness_history[s][(beat_count - lookback) % 64] + 8 * bytes > core_config_other.threshold[s])
      return 0;
    return 1;
  endfunction

  function automatic void resolve(int k, bit admitted);
    if (line_label[k] == DROP) begin
      if (admitted)
        fail($sformatf("line %0d should have been dropped but came out", k));
      return;
    end
    if (line_label[k] == ADMIT && !admitted) begin
      fail($sformatf("line %0d was admitted for certain but is missing", k));
      return;
    end
    if (line_resolved[k] && line_admitted[k] != admitted) begin
      fail($sformatf("line %0d came out in some slices and not in others", k));
      return;
    end
    if (line_label[k] == MAYBE && !line_resolved[k] && !admitted)
      for (int s = 0; s < line_slices[k]; s++)
        stored_words[s] -= chunk_words(line_chunk[k]);
    line_resolved[k] = 1;
    line_admitted[k] = admitted;
  endfunction

  // every line of a frame after the slice's position must be lost
  function automatic void close_slice_frame(int s, int frame);
    for (int k = search_from[s]; k < serial_next; k++) begin
      if (line_frame[k] > frame)
        break;
      if (line_frame[k] == frame && line_slices[k] > s && line_label[k] != DROP)
        resolve(k, 0);
      search_from[s] = k + 1;
    end
  endfunction

  // find the stored line whose chunk starts with this byte
  function automatic int find_line(int s, logic [7:0] first_byte, bit new_frame);
    for (int k = search_from[s]; k < serial_next; k++) begin
      if (line_label[k] == DROP || line_slices[k] <= s)
        continue;
      if (!new_frame && line_frame[k] != slice_frame[s])
        return 0;
      if (new_frame && slice_frame[s] >= 0 && line_frame[k] <= slice_frame[s])
        continue;
      if (k[7:0] == first_byte && !(line_resolved[k] && !line_admitted[k]))
        return k;
      if (line_label[k] == ADMIT || line_resolved[k] && line_admitted[k])
        return -k;
    end
    return 0;
  endfunction

  function automatic void finish_packet();
    int s;
    int offset_found;
    int k;
    bit new_frame;
    s = packet_slice;
    offset_found = 'hFFFF;
    if (debug)
      $display("%0.1f packet slice %0d seq %0d offset %h valid %0d bytes %h %h %h, cursor %0d/%0d search %0d frame %0d",
               $realtime, s, packet_sequence, packet_offset, packet_valid, packet_bytes[0], packet_bytes[1], packet_bytes[2],
               cursor_serial[s], cursor_byte[s], search_from[s], slice_frame[s]);
    new_frame = (packet_sequence == 0);

    // sequence and frame
    if (new_frame) begin
      if (cursor_serial[s] != 0)
        fail($sformatf("slice %0d started a frame in the middle of line %0d", s, cursor_serial[s]));
      cursor_serial[s] = 0;
      if (slice_frame[s] >= 0)
        close_slice_frame(s, slice_frame[s]);
    end else begin
      check(!slice_frame_ended[s] && packet_sequence == sequence_next[s],
            $sformatf("slice %0d sequence %0d, expected %0d%s", s, packet_sequence, sequence_next[s],
                      slice_frame_ended[s] ? " after its frame ended" : ""));
    end
    sequence_next[s] = packet_sequence + 1;
    slice_frame_ended[s] = 0;

    // payload bytes against the lines stored
    for (int p = 0; p < packet_valid; p++) begin
      if (cursor_serial[s] == 0) begin
        if (offset_found == 'hFFFF)
          offset_found = p;
        k = find_line(s, packet_bytes[p], new_frame && p == 0);
        if (k <= 0) begin
          if (k < 0)
            fail($sformatf("slice %0d: line %0d missing, byte %h at packet offset %0d", s, -k, packet_bytes[p], p));
          else
            fail($sformatf("slice %0d: payload byte %h at packet offset %0d matches no stored line", s, packet_bytes[p], p));
          cursor_serial[s] = 0;
          return;
        end
        for (int j = search_from[s]; j < k; j++)
          if (line_slices[j] > s && line_label[j] != DROP)
            resolve(j, 0);
        resolve(k, 1);
        if (new_frame && p == 0)
          slice_frame[s] = line_frame[k];
        cursor_serial[s] = k;
        cursor_byte[s] = 0;
        search_from[s] = k + 1;
        line_started[k]++;
      end
      k = cursor_serial[s];
      if (packet_bytes[p] != line_byte(k, s, cursor_byte[s])) begin
        fail($sformatf("slice %0d line %0d byte %0d is %h, expected %h", s, k, cursor_byte[s], packet_bytes[p],
                       line_byte(k, s, cursor_byte[s])));
        cursor_serial[s] = 0;
        return;
      end
      cursor_byte[s]++;
      if (cursor_byte[s] % 8 == 0)
        released_words[s]++;
      if (cursor_byte[s] == line_chunk[k]) begin
        if (cursor_byte[s] % 8 != 0)
          released_words[s]++;
        line_done[k]++;
        if (line_done[k] == line_slices[k])
          count_lines_checked++;
        cursor_serial[s] = 0;
      end
    end

    // header fields
    check(packet_offset == offset_found,
          $sformatf("slice %0d packet %0d offset %h, expected %h", s, packet_sequence, packet_offset, offset_found));
    for (int p = packet_valid; p < PACKET_BYTES; p++)
      if (packet_bytes[p] != 8'h00) begin
        fail($sformatf("slice %0d padding byte %0d is %h", s, p, packet_bytes[p]));
        break;
      end
    if (packet_valid < PACKET_BYTES) begin
      check(cursor_serial[s] == 0, $sformatf("slice %0d padded packet ends inside line %0d", s, cursor_serial[s]));
      close_slice_frame(s, slice_frame[s]);
      slice_frame_ended[s] = 1;
    end
  endfunction

  function automatic void model_step(int slice, int bytes, bit frame_start);
    for (int s = 0; s < MAX_SLICES; s++)
      fullness_history[s][beat_count % 64] = model.fullness[s];
    model.step(slice, bytes, frame_start);
  endfunction

  function automatic void process_beat(logic [16:0] characters [4]);
    logic [63:0] value;
    bit flags;
    value = beat_bytes(characters);
    flags = characters[0][16] | characters[1][16] | characters[2][16] | characters[3][16];

    // parity beat
    if (block_position == BLOCK_BEATS - 1) begin
      check(!flags, "control flag in a parity beat");
      check(value == encoder.parity(),
            $sformatf("parity beat %0d is %h, expected %h", beat_count, value, encoder.parity()));
      encoder.clear();
      count_parity++;
      model_step(-1, 0, 0);
      block_position = 0;
      beat_count++;
      return;
    end
    encoder.add_beat(value);

    if (payload_remaining > 0) begin
      int index;
      int bytes;
      check(!flags, $sformatf("control flag in payload beat of slice %0d", packet_slice));
      index = PAYLOAD_BEATS - payload_remaining;
      for (int k = 0; k < 8; k++)
        packet_bytes[8 * index + k] = value[8*k +: 8];
      bytes = packet_valid - 8 * index;
      if (bytes > 8)
        bytes = 8;
      if (bytes < 0)
        bytes = 0;
      model_step(packet_slice, bytes, index == 0 && packet_sequence == 0);
      last_payload_beat[packet_slice] = beat_count;
      count_payload_beats++;
      if (window_open)
        window_payload_chars += 4;
      payload_remaining--;
      if (payload_remaining == 0)
        finish_packet();
    end else if (is_sop(characters[0])) begin
      int s;
      s = characters[0][3:0];
      check(!characters[1][16] && !characters[2][16] && !characters[3][16], "control flag in header");
      packet_slice = s;
      packet_sequence = characters[1][15:0];
      packet_offset = characters[2][15:0];
      packet_valid = characters[3][15:0];
      count_headers++;
      if (s < MAX_SLICES)
        slice_headers[s]++;
      if (headers_forbidden)
        fail($sformatf("header of slice %0d while the core holds unconfigured", s));
      if (s >= dp_config.slices_per_line || packet_valid < 1 || packet_valid > PACKET_BYTES) begin
        fail($sformatf("bad header: slice %0d valid %0d", s, packet_valid));
        packet_valid = (packet_valid < 1 || packet_valid > PACKET_BYTES) ? PACKET_BYTES : packet_valid;
      end
      if (model_valid && s < MAX_SLICES) begin
        count_qualify_checks++;
        check(model.qualifies(s, packet_valid) ||
              $realtime < other_until && model.fullness[s] + 8 * packet_valid <= core_config_other.threshold[s],
              $sformatf("slice %0d sent at beat %0d with fullness %0d + %0d bytes over threshold %0d",
                        s, beat_count, model.fullness[s], packet_valid, core_config.threshold[s]));
      end
      if (last_packet_slice >= 0 && s < MAX_SLICES)
        for (int q = (last_packet_slice + 1) % num_slices; q != s; q = (q + 1) % num_slices)
          if (certainly_qualifies(q))
            fail($sformatf("round robin passed over slice %0d for slice %0d at beat %0d", q, s, beat_count));
      last_packet_slice = s;
      if (s < MAX_SLICES && exact_watch[s]) begin
        exact_watch[s] = 0;
        exact_header[s] = beat_count;
      end
      if (window_armed) begin
        window_armed = 0;
        window_open = 1;
        window_open_time = $realtime;
        window_gap_watch = 1;
      end
      payload_remaining = PAYLOAD_BEATS;
      model_step(-1, 0, 0);
    end else if (characters[0] == CHAR_GAP && characters[1] == CHAR_GAP && characters[2] == CHAR_GAP && characters[3] == CHAR_GAP) begin
      count_gap_beats++;
      if (window_gap_watch) begin
        window_gap_watch = 0;
        window_first_gap = $realtime;
      end
      if (window_open) begin
        window_gaps++;
        if (debug)
          $display("%0.1f gap beat %0d in the window", $realtime, beat_count);
      end
      for (int q = 0; q < num_slices; q++) begin
        if (certainly_qualifies(q))
          fail($sformatf("gap beat %0d while slice %0d qualified: fullness %0d, %0d bytes available, cursor %0d/%0d",
                         beat_count, q, fullness_history[q][(beat_count - 40) % 64],
                         available_certain(q, $realtime - 64 * phy_period - 300.0), cursor_serial[q], cursor_byte[q]));
        count_gap_checks++;
      end
      for (int q = 0; q < MAX_SLICES; q++)
        if (exact_watch[q] && model_valid && model.qualifies(q, exact_bytes[q]))
          fail($sformatf("gap beat %0d while slice %0d qualified with fullness %0d and a packet of %0d bytes", beat_count, q,
                         model.fullness[q], exact_bytes[q]));
      model_step(-1, 0, 0);
    end else begin
      fail($sformatf("beat %0d between packets is neither header nor gap: %h %h %h %h", beat_count,
                     characters[0], characters[1], characters[2], characters[3]));
      model_step(-1, 0, 0);
    end
    block_position++;
    beat_count++;
  endfunction

  // A beat is IDLE or GAP on every lane, a header with SOP on lane 0 alone,
  // or data on every lane. A lane out of step breaks one of these.
  function automatic bit beat_shape_ok(logic [16:0] characters [4]);
    int flags;
    flags = 0;
    for (int i = 0; i < 4; i++)
      flags += characters[i][16];
    if (flags == 0)
      return 1;
    if (characters[0] == CHAR_IDLE || characters[0] == CHAR_GAP)
      return characters[1] == characters[0] && characters[2] == characters[0] && characters[3] == characters[0];
    return flags == 1 && is_sop(characters[0]);
  endfunction

  always @(negedge phy_clk)
    if (!monitors_off)
      phy_edge();

  task automatic phy_edge();
    logic [33:0] lanes [4];
    logic [16:0] low [4];
    logic [16:0] high [4];
    int idle_count;
    lanes[0] = phy_lane0_data;
    lanes[1] = phy_lane1_data;
    lanes[2] = phy_lane2_data;
    lanes[3] = phy_lane3_data;
    idle_count = 0;
    for (int i = 0; i < 4; i++) begin
      low[i] = lanes[i][16:0];
      high[i] = lanes[i][33:17];
      idle_count += (low[i] == CHAR_IDLE) + (high[i] == CHAR_IDLE);
    end

    // the lanes hold IDLE in a PHY reset and for three cycles after
    if (!phy_rst_n)
      phy_cycles_in_reset++;
    else
      phy_cycles_in_reset = (phy_cycles_in_reset > 0) ? -3 : ((phy_cycles_in_reset < 0) ? phy_cycles_in_reset + 1 : 0);
    if (phy_cycles_in_reset > 1 || phy_cycles_in_reset < 0)
      check(idle_count == 8, "lanes not IDLE in or just after the PHY reset");

    // nothing is judged before the PHY reset has acted once
    if (phy_reset_seen && idle_count != 0 && idle_count != 8)
      fail($sformatf("IDLE on some lanes only: %h %h %h %h", lanes[0], lanes[1], lanes[2], lanes[3]));

    // every lane carries its character of the same beat
    if (phy_reset_seen && !$isunknown({lanes[0], lanes[1], lanes[2], lanes[3]})) begin
      check(beat_shape_ok(low), $sformatf("first beat of the cycle differs across lanes: %h %h %h %h",
                                          low[0], low[1], low[2], low[3]));
      check(beat_shape_ok(high), $sformatf("second beat of the cycle differs across lanes: %h %h %h %h",
                                           high[0], high[1], high[2], high[3]));
    end
    if (phy_cycles_in_reset > 1)
      phy_reset_seen = 1;
    if ($isunknown({lanes[0], lanes[1], lanes[2], lanes[3]}) && stream_sync == SYNC_RUN)
      fail("unknown bits on the lanes");

    if (!dp_rst_n || !core_rst_n || !phy_rst_n) begin
      if (stream_sync != SYNC_WAIT_RELEASE)
        flush_expectations();
      stream_sync = SYNC_WAIT_RELEASE;
      phy_cycles_since_release = 0;
    end else if (stream_sync == SYNC_WAIT_RELEASE) begin
      stream_sync = SYNC_WAIT_IDLE;
      phy_cycles_since_release = 0;
    end
    phy_cycles_since_release++;

    case (stream_sync)
      SYNC_WAIT_IDLE: begin
        if (idle_count == 8) begin
          stream_sync = SYNC_FILL;
          flush_expectations();
        end else if (phy_cycles_since_release > 4)
          fail("no IDLE after a datapath reset");
      end
      SYNC_FILL: begin
        if (idle_count == 0) begin
          stream_sync = SYNC_RUN;
          words_since_resume = 0;
        end
      end
      default: ;
    endcase

    if (stream_sync == SYNC_RUN) begin
      if (idle_count == 8) begin
        count_idle_cycles++;
        if (no_underrun)
          fail("lanes ran empty");

        // Output resumes with 16 words stored and stops only when the FIFOs
        // are empty, so every run of words is at least 16 cycles long.
        if (words_since_resume > 0 && words_since_resume < LANE_START_LEVEL)
          fail($sformatf("lanes ran empty after %0d words", words_since_resume));
        words_since_resume = 0;
        phy_was_idle = 1;
      end else begin
        words_since_resume++;
        if (window_open && phy_was_idle) begin
          restart_count++;
          restart_time_last = $realtime;
          restart_chars_last = window_chars;
          restart_payload_last = window_payload_chars;
          restart_gaps_last = window_gaps;
          if (debug)
            $display("%0.1f restart %0d after %0d characters", $realtime, restart_count, window_chars);
          if (restart_count == 1) begin
            restart_time_first = restart_time_last;
            restart_chars_first = window_chars;
            restart_payload_first = window_payload_chars;
            restart_gaps_first = window_gaps;
          end
        end
        phy_was_idle = 0;
        if (window_open)
          window_chars += 8;
        process_beat(low);
        process_beat(high);
      end
    end
  endtask


  //--------------------------------------------------------------------------
  // common sequences

  task automatic reset_all();
    dp_rst_n = 0;
    core_rst_n = 0;
    phy_rst_n = 0;
    ring_rst_n = 0;
    #100;
    ring_rst_n = 1;
    dp_rst_n = 1;
    core_rst_n = 1;
    phy_rst_n = 1;
    ingest_state = INGEST_OFF;
    #60;
    macro_checks_on = 1;
  endtask

  // A threshold decides packet starts but never moves a model, so only the
  // other core fields and the rate make a busy model unsure.
  function automatic bit model_changes(full_config_t wanted);
    core_config_t fields;
    fields = wanted.core;
    fields.threshold = core_config.threshold;
    return !same_core(fields, core_config, num_slices) || wanted.rate != dp_config.rate;
  endfunction

  // apply the staged set and wait for both acknowledges
  task automatic apply(bit layout_expected = 1);
    logic [31:0] value;
    bit layout_taken;
    stage();
    layout_taken = 1;
    if (!same_layout(staged, dp_config, num_slices)) begin
      reg_read(REG_APPLY, value);
      layout_taken = value[3] && !dp_config.ingest_enable;
      check(layout_taken == layout_expected, $sformatf("layout apply expected %s, drained %0d ingest %0d",
                                                       layout_expected ? "taken" : "refused", value[3], dp_config.ingest_enable));
    end
    if (staged.ingest_enable != dp_config.ingest_enable || layout_taken && !same_layout(staged, dp_config, num_slices))
      ingest_state = INGEST_UNSURE;
    if (model_changes(staged) && models_busy())
      model_valid = 0;
    core_config_other = staged.core;
    other_until = 1.0e12;
    reg_write(REG_APPLY, 32'h1);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_APPLY, value);
      if (!value[0])
        break;
    end
    check(!value[0], "apply still pending after 100 reads");
    check(value[1] && value[2], $sformatf("APPLY reads %h after an apply, both domains should be configured", value));
    dp_config.ingest_enable = staged.ingest_enable;
    dp_config.rate = staged.rate;
    if (layout_taken) begin
      dp_config.chunk_size = staged.chunk_size;
      dp_config.slices_per_line = staged.slices_per_line;
      dp_config.lines_per_frame = staged.lines_per_frame;
      dp_config.region_base = staged.region_base;
      dp_config.region_size = staged.region_size;
    end
    core_config_other = core_config;
    other_until = $realtime + 64 * phy_period + 500.0;
    core_config = staged.core;
    model.config_value = core_config;
    model.lines_per_frame = dp_config.lines_per_frame;
    ingest_state = dp_config.ingest_enable ? INGEST_ON : INGEST_OFF;
    dp_configured_expected = 1;
    core_configured_expected = 1;
    if (headers_forbidden)
      core_ready_time = $realtime;
    headers_forbidden = 0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // The tail of an open frame waits for more lines, so only lines of
  // closed frames must come out in full.
  function automatic bit line_required(int k);
    return line_label[k] == ADMIT && line_done[k] < line_slices[k] && frame_close_time.exists(line_frame[k]);
  endfunction

  // wait until every line that must come out has come out
  task automatic wait_output(realtime limit);
    realtime start;
    bit pending;
    wait_dp_idle();
    start = $realtime;
    forever begin
      pending = 0;
      for (int k = serial_flushed + 1; k < serial_next; k++)
        if (line_required(k))
          pending = 1;
      if (!pending)
        break;
      if ($realtime - start > limit) begin
        for (int k = serial_flushed + 1; k < serial_next; k++)
          if (line_required(k)) begin
            fail($sformatf("line %0d of frame %0d not sent after %0.0f ns (%0d of %0d slices)", k, line_frame[k], limit,
                           line_done[k], line_slices[k]));
            for (int q = 0; q < line_slices[k]; q++)
              if (debug)
                $display("  slice %0d: fullness %0d threshold %0d, %0d bytes available, model running %0d decoding %0d",
                         q, model.fullness[q], core_config.threshold[q], available_certain(q, $realtime - 1000.0),
                         model.running[q], model.draining(q));
            break;
          end
        break;
      end
      #100;
    end
  endtask

  // end a frame by disabling the ingest, and wait for the regions to drain
  task automatic stop_ingest(realtime limit = 20000.0);
    staged.ingest_enable = 0;
    apply();
    close_frame();
    frame_full = 0;
    wait_drained(limit);
  endtask

  task automatic wait_drained(realtime limit);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_APPLY, value);
      if (value[3])
        break;
      if ($realtime - start > limit) begin
        fail("drained never rose after the ingest stopped");
        break;
      end
    end
  endtask

  // lost lines by reason, against the overflow flag
  task automatic check_status(bit expect_underrun = 0, bit allow_overflow = 0);
    logic [31:0] status;
    int room_drops;
    room_drops = expect_overflow_lines;
    for (int k = status_from_serial; k < serial_next; k++)
      if (line_label[k] == MAYBE && line_reason[k] == REASON_ROOM && line_done[k] == 0)
        room_drops++;
    read_status(status);
    if (!allow_overflow)
      check(status[0] == (room_drops > 0) || status[0] && maybe_overflow_lines > 0,
            $sformatf("overflow flag %0d with %0d lines dropped for room", status[0], room_drops));
    check(status[1] == (expect_line_errors > 0), $sformatf("line_error flag %0d, %0d broken lines sent", status[1], expect_line_errors));
    check(status[2] == (expect_frame_errors > 0), $sformatf("frame_error flag %0d, %0d frame errors sent", status[2], expect_frame_errors));
    check(status[3] == expect_underrun, $sformatf("underrun flag %0d, expected %0d", status[3], expect_underrun));
  endtask

  task automatic check_model_flags();
    logic [31:0] high;
    logic [31:0] low;
    logic [MAX_SLICES-1:0] expected_high;
    logic [MAX_SLICES-1:0] expected_low;
    reg_read(REG_MODEL_HIGH, high);
    reg_read(REG_MODEL_LOW, low);
    for (int s = 0; s < MAX_SLICES; s++) begin
      expected_high[s] = model.high_flag[s];
      expected_low[s] = model.low_flag[s];
    end
    check(high == 32'(expected_high), $sformatf("MODEL_HIGH %h, model gives %h", high, expected_high));
    check(low == 32'(expected_low), $sformatf("MODEL_LOW %h, model gives %h", low, expected_low));
  endtask

  // The layout of the interface document's burst figures (8 slices of 256
  // words, 480-byte chunks) whatever NUM_SLICES is, with a model that stays
  // in bounds at 40 Gb/s in 48G mode.
  function automatic void stage_workload(int lines_per_frame);
    staged.ingest_enable = 1;
    staged.rate = 0;
    staged.lines_per_frame = lines_per_frame;
    staged.chunk_size = 480;
    staged.slices_per_line = 8;
    for (int s = 0; s < 8; s++) begin
      staged.region_base[s] = 256 * s;
      staged.region_size[s] = 256;
    end
    staged.core.line_period = 512;
    staged.core.line_active = 480;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = 8 << 12;
      staged.core.delay[s] = 768;
    end
  endfunction

  task automatic summary();
    $display("lines checked %0d, headers %0d, payload beats %0d, gap beats %0d, parity beats %0d, idle cycles %0d",
             count_lines_checked, count_headers, count_payload_beats, count_gap_beats, count_parity, count_idle_cycles);
    $display("threshold checks %0d, gap checks %0d, checks %0d, %0.0f ns", count_qualify_checks, count_gap_checks, checks,
             $realtime);
  endtask

  //--------------------------------------------------------------------------
  // runs

  // A sustained 40 Gb/s fits the 48G link, so no line may be dropped.
  task automatic run_workload48();
    stage_workload(10);
    apply();
    force_admit = 1;
    no_underrun = 1;
    send_frame(10);
    push_idle(1500);
    send_frame(10);
    wait_output(6000.0);
    check_status();
    check_model_flags();
    check(count_gap_beats < count_payload_beats, "workload sent more gaps than payload");
  endtask

  task automatic run_workload24();
    stage_workload(10);
    staged.rate = 1;
    staged.core.line_period = 256;
    staged.core.line_active = 240;
    for (int s = 0; s < num_slices; s++)
      staged.core.delay[s] = 1200;
    apply();
    phy_period = 6.0;
    #200;

    // Four lines from empty at the full rate are never dropped. The fifth
    // may be, so the rest of the frame follows only once the pool has room.
    force_admit = 1;
    send_frame(4);
    wait_dp_idle();
    force_admit = 0;
    push_idle(2500);
    for (int i = 0; i < 6; i++) begin
      void'(push_line(0));
      push_idle(900);
    end
    wait_output(15000.0);
    check_status();
    scan_freeze(0);
  endtask

  task automatic run_capacity();
    real cycles;
    stage_workload(2160);
    for (int s = 0; s < num_slices; s++) begin
      staged.core.threshold[s] = 0;
      staged.core.drain[s] = 0;
    end
    apply();
    phy_period = capacity_phy_period;

    // fill the pool while every slice is held back
    force_admit = 1;
    send_frame(4);
    wait_dp_idle();
    force_admit = 0;
    #300;

    // release every slice and keep the ingest at 40 Gb/s
    for (int s = 0; s < num_slices; s++)
      staged.core.threshold[s] = 'hFFFFF;
    send_frame(8, 0, 0);
    window_armed = 1;
    apply();
    wait (window_open);

    // Measure between two restarts after an underrun, where the lane
    // FIFOs hold the same 16 words, so characters seen equal those sent.
    // Every slice must stay ready to the end of the window. The pool starts
    // with four lines a slice, the next two are dropped for room while the
    // slices are held, and 40 Gb/s refills it more slowly than the core
    // empties it, so the first gap beat comes about 1.9 us after the first
    // header at 1.125 GHz and 1.27 us at 1.25 GHz. A window of 1 us still
    // holds at least three restarts at either grade.
    if (debug)
      $display("%0.1f window opens", $realtime);
    #1000;
    window_open = 0;
    if (debug) begin
      $display("%0.1f window closes, restarts %0d from %0.1f to %0.1f", $realtime, restart_count, restart_time_first,
               restart_time_last);
      for (int s = 0; s < dp_config.slices_per_line; s++)
        $display("  slice %0d: at most %0d words stored", s, stored_words[s] - released_words[s]);
    end
    check(restart_count >= 3, $sformatf("only %0d restarts in the capacity window", restart_count));
    check(restart_gaps_last == restart_gaps_first, $sformatf("%0d gap beats in the capacity window", restart_gaps_last - restart_gaps_first));
    check(window_gaps == 0, $sformatf("%0d gap beats from the first header to the end of the capacity window", window_gaps));
    cycles = (restart_time_last - restart_time_first) / fast_period;
    if (cycles > 0) begin
      $display("FIGURE chars_per_cycle %0.3f", real'(restart_chars_last - restart_chars_first) / cycles);
      $display("FIGURE payload_chars_per_cycle %0.3f", real'(restart_payload_last - restart_payload_first) / cycles);
      check(real'(restart_payload_last - restart_payload_first) / cycles <= 3.78 + 0.01, "payload characters above 3.78 a cycle");

      // 480-byte chunks are whole words, so the core sends a beat every cycle
      check(real'(restart_chars_last - restart_chars_first) / cycles >= 4.0 - 0.02,
            $sformatf("%0.3f characters a core cycle with whole-word chunks", real'(restart_chars_last - restart_chars_first) / cycles));
    end
    wait_dp_idle();
    stop_ingest();
    wait_output(10000.0);
    if (debug)
      $display("first gap beat %0.1f ns after the window opened", window_first_gap - window_open_time);
    check_status(1);
  endtask

  // Pulse one reset, released just after a falling edge of its own clock
  // so that the first cycle after it is known exactly.
  task automatic pulse_reset(string which, realtime length);
    case (which)
      "dp": begin
        dp_rst_n = 0;
        #(length);
        @(negedge dp_clk);
        #0.1;
        dp_rst_n = 1;
        ingest_state = INGEST_OFF;
        dp_configured_expected = 0;
        dp_config = config_reset();
      end
      "core": begin
        core_rst_n = 0;
        #(length);
        @(negedge core_fast_clk);
        #0.1;
        core_rst_n = 1;
        core_configured_expected = 0;
        core_config = core_config_reset();
        model.config_value = core_config;
        headers_forbidden = 1;
        core_ready_time = 1.0e12;
      end
      "phy": begin
        phy_rst_n = 0;
        #(length);
        @(negedge phy_clk);
        #0.1;
        phy_rst_n = 1;
      end
      "ring": begin
        @(negedge ring_clk);
        #0.1;
        ring_rst_n = 0;
        #(length);
        @(negedge ring_clk);
        #0.1;
        ring_rst_n = 1;
        ring_image = config_reset();
        clear_expected_flags();
      end
      default: begin
        dp_rst_n = 0;
        core_rst_n = 0;
        phy_rst_n = 0;
        ring_rst_n = 0;
        #(length);
        @(negedge dp_clk);
        #0.1;
        dp_rst_n = 1;
        core_rst_n = 1;
        phy_rst_n = 1;
        ring_rst_n = 1;
        ingest_state = INGEST_OFF;
        dp_configured_expected = 0;
        core_configured_expected = 0;
        dp_config = config_reset();
        core_config = core_config_reset();
        model.config_value = core_config;
        ring_image = config_reset();
        headers_forbidden = 1;
        core_ready_time = 1.0e12;
        clear_expected_flags();
      end
    endcase
  endtask

  function automatic void clear_expected_flags();
    expect_overflow_lines = 0;
    maybe_overflow_lines = 0;
    expect_line_errors = 0;
    expect_frame_errors = 0;
    status_from_serial = serial_alloc;
    model.clear_flags();
  endfunction

  task automatic check_configured(string where);
    logic [31:0] value;
    reg_read(REG_APPLY, value);
    check(value[0] == 0 && value[1] == dp_configured_expected && value[2] == core_configured_expected,
          $sformatf("%s: APPLY reads %h, expected dp_configured %0d core_configured %0d", where, value,
                    dp_configured_expected, core_configured_expected));
  endtask

  // at least one line must have come out since the mark
  task automatic check_progress(longint mark, string where);
    check(count_lines_checked > mark, $sformatf("%s: no line came out", where));
  endtask

  task automatic run_resets();
    longint mark;
    logic [31:0] value;
    stage_workload(4);
    apply();

    // dp reset alone in mid-frame, then restart at the next frame start
    send_frame(4);
    #1500;
    pulse_reset("dp", 48.0);
    #200;
    check_configured("after dp reset");
    wait_dp_idle();
    void'(push_line(1));
    wait_dp_idle();
    apply();
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, "after dp reset");

    // phy reset alone keeps the configuration
    send_frame(4);
    #1200;
    pulse_reset("phy", 48.0);
    #200;
    check_configured("after phy reset");
    wait_dp_idle();
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, "after phy reset");

    // phy reset swept over the lane FIFO crossing
    for (int step = 0; step < 4; step++) begin
      send_frame(2);
      #(700.0 + step * fast_period * 3);
      pulse_reset("phy", 48.0);
      wait_dp_idle();
      #300;
    end
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, "after the phy sweep");

    // core reset alone: the core holds until the next apply
    send_frame(4);
    #1000;
    pulse_reset("core", 48.0);
    #200;
    check_configured("after core reset");
    wait_dp_idle();
    send_frame(4, 20);
    wait_dp_idle();
    #1000;
    apply(0);
    mark = count_lines_checked;
    wait_output(5000.0);
    check_progress(mark, "after core reset");

    // dp reset swept across the apply crossing
    for (int step = 0; step < 5; step++) begin
      int first;
      staged.core.threshold[0] = 'hFFFFF - step - 1;
      stage();
      @(posedge ring_clk);
      first = ring_send(NODE, CMD_WRITE, REG_APPLY, 32'h1);
      wait (ring_index == first + 8);
      #(step * dp_period * 2);
      pulse_reset("dp", 48.0);

      // Either outcome of the apply is allowed, but it must not stay pending.
      for (int i = 0; i < 20; i++) begin
        reg_read(REG_APPLY, value);
        if (!value[0])
          break;
      end
      check(!value[0], $sformatf("apply left pending after a dp reset at step %0d", step));
      apply();
    end
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, "after the dp reset sweep");

    // every reset together at the minimum length, at a random phase
    send_frame(4);
    #(1000.0 + $urandom_range(0, 100) * 0.37);
    pulse_reset("all", 48.0);
    #200;
    check_configured("after all resets");
    wait_dp_idle();
    staged = config_reset();
    stage_workload(4);
    apply();
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, "after all resets");

    // ring reset alone, with a frame offered in the first cycle after it
    send_frame(4, 20);
    pulse_reset("ring", 80.0);
    void'(ring_send(NODE, CMD_WRITE, REG_FRAME, 32'h0000_0033));
    wait (ring_queue.size() == 0);
    #200;
    reg_read(REG_FRAME, value);
    check(value == 32'd2160, $sformatf("write in the first ring cycle after reset was taken: FRAME %h", value));
    check_configured("after ring reset");
    wait_output(5000.0);
    check_status();
    scan_freeze();
  endtask

  // With scan_mode high, scan_clk replaces every root, so the core sends at
  // most one beat a scan_clk cycle while the PHY side takes two. Once the
  // FIFOs have run dry the lanes carry one word every other cycle, whichever
  // core clock was selected. The functional clocks keep running throughout.
  task automatic scan_capture(int cycles);
    int words;
    words = 0;
    repeat (cycles) begin
      @(negedge scan_clk);
      if (phy_lane0_data[16:0] != CHAR_IDLE)
        words++;
    end
    if (debug)
      $display("%0.1f %0d lane words in %0d scan_clk cycles", $realtime, words, cycles);
    check(words <= cycles / 2 + LANE_WORDS + 1,
          $sformatf("%0d lane words in %0d scan_clk cycles, more than the core sends on scan_clk", words, cycles));
    check(words >= cycles / 2 - 2 * LANE_START_LEVEL,
          $sformatf("only %0d lane words in %0d scan_clk cycles", words, cycles));
  endtask

  // Scan mode entered in mid-traffic. After a capture phase on scan_clk,
  // holding scan_clk low must stop every flop, so no output may move while
  // the functional clocks run on. The monitors stop first and the run ends
  // here.
  task automatic scan_freeze(bit with_traffic = 1);
    logic [33:0] lanes [4];
    logic [7:0] ring_value;
    logic [7:0] scan_value;
    if (with_traffic) begin
      send_frame(4, 20);
      #1500;
    end
    @(negedge scan_clk);
    monitors_off = 1;
    scan_mode = 1'b1;
    scan_capture(400);
    scan_clock_run = 0;
    #2.0;
    lanes = '{phy_lane0_data, phy_lane1_data, phy_lane2_data, phy_lane3_data};
    ring_value = ring_out;
    scan_value = scan_out;
    for (int i = 0; i < 100; i++) begin
      @(negedge phy_clk);
      check(lanes[0] === phy_lane0_data && lanes[1] === phy_lane1_data && lanes[2] === phy_lane2_data &&
            lanes[3] === phy_lane3_data, "lanes moved in scan mode with scan_clk held");
      check(ring_out === ring_value, "ring_out moved in scan mode with scan_clk held");
      check(scan_out === scan_value, "scan_out moved in scan mode with scan_clk held");
    end
    check(!$isunknown({lanes[0], lanes[1], lanes[2], lanes[3]}), "lanes unknown when scan mode began");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [7:0] answer;
    int first [$];
    int addresses [$];
    logic [31:0] expected;
    logic [31:0] mask;

    // reset values and access types of the whole map
    for (int a = 0; a < 'h10 + 4 * num_slices + 4; a++)
      addresses.push_back(a);
    addresses.push_back('h7E);
    addresses.push_back('hFF);
    @(posedge ring_clk);
    foreach (addresses[i])
      first.push_back(ring_send(NODE, CMD_READ, 8'(addresses[i]), 32'hFFFF_FFFF));
    wait (ring_index > first[$] + 12);
    foreach (addresses[i]) begin
      int a;
      bit used;
      a = addresses[i];
      for (int k = 0; k < 4; k++)
        value[8*k +: 8] = ring_out_log[first[i] + 8 + k];
      answer = ring_out_log[first[i] + 6];
      used = 1;
      case (a)
        0: expected = {8'h49, 8'h46, 8'(num_slices), 8'h02};
        1: expected = 0;
        2: expected = 32'h8;
        3, 4, 5, 6, 7: expected = 0;
        8, 9, 'hA, 'hB: expected = image_of(staged, a, num_slices);
        default: begin
          if (a >= 'h10 && a < 'h10 + 4 * num_slices)
            expected = image_of(staged, a, num_slices);
          else begin
            used = 0;
            expected = 0;
          end
        end
      endcase
      // APPLY reads 8 after reset, drained alone, since the ingest is
      // stopped and every region empty.
      check(answer == (used ? 8'h82 : 8'hC2), $sformatf("read of %h answered %h", a, answer));
      check(value == expected, $sformatf("register %h reads %h after reset, expected %h", a, value, expected));
    end

    // writes to read-only and unused addresses are refused
    reg_write(REG_ID, 32'h0, 'hC1);
    reg_write(8'h0C, 32'h1, 'hC1);
    reg_write(8'h10 + 4 * num_slices, 32'h1, 'hC1);
    reg_read(REG_ID, value);
    check(value[31:16] == 16'h4946, "ID changed by a write");

    // unused bits read as zero
    addresses = '{REG_CONTROL, REG_CHUNK, REG_FRAME, REG_LINE, REG_RC_SIZE, 'h10, 'h11, 'h12, 'h13,
                  'h10 + 4 * (num_slices - 1), 'h13 + 4 * (num_slices - 1)};
    foreach (addresses[i])
      reg_post(8'(addresses[i]), 32'hFFFF_FFFF);
    ring_wait_posted();
    foreach (addresses[i]) begin
      case ((addresses[i] < 'h10) ? addresses[i] : 'h10 + (addresses[i] - 'h10) % 4)
        REG_CONTROL: mask = 32'h3;
        REG_CHUNK: mask = 32'h000F_0FFF;
        REG_FRAME: mask = 32'hFFFF;
        REG_LINE: mask = 32'hFFFF_FFFF;
        REG_RC_SIZE: mask = 32'hF_FFFF;
        'h10: mask = 32'h0FFF_07FF;
        'h11, 'h12: mask = 32'hF_FFFF;
        default: mask = 32'hFFFF;
      endcase
      reg_read(8'(addresses[i]), value);
      check(value == mask, $sformatf("register %h reads %h after writing ones, expected %h", addresses[i], value, mask));
    end

    // each field of a slice keeps its own value when another is written
    for (int s = 0; s < num_slices; s++) begin
      reg_post(8'('h13 + 4 * s), 32'(16'h1234 + s));
      reg_post(8'('h11 + 4 * s), 32'(20'h5_6780 + s));
      reg_post(8'('h12 + 4 * s), 32'(20'h9_ABC0 + s));
      reg_post(8'('h10 + 4 * s), {4'h0, 12'(16 + s), 5'h0, 11'(32 * s)});
    end
    ring_wait_posted();
    for (int s = 0; s < num_slices; s++) begin
      reg_read(8'('h13 + 4 * s), value);
      check(value == 32'(16'h1234 + s), $sformatf("DELAY_%0d reads %h after its slice's other writes", s, value));
      reg_read(8'('h11 + 4 * s), value);
      check(value == 32'(20'h5_6780 + s), $sformatf("DRAIN_%0d reads %h after its slice's other writes", s, value));
      reg_read(8'('h12 + 4 * s), value);
      check(value == 32'(20'h9_ABC0 + s), $sformatf("THRESHOLD_%0d reads %h after its slice's other writes", s, value));
      reg_read(8'('h10 + 4 * s), value);
      check(value == {4'h0, 12'(16 + s), 5'h0, 11'(32 * s)}, $sformatf("REGION_%0d reads %h after its slice's other writes", s, value));
    end

    // frames for other nodes pass unchanged, idle bytes too
    ring_idle_random = 1;
    @(posedge ring_clk);
    void'(ring_send(8'h20, CMD_WRITE, REG_CONTROL, 32'h7E7E_0001));
    void'(ring_send(8'h11, CMD_READ, REG_ID, 32'h1234_5678));
    void'(ring_send(8'h00, 8'h81, 8'h7E, 32'h0000_007E));
    void'(ring_send(8'h7E, CMD_WRITE, REG_FRAME, 32'h0));
    wait (ring_queue.size() == 0);
    repeat (40) @(posedge ring_clk);
    ring_idle_random = 0;
    repeat (8) @(posedge ring_clk);

    // a ring reset restores the staged values
    pulse_reset("ring", 80.0);
    repeat (6) @(posedge ring_clk);
    reg_read(REG_CHUNK, value);
    check(value == image_of(config_reset(), REG_CHUNK, num_slices), $sformatf("CHUNK reads %h after ring reset", value));

    // refused writes while an apply is pending, held by stopping the core clocks
    staged.ingest_enable = 1;
    staged.lines_per_frame = 4;
    stage();
    core_clocks_run = 0;
    reg_write(REG_APPLY, 32'h1);
    #300;
    reg_read(REG_APPLY, value);
    check(value[0] == 1, $sformatf("pending not set while the core cannot acknowledge: APPLY %h", value));
    reg_write(REG_CHUNK, 32'h0008_0100, 'hC1);
    reg_read(REG_CHUNK, value);
    check(value == image_of(staged, REG_CHUNK, num_slices), $sformatf("CHUNK changed by a refused write: %h", value));
    reg_write(REG_APPLY, 32'h1);
    core_clocks_run = 1;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_APPLY, value);
      if (!value[0])
        break;
    end
    check(value[2:0] == 3'b110, $sformatf("apply did not complete once the core clocks ran: APPLY %h", value));
    dp_config = staged;
    core_config = staged.core;
    ingest_state = INGEST_ON;
    dp_configured_expected = 1;
    core_configured_expected = 1;
    headers_forbidden = 0;
    core_ready_time = $realtime;

    // layout refused while the ingest runs, and write-1-to-clear
    send_frame(4, 20);
    staged.chunk_size = 400;
    apply(0);
    reg_read(REG_STATUS, value);
    check(value[4] == 1, $sformatf("layout_refused not set: STATUS %h", value));
    reg_write(REG_STATUS, 32'h0);
    reg_read(REG_STATUS, value);
    check(value[4] == 1, "STATUS cleared by writing zero");
    reg_write(REG_STATUS, 32'h10);
    reg_read(REG_STATUS, value);
    check(value[4] == 0, "layout_refused not cleared by writing one");
    staged.chunk_size = dp_config.chunk_size;
    wait_output(5000.0);

    // ring reset in mid-traffic after one apply, then after two
    for (int applies = 1; applies <= 2; applies++) begin
      longint mark;
      if (applies == 2) begin
        stage();
        apply();
        apply();
      end
      mark = count_lines_checked;
      send_frame(4, 60);
      #900;
      pulse_reset("ring", 80.0);
      wait_output(6000.0);
      check_progress(mark, "ring reset in traffic");
      check_configured("after ring reset in traffic");
      reg_read(REG_STATUS, value);
      check(value == 0, $sformatf("STATUS %h after a ring reset in traffic", value));
    end

    // ring reset swept between the dp and core acknowledges of an apply
    for (int step = 0; step < 6; step++) begin
      int frame_first;
      bit dp_took;
      bit core_took;
      longint mark;
      pulse_reset("dp", 48.0);
      pulse_reset("core", 48.0);
      staged = config_reset();
      staged.ingest_enable = 1;
      staged.chunk_size = 64 + 8 * step;
      staged.slices_per_line = 2;
      staged.lines_per_frame = 2;
      staged.core.threshold[1] = 'hFFFF0;
      stage();
      @(posedge ring_clk);
      frame_first = ring_send(NODE, CMD_WRITE, REG_APPLY, 32'h1);
      wait (ring_index == frame_first + 8 + step);
      pulse_reset("ring", 80.0);
      #300;
      reg_read(REG_APPLY, value);
      dp_took = value[1];
      core_took = value[2];
      check(value[0] == 0, $sformatf("apply pending after a ring reset at step %0d", step));
      if (dp_took) begin
        dp_config = staged;
        ingest_state = INGEST_ON;
      end
      if (core_took) begin
        core_config = staged.core;
        model.config_value = core_config;
        headers_forbidden = 0;
        core_ready_time = $realtime;
      end
      mark = count_lines_checked;
      send_frame(2, 10);
      wait_dp_idle();
      #400;
      staged.core.threshold[1] = 'hFFFF0;
      apply(!dp_took);
      if (!dp_took) begin
        send_frame(2, 10);
      end
      wait_output(4000.0);
      check_progress(mark, $sformatf("ring reset sweep step %0d", step));
    end
    check_status();
  endtask

  // Stop the ingest, wait for drained, and apply a new layout.
  task automatic relayout();
    full_config_t wanted;
    wanted = staged;
    staged.chunk_size = dp_config.chunk_size;
    staged.slices_per_line = dp_config.slices_per_line;
    staged.lines_per_frame = dp_config.lines_per_frame;
    staged.region_base = dp_config.region_base;
    staged.region_size = dp_config.region_size;
    stop_ingest();
    wait_output(10000.0);
    staged = wanted;
    staged.ingest_enable = 1;
    apply();
  endtask

  task automatic run_limits();
    int base;
    // one slice of 4095-byte chunks in an uneven region, past the count wrap
    staged.ingest_enable = 1;
    staged.chunk_size = 4095;
    staged.slices_per_line = 1;
    staged.lines_per_frame = 10;
    staged.region_base[0] = 1;
    staged.region_size[0] = 2047;
    apply();
    partial_percent = 20;
    send_frame(10, 150);
    wait_output(8000.0);

    // minimum chunk, every slice, regions of 171 and 170 words
    partial_percent = 0;
    staged.chunk_size = 64;
    staged.slices_per_line = num_slices;
    staged.lines_per_frame = 6;
    base = 0;
    for (int s = 0; s < num_slices; s++) begin
      staged.region_base[s] = base;
      staged.region_size[s] = (s % 2) ? 170 : 171;
      base += staged.region_size[s];
    end
    relayout();
    for (int frame = 0; frame < 8; frame++)
      send_frame(6, 24);
    wait_output(8000.0);

    // broken lines and frame errors
    void'(push_line(1));
    void'(push_line(0, SHAPE_SHORT));
    void'(push_line(0, SHAPE_LONG));
    // A chunk past slices_per_line is dropped alone. Its line is already
    // complete and may be visible to the core, so the line must come out.
    void'(push_line(0, SHAPE_EXTRA_CHUNK));
    void'(push_line(0, SHAPE_MISSING_CHUNK));
    void'(push_line(0, SHAPE_HOLE));
    push_idle(200);
    void'(push_line(0));
    push_idle(200);
    send_frame(3, 100);
    push_idle(300);
    send_frame(6, 100);
    push_idle(300);
    void'(push_line(0));
    push_idle(300);

    // the frame's last line cut short by a line start beyond the frame
    send_frame(5, 100);
    void'(push_line(0, SHAPE_MISSING_CHUNK));
    void'(push_line(0));
    push_idle(300);
    wait_output(8000.0);

    // one line a frame, chunk not a multiple of 8
    staged.chunk_size = 100;
    staged.lines_per_frame = 1;
    relayout();
    for (int frame = 0; frame < 3; frame++) begin
      void'(push_line(1));
      push_idle(300);
    end
    wait_output(8000.0);
    check_status();
  endtask

  // wait until every slice model has finished its frame
  task automatic wait_models_idle(realtime limit);
    realtime start;
    bit busy;
    start = $realtime;
    forever begin
      busy = models_busy();
      if (!busy || $realtime - start > limit)
        break;
      #200;
    end
    check(!busy, "slice models still decoding");
    #(64 * phy_period + 500.0);
  endtask

  function automatic void stage_rate(int line_period, int lines_per_frame);
    staged.ingest_enable = 1;
    staged.chunk_size = 240;
    staged.slices_per_line = 4;
    staged.lines_per_frame = lines_per_frame;
    staged.core.line_period = line_period;
    staged.core.line_active = line_period * 3 / 4;
    for (int s = 0; s < num_slices; s++) begin
      // 240 bytes a line over the active beats, 12 fraction bits
      staged.core.drain[s] = (240 * 8 * 4096) / staged.core.line_active;
      staged.core.delay[s] = line_period + 64 * s;

      // A threshold of one packet and 2000 bits holds a slice back often,
      // so every packet start depends on the exact fractional fullness.
      staged.core.threshold[s] = 8 * PACKET_BYTES + 2000;
    end
  endfunction

  task automatic run_rate_model();
    logic [31:0] value;
    // 48G, fractional drain with blanking, in bounds
    stage_rate(400, 6);
    for (int s = 0; s < 4; s++)
      staged.region_size[s] = 512;
    for (int s = 0; s < 4; s++)
      staged.region_base[s] = 512 * s;
    apply();
    send_frame(6, 250);
    wait_output(6000.0);
    wait_models_idle(10000.0);
    check_model_flags();
    for (int s = 0; s < 4; s++)
      check(!model.high_flag[s] && !model.low_flag[s], $sformatf("slice %0d model out of bounds in a legal configuration", s));

    // 24G, same shape at half the beat rate
    staged.rate = 1;
    stage_rate(200, 6);
    apply();
    phy_period = 6.0;
    #300;
    send_frame(6, 250);
    wait_output(8000.0);
    wait_models_idle(10000.0);
    check_model_flags();
    for (int s = 0; s < 4; s++)
      check(!model.high_flag[s] && !model.low_flag[s], $sformatf("slice %0d model out of bounds at 24G", s));

    // illegal: a packet arrives in the initial delay and overfills a buffer
    // smaller than itself, then a drain faster than the data empties it
    staged.rate = 0;
    stage_rate(400, 6);
    staged.core.rc_size = 3000;
    for (int s = 0; s < 4; s++) begin
      staged.core.drain[s] = 40 << 12;
      staged.core.delay[s] = 100;
    end
    apply();
    phy_period = 3.0;
    #300;
    send_frame(3, 250);
    wait_dp_idle();
    stop_ingest();
    wait_output(6000.0);
    wait_models_idle(10000.0);
    check_model_flags();
    reg_read(REG_MODEL_HIGH, value);
    check(value[3:0] == 4'hF, $sformatf("MODEL_HIGH %h in an illegal configuration", value));
    reg_read(REG_MODEL_LOW, value);
    check(value[3:0] == 4'hF, $sformatf("MODEL_LOW %h in an illegal configuration", value));
    reg_write(REG_MODEL_HIGH, 32'h1);
    reg_write(REG_MODEL_LOW, 32'hF);
    reg_read(REG_MODEL_HIGH, value);
    check(value[3:0] == 4'hE, $sformatf("MODEL_HIGH %h after clearing bit 0", value));
    reg_read(REG_MODEL_LOW, value);
    check(value[3:0] == 4'h0, $sformatf("MODEL_LOW %h after clearing", value));
    check_status();

    // One full packet into a buffer of exactly its size, drained to exactly
    // zero after the delay. Neither edge may set a flag.
    clear_all_flags();
    staged = config_reset();
    staged.ingest_enable = 1;
    staged.chunk_size = PACKET_BYTES;
    staged.lines_per_frame = 1;
    staged.core.rc_size = 8 * PACKET_BYTES;
    staged.core.line_period = 600;
    staged.core.line_active = PACKET_BYTES;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = 8 << 12;
      staged.core.delay[s] = 100;
    end
    apply();
    void'(push_line(1));
    wait_output(6000.0);
    wait_models_idle(10000.0);
    check_model_flags();
    reg_read(REG_MODEL_HIGH, value);
    check(value == 0, $sformatf("MODEL_HIGH %h with fullness reaching RC_SIZE exactly", value));
    reg_read(REG_MODEL_LOW, value);
    check(value == 0, $sformatf("MODEL_LOW %h with fullness drained to zero exactly", value));

    // A frame planned at 130 lines and closed after three. The models
    // decode to the planned end, so every one of them runs dry and sets its
    // MODEL_LOW bit.
    staged.chunk_size = 128;
    staged.lines_per_frame = 130;
    staged.core.rc_size = 'hFFFFF;
    staged.core.line_period = 40;
    staged.core.line_active = 40;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = 2 << 12;
      staged.core.delay[s] = 0;
    end
    relayout();
    send_frame(3, 16);
    wait_dp_idle();
    stop_ingest();
    wait_output(6000.0);
    wait_models_idle(10000.0);
    check_model_flags();
    reg_read(REG_MODEL_LOW, value);
    check(value == (1 << num_slices) - 1, $sformatf("MODEL_LOW %h after a frame closed early", value));
    clear_all_flags();

    // Every slice held at a threshold a little above one packet, with a slow
    // fractional drain, so each packet start rests on the exact fullness
    // and fraction of its beat. The thresholds are spread so that slices
    // qualify one at a time and none waits behind another's packet. The PHY
    // runs faster than the core, as in the capacity run, so the core sends
    // a beat in every cycle and the lanes underrun. The models still decode
    // at the end, so this phase comes last. A PHY period of 1.8 core periods
    // (1.6 ns at 1.125 GHz) keeps the lanes ahead of the core at either
    // grade, where a fixed 1.6 ns would fall behind a 1.25 GHz core.
    staged.chunk_size = 128;
    staged.lines_per_frame = 10;
    staged.core.rc_size = 'hFFFFF;
    staged.core.line_period = 60000;
    staged.core.line_active = 60000;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = 4096 + 1234 + 97 * s;
      staged.core.delay[s] = 0;
      staged.core.threshold[s] = 8 * PACKET_BYTES + 300 + 300 * s;
    end
    relayout();
    phy_period = 1.8 * fast_period;
    send_frame(10, 16);
    wait_output(20000.0);

    // The second frame starts while every model still decodes the first,
    // so its beat n0 drains under the old state.
    send_frame(10, 16);
    wait_output(20000.0);
    check_model_flags();
    check_status(1);
  endtask

  task automatic run_overflow();
    int base;
    int serial;
    // slice 0 has room for two chunks and is held back
    stage_workload(8);
    staged.region_base[0] = 0;
    staged.region_size[0] = 125;
    base = 125;
    for (int s = 1; s < num_slices; s++) begin
      staged.region_base[s] = base;
      staged.region_size[s] = 256;
      base += 256;
    end
    staged.core.threshold[0] = 0;
    apply();
    force_admit = 1;
    send_frame(2, 20);
    wait_dp_idle();
    force_admit = 0;
    #500;
    force_drop = 1;
    serial = push_line(0);
    wait_dp_idle();
    force_drop = 0;
    #300;
    staged.core.threshold[0] = 'hFFFFF;
    apply();
    #2000;
    for (int i = 0; i < 5; i++) begin
      void'(push_line(0));
      push_idle(200);
    end
    wait_output(8000.0);
    check(line_done[serial] == 0, "the dropped line came out");
    check_status();
  endtask

  // A frame length applied while every model waits out its initial delay
  // takes effect for that frame, since a model counts its lines from the
  // start of decoding. One line of decoding empties each model to exactly
  // zero, so the second line of the new length runs it dry and sets its
  // MODEL_LOW bit, while the old length of one line would set none.
  task automatic run_frame_length();
    logic [31:0] value;
    logic [MAX_SLICES-1:0] every_slice;
    staged.ingest_enable = 1;
    staged.chunk_size = 64;
    staged.slices_per_line = num_slices;
    staged.lines_per_frame = 1;
    staged.core.line_period = 100;
    staged.core.line_active = 64;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = 8 << 12;
      staged.core.delay[s] = 4000;
    end
    apply();

    // one padded packet a slice, each restarting its model
    void'(push_line(1));
    wait_output(6000.0);
    for (int s = 0; s < num_slices; s++)
      check(model.running[s] && model.fullness[s] == 8 * 64,
            $sformatf("slice %0d model not restarted by its packet: fullness %0d", s, model.fullness[s]));

    // the new length, taken through a stop and a layout apply
    staged.lines_per_frame = 2;
    relayout();
    if (debug)
      $display("%0.1f new frame length at beat %0d, first decode at beat %0d", $realtime, model.beat,
               model.started[0] + 1 + model.config_value.delay[0]);
    for (int s = 0; s < num_slices; s++)
      check(model.beat < model.started[s] + 1 + model.config_value.delay[s],
            $sformatf("slice %0d model began decoding before the new frame length was applied", s));
    wait_models_idle(20000.0);
    check_model_flags();
    every_slice = '0;
    for (int s = 0; s < num_slices; s++)
      every_slice[s] = 1'b1;
    reg_read(REG_MODEL_LOW, value);
    check(value == 32'(every_slice), $sformatf("MODEL_LOW %h after two lines of decoding, expected %h", value, every_slice));
    reg_read(REG_MODEL_HIGH, value);
    check(value == 0, $sformatf("MODEL_HIGH %h after a frame of one packet", value));
    check_status();
  endtask

  // A drain that carries in every draining beat but the first, on every
  // slice, so that a drain one beat early shows as a flag whatever the clocks.
  // The fraction accumulator is cleared at the restart and adds DRAIN_s in
  // each draining beat, D_s(n) being its carry out, so with DRAIN_s =
  // I + 4095/4096 bits draining beat 1 drains I and beats 2 to 4096 drain
  // I + 1: after k of them the model has drained floor(k x DRAIN_s / 4096)
  // = k (I + 1) - 1 bits. A model that drained each beat's amount one
  // draining beat early (D_2 in beat 1, D_(k+1) in beat k) would have drained
  // k (I + 1) bits, one more, after every draining beat from the first,
  // however the beats fall against the core, dp, phy and ring clocks. Each
  // slice gets one padded packet of 8 x 496 = 3968 bits, which is in whole
  // within its initial delay of 100 beats, and then decodes one line of 441
  // draining beats of 8 + 4095/4096 bits: 441 x 9 - 1 = 3968, so every model
  // ends its line at exactly zero and sets no flag, while a drain one beat
  // early ends it at -1 and sets the slice's MODEL_LOW bit.
  task automatic run_drain_carry();
    int chunk;
    int active;
    int drain;
    int fraction;
    longint bits;
    longint lead;
    longint headers_before [MAX_SLICES];
    logic [31:0] value;
    chunk = 496;
    active = 441;
    drain = (8 << 12) + 'hFFF;

    // the arithmetic above, from the accumulator rule itself
    fraction = 0;
    bits = 0;
    lead = 0;
    for (int k = 1; k <= active + 1; k++) begin
      if (k <= active)
        bits += (fraction + drain) >> 12;
      if (k >= 2)
        lead += (fraction + drain) >> 12;
      fraction = (fraction + drain) & 'hFFF;
    end
    check(bits == 8 * chunk && lead == 8 * chunk + 1,
          $sformatf("drain_carry set-up: %0d bits drained in %0d beats, %0d a beat early, against a payload of %0d",
                    bits, active, lead, 8 * chunk));

    staged.ingest_enable = 1;
    staged.chunk_size = chunk;
    staged.slices_per_line = num_slices;
    staged.lines_per_frame = 1;
    staged.core.rc_size = 'hFFFFF;
    staged.core.line_period = active + 59;
    staged.core.line_active = active;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.drain[s] = drain;
      staged.core.delay[s] = 100;
      staged.core.threshold[s] = 'hFFFFF;
    end
    apply();
    clear_all_flags();

    // one line, one padded packet a slice, each restarting its model
    headers_before = slice_headers;
    void'(push_line(1));
    wait_output(6000.0);
    wait_models_idle(10000.0);

    // the reference: each model restarted, took its whole packet before its
    // first draining beat, drained it in its line and ended at exactly zero
    for (int s = 0; s < num_slices; s++)
      check(slice_headers[s] == headers_before[s] + 1 && model.drained_bits[s] == 8 * chunk && model.fullness[s] == 0 &&
            model.low_count[s] == 0 && model.high_count[s] == 0,
            $sformatf("slice %0d: %0d packets, model drained %0d bits to fullness %0d with %0d MODEL_LOW steps, expected one packet drained to zero",
                      s, slice_headers[s] - headers_before[s], model.drained_bits[s], model.fullness[s], model.low_count[s]));
    check_model_flags();
    reg_read(REG_MODEL_LOW, value);
    for (int s = 0; s < num_slices; s++)
      check(!value[s], $sformatf("slice %0d set MODEL_LOW, but DRAIN_%0d of %h ends its line at exactly zero (a drain one draining beat early ends it at -1)",
                                 s, s, drain));
    check(value == 0, $sformatf("MODEL_LOW %h after every model drained to exactly zero", value));
    reg_read(REG_MODEL_HIGH, value);
    check(value == 0, $sformatf("MODEL_HIGH %h after one packet a slice", value));
    check_status();
  endtask

  // Lines at the 65,535-beat limit of line_period, two a frame, and an
  // initial delay at the same limit. Slices 0 and 3 sit one bit above the
  // limit of their second packet until the first draining beat of line 2
  // and of the decode, so that header must come at exactly that beat, and a
  // line or a wait of any other length moves it. Slice 1 drains to exactly
  // zero in the frame's draining beats and slice 2 goes two bits below zero
  // in the last of them, so MODEL_LOW fixes their number from both sides and
  // shows a third line.
  task automatic run_long_line();
    int longest;
    int active;
    int second;
    int watched [2] = '{0, 3};
    longint headers_before [MAX_SLICES];
    longint expected;
    longint frame_end;
    real beat_time;
    realtime start;
    longest = 'hFFFF;
    active = 2000;
    second = 2 * 500 - PACKET_BYTES;
    staged.ingest_enable = 1;
    staged.chunk_size = 500;
    staged.slices_per_line = 4;
    staged.lines_per_frame = 2;
    staged.core.line_period = longest;
    staged.core.line_active = active;
    for (int s = 0; s < num_slices; s++) begin
      staged.core.threshold[s] = 0;
      staged.core.delay[s] = 0;
      staged.core.drain[s] = 2 << 12;
    end
    staged.core.drain[0] = 1 << 12;
    staged.core.drain[2] = (2 << 12) + 3;
    staged.core.drain[3] = 1 << 12;
    staged.core.delay[3] = longest;
    apply();
    phy_period = 1.8 * fast_period;
    beat_time = fast_period;

    // the frame stored while every slice is held back
    send_frame(2);
    wait_dp_idle();
    #300;

    // Slice 0 drains a bit a beat from its first payload beat and ends the
    // active part of line 1 at 8 x 504 - active bits. Slice 3 keeps
    // 8 x 504 bits until its decode starts.
    staged.core.threshold[0] = 8 * PACKET_BYTES - active - 1 + 8 * second;
    staged.core.threshold[1] = 'hFFFFF;
    staged.core.threshold[2] = 'hFFFFF;
    staged.core.threshold[3] = 8 * PACKET_BYTES - 1 + 8 * second;
    headers_before = slice_headers;
    apply();
    start = $realtime;
    while ((slice_headers[0] == headers_before[0] || slice_headers[3] == headers_before[3]) && $realtime - start < 5000.0)
      #100;
    foreach (watched[i]) begin
      check(slice_headers[watched[i]] == headers_before[watched[i]] + 1,
            $sformatf("slice %0d sent %0d packets before its decode", watched[i],
                      slice_headers[watched[i]] - headers_before[watched[i]]));
      exact_bytes[watched[i]] = second;
      exact_watch[watched[i]] = 1;
    end

    // second headers, a line and a delay after the first payload beats
    start = $realtime;
    while ((exact_watch[0] || exact_watch[3]) && $realtime - start < (longest + 2000) * beat_time)
      #500;
    foreach (watched[i]) begin
      int s;
      s = watched[i];
      expected = model.started[s] + 2 + longest;
      if (debug)
        $display("%0.1f slice %0d: first payload beat %0d, second header at beat %0d", $realtime, s, model.started[s],
                 exact_header[s]);
      check(exact_header[s] == expected || exact_header[s] == expected + 1 && expected % BLOCK_BEATS == BLOCK_BEATS - 1,
            $sformatf("slice %0d second header at beat %0d, expected %0d, 65,537 beats after its first payload beat",
                      s, exact_header[s], expected));
      exact_watch[s] = 0;
    end

    // past the end of line 2 of slices 0 to 2
    frame_end = 0;
    for (int s = 0; s < 3; s++)
      if (model.started[s] + 1 + 2 * longest > frame_end)
        frame_end = model.started[s] + 1 + 2 * longest;
    start = $realtime;
    while (model.beat < frame_end + 100 && $realtime - start < (longest + 2000) * beat_time)
      #500;
    check(model.beat >= frame_end + 100, $sformatf("beat %0d at the end, frame ends at beat %0d", model.beat, frame_end));
    #(64 * phy_period + 500.0);
    check(model.fullness[1] == 0 && !model.low_flag[1] && model.low_count[2] == 1 && !model.low_flag[0] && !model.low_flag[3],
          $sformatf("model of slices 0 to 3: fullness %0d %0d %0d %0d, MODEL_LOW steps %0d %0d %0d %0d", model.fullness[0],
                    model.fullness[1], model.fullness[2], model.fullness[3], model.low_count[0], model.low_count[1],
                    model.low_count[2], model.low_count[3]));
    check_model_flags();
    check_status(1);
  endtask

  task automatic run_apply_running();
    logic [31:0] value;
    longint mark;
    stage_workload(20);
    apply();

    // a layout apply while running is refused, the core fields are taken
    send_frame(10);
    #2000;
    staged.chunk_size = 400;
    for (int s = 0; s < num_slices; s++)
      staged.core.threshold[s] = 'hFFF00 + s;
    apply(0);
    reg_read(REG_STATUS, value);
    check(value[4] == 1, $sformatf("layout apply while running not flagged: STATUS %h", value));
    reg_write(REG_STATUS, 32'h10);
    staged.chunk_size = dp_config.chunk_size;

    // core fields while packets flow
    #1000;
    for (int s = 0; s < num_slices; s++)
      staged.core.drain[s] = (7 << 12) + 123 * s;
    apply(0);

    // rate change and back while packets flow
    #300;
    staged.rate = 1;
    apply(0);
    phy_period = 6.0;
    #1200;
    staged.rate = 0;
    apply(0);
    phy_period = 3.0;

    // stop after line 10 of the frame; remainders go out padded
    wait_dp_idle();
    stop_ingest();
    wait_output(8000.0);
    reg_read(REG_APPLY, value);
    check(value[3] == 1, "drained not set after the mid-frame stop");

    // the new layout is now taken
    staged.ingest_enable = 1;
    staged.chunk_size = 400;
    staged.slices_per_line = num_slices - 2;
    apply();
    reg_read(REG_STATUS, value);
    check(value[4] == 0, $sformatf("layout refused after the regions drained: STATUS %h", value));
    mark = count_lines_checked;
    send_frame(20, 10);
    #3000;

    // core reset alone in traffic
    pulse_reset("core", 48.0);
    #200;
    check_configured("after core reset");
    wait_dp_idle();
    check_progress(mark, "new layout");
    send_frame(20, 10);
    wait_dp_idle();
    #1000;
    apply(0);
    mark = count_lines_checked;
    wait_output(6000.0);
    check_progress(mark, "after core reset");
    check_status(0, 1);
  endtask

  // A reset in one cycle of an apply crossing. The apply must not stay
  // pending, and the reset domain must read unconfigured.
  task automatic reset_in_apply(string which, realtime delay);
    int first;
    logic [31:0] value;
    staged.core.threshold[0] = 'hFFFFF - (staged.core.threshold[0] == 'hFFFFF);
    stage();
    @(posedge ring_clk);
    first = ring_send(NODE, CMD_WRITE, REG_APPLY, 32'h1);
    wait (ring_index == first + 8);
    #(delay);
    pulse_reset(which, 48.0);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_APPLY, value);
      if (!value[0])
        break;
    end
    check(!value[0], $sformatf("apply left pending after a %s reset %0.1f ns into it", which, delay));
    check(which == "dp" ? !value[1] : !value[2],
          $sformatf("APPLY reads %h after a %s reset %0.1f ns into an apply", value, which, delay));
    apply();
  endtask

  task automatic traffic_after(string where);
    longint mark;
    mark = count_lines_checked;
    send_frame(4, 20);
    wait_output(5000.0);
    check_progress(mark, where);
  endtask

  task automatic run_reset_sweep();
    int serial;
    stage_workload(4);
    apply();

    // dp and core resets in every cycle of an apply crossing
    for (int step = 0; step < 20; step++)
      reset_in_apply("dp", step * dp_period);
    traffic_after("after the dp apply sweep");
    for (int step = 0; step < 24; step++)
      reset_in_apply("core", step * fast_period);
    traffic_after("after the core apply sweep");

    // phy reset in every core cycle of a lane word crossing
    for (int step = 0; step < 12; step++) begin
      send_frame(2);
      #(700.0 + step * fast_period);
      pulse_reset("phy", 48.0);
      wait_dp_idle();
      #300;
    end
    traffic_after("after the phy sweep");

    // dp reset in every dp cycle of a line queue push and its crossing
    for (int step = 0; step < 12; step++) begin
      serial = push_line(1);
      void'(push_line(0));
      while (!(line_end.exists(serial) && line_end[serial] < 1.0e8))
        @(negedge dp_clk);
      #(step * dp_period);
      pulse_reset("dp", 48.0);
      wait_dp_idle();
      apply();
    end
    traffic_after("after the line queue sweep");

    // core reset in every core cycle after a line reaches the core
    for (int step = 0; step < 12; step++) begin
      serial = push_line(1);
      void'(push_line(0));
      while (!(line_end.exists(serial) && line_end[serial] < 1.0e8))
        @(negedge dp_clk);
      #(6 * dp_period + step * fast_period);
      pulse_reset("core", 48.0);
      wait_dp_idle();
      apply();
    end
    traffic_after("after the core release sweep");
    check_status();
  endtask

  task automatic run_seeds();
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        clear_all_flags();
      seed_round(round);
    end
  endtask

  // write ones to every sticky flag once the block is quiet
  task automatic clear_all_flags();
    logic [31:0] value;
    reg_write(REG_STATUS, 32'h1F);
    reg_write(REG_MODEL_HIGH, 32'hFFF);
    reg_write(REG_MODEL_LOW, 32'hFFF);
    clear_expected_flags();
    reg_read(REG_STATUS, value);
    check(value == 0, $sformatf("STATUS %h after clearing every flag", value));
  endtask

  task automatic seed_round(int round);
    int frames;
    int held [$];
    staged = config_reset();
    staged.ingest_enable = 1;
    staged.slices_per_line = $urandom_range(1, num_slices);
    staged.chunk_size = $urandom_range(64, 700);
    staged.lines_per_frame = $urandom_range(2, 6);
    if ($urandom_range(0, 1)) begin
      int base;
      base = 0;
      for (int s = 0; s < num_slices; s++) begin
        staged.region_base[s] = base;
        staged.region_size[s] = chunk_words(staged.chunk_size) * $urandom_range(2, 4) + $urandom_range(0, 7);
        base += staged.region_size[s];
        if (base > 2048) begin
          staged.region_size[s] -= base - 2048;
          base = 2048;
        end
      end
    end
    // A threshold below a frame's payload and one packet can leave a model
    // idle above it while the frame still arrives, which holds the slice for
    // good as the specification allows. The random ones stay above that, so
    // a hold is rare, and the end of the round releases one that happens.
    for (int s = 0; s < num_slices; s++) begin
      int frame_bits;
      frame_bits = 8 * staged.chunk_size * staged.lines_per_frame + 8 * 504;
      staged.core.threshold[s] = $urandom_range(0, 3) ? 'hFFFFF : $urandom_range(frame_bits, frame_bits + 28000);
      staged.core.delay[s] = $urandom_range(0, 1000);
    end
    staged.core.line_period = $urandom_range(200, 600);
    staged.core.line_active = staged.core.line_period - $urandom_range(0, 100);

    // A drain at or a little above the data rate empties each model by the
    // end of its frame, unless the frame's lines arrive slower than the
    // model decodes them.
    for (int s = 0; s < num_slices; s++)
      staged.core.drain[s] = (staged.chunk_size * 8 * 4096) / staged.core.line_active * (100 + $urandom_range(0, 3)) / 100;
    $display("seed %0d round %0d: %0d slices, chunk %0d, %0d lines a frame", seed, round, staged.slices_per_line,
             staged.chunk_size, staged.lines_per_frame);
    for (int s = 0; s < staged.slices_per_line; s++)
      if (staged.region_size[s] < chunk_words(staged.chunk_size))
        staged.slices_per_line = s;
    if (staged.slices_per_line == 0)
      staged = config_reset();
    apply();
    partial_percent = $urandom_range(0, 30);
    idle_percent = $urandom_range(0, 20);
    frames = $urandom_range(3, 4);
    for (int frame = 0; frame < frames; frame++) begin
      int lines;
      lines = staged.lines_per_frame + ($urandom_range(0, 5) == 0 ? 1 : 0) - ($urandom_range(0, 5) == 0 ? 1 : 0);
      for (int i = 0; i < lines; i++) begin
        void'(push_line(i == 0, (i < lines - 1 && i < staged.lines_per_frame - 1 && $urandom_range(0, 9) == 0) ?
                              $urandom_range(SHAPE_SHORT, SHAPE_TRAILING_WORD) : SHAPE_GOOD));
        push_idle($urandom_range(0, 400));
      end
      push_idle($urandom_range(0, 600));
    end
    wait_settled(15000.0, held);

    // The stop closes the last frame, whose remainders may be held as well.
    staged.ingest_enable = 0;
    apply();
    close_frame();
    frame_full = 0;
    wait_settled(15000.0, held);
    if (held.size() > 0)
      release_held(held);
    wait_drained(20000.0);
    wait_output(5000.0);
    foreach (held[i])
      check(!slice_owes(held[i]), $sformatf("held slice %0d kept bytes after its release", held[i]));
    wait_models_idle(20000.0);
    if (model_valid)
      check_model_flags();
    check_status();
  endtask

  // Wait until every slice has sent the lines of its closed frames or is
  // held for good by its idle model, and list the held ones. Every other
  // slice that still owes bytes at the limit is an error.
  task automatic wait_settled(realtime minimum, ref int held [$]);
    realtime limit;
    realtime start;
    bit settled;
    wait_dp_idle();
    limit = output_limit();
    if (limit < minimum)
      limit = minimum;
    start = $realtime;
    forever begin
      settled = 1;
      for (int s = 0; s < dp_config.slices_per_line; s++)
        if (slice_owes(s) && !slice_held(s))
          settled = 0;
      if (settled || $realtime - start > limit)
        break;
      #100;
    end
    held.delete();
    for (int s = 0; s < dp_config.slices_per_line; s++)
      if (slice_owes(s)) begin
        if (slice_held(s))
          held.push_back(s);
        else
          fail($sformatf("slice %0d still owes bytes %0.0f ns after the input stopped: fullness %0d threshold %0d, model running %0d",
                         s, limit, model.fullness[s], core_config.threshold[s], model.running[s]));
      end
    if (held.size() > 0) begin
      string names;
      names = "";
      foreach (held[i])
        names = {names, $sformatf(" %0d", held[i])};
      $display("%0.1f ns: held by their idle models, slices%s", $realtime, names);
    end
  endtask

  // A held slice sends no packet and keeps drained low until an apply
  // raises its threshold.
  task automatic release_held(int held [$]);
    longint headers_before [MAX_SLICES];
    logic [31:0] value;
    realtime start;
    headers_before = slice_headers;
    start = $realtime;
    while ($realtime - start < 2000.0) begin
      reg_read(REG_APPLY, value);
      check(value[3] == 0, "drained rose while a slice was held");
    end
    foreach (held[i]) begin
      check(slice_headers[held[i]] == headers_before[held[i]], $sformatf("held slice %0d sent a packet", held[i]));
      check(slice_held(held[i]), $sformatf("slice %0d no longer held by its model", held[i]));
      staged.core.threshold[held[i]] = 'hFFFFF;
    end
    apply();
  endtask

  // Longest time for stored lines to come out once the input stops: the
  // whole of every active region at the slower of the core and the lanes,
  // a padded packet for each slice, and the longest model frame, plus 2 us
  // for the crossings.
  function automatic realtime output_limit();
    real beat_time;
    real beats;
    int longest_delay;
    beat_time = dp_config.rate ? 2 * fast_period : fast_period;
    if (phy_period / 2 > beat_time)
      beat_time = phy_period / 2;
    beats = 0;
    longest_delay = 0;
    for (int s = 0; s < dp_config.slices_per_line; s++) begin
      beats += (dp_config.region_size[s] + PAYLOAD_BEATS + 1) * 64.0 / 63 * 25.0 / 24;
      if (core_config.delay[s] > longest_delay)
        longest_delay = core_config.delay[s];
    end
    beats += longest_delay + real'(dp_config.lines_per_frame) * core_config.line_period;
    return beats * beat_time + 2000.0;
  endfunction

  // slice s has yet to send bytes of a closed frame
  function automatic bit slice_owes(int s);
    if (cursor_serial[s] != 0 && frame_close_time.exists(line_frame[cursor_serial[s]]))
      return 1;
    for (int k = search_from[s]; k < serial_next; k++)
      if (k > serial_flushed && line_label[k] == ADMIT && line_slices[k] > s && frame_close_time.exists(line_frame[k]))
        return 1;
    return 0;
  endfunction

  // A slice may wait for good only when its model has decoded its frame and
  // idles above the threshold less the slice's next packet.
  function automatic bit slice_held(int s);
    int bytes;
    bytes = available_certain(s, $realtime - 64 * phy_period - 300.0);
    if (bytes > PACKET_BYTES)
      bytes = PACKET_BYTES;
    return !model.running[s] && bytes > 0 && !model.qualifies(s, bytes);
  endfunction

  // The configuration that the seeds run drew for seed 2 from an all-ones
  // start, before its clocks started low. Lines reach the core far slower
  // than the models decode, so each model ends its frame early and idles
  // while the rest of the frame arrives. Slices 1 and 4 then sit above their
  // thresholds less a packet and are held until an apply raises them.
  task automatic run_held_slice();
    int drains [10] = '{107176, 107176, 107176, 105095, 107176, 104055, 107176, 106136, 105095, 104055};
    int thresholds [10] = '{'hFFFFF, 13819, 'hFFFFF, 'hFFFFF, 19012, 'hFFFFF, 'hFFFFF, 'hFFFFF, 'hFFFFF, 32051};
    int delays [10] = '{159, 626, 471, 998, 830, 102, 56, 759, 4, 701};
    int gaps [3][7] = '{'{66, 274, 373, 286, 303, 63, 377}, '{358, 203, 139, 324, 31, 394, 338},
                        '{76, 145, 175, 361, 386, 10, 338}};
    int held [$];
    bit settled;
    logic [31:0] value;
    realtime limit;
    realtime start;

    staged.ingest_enable = 1;
    staged.rate = 0;
    staged.chunk_size = 597;
    staged.slices_per_line = (num_slices < 10) ? num_slices : 10;
    staged.lines_per_frame = 6;
    staged.core.line_period = 231;
    staged.core.line_active = 188;
    staged.core.rc_size = 'hFFFFF;
    for (int s = 0; s < staged.slices_per_line; s++) begin
      staged.region_base[s] = 204 * s;
      staged.region_size[s] = 204;
      staged.core.drain[s] = drains[s];
      staged.core.threshold[s] = thresholds[s];
      staged.core.delay[s] = delays[s];
    end
    apply();

    // three frames of six lines, the fifth line of the first one short
    partial_percent = 22;
    idle_percent = 8;
    for (int frame = 0; frame < 3; frame++) begin
      for (int i = 0; i < 6; i++) begin
        void'(push_line(i == 0, (frame == 0 && i == 4) ? SHAPE_SHORT : SHAPE_GOOD));
        push_idle(gaps[frame][i]);
      end
      push_idle(gaps[frame][6]);
    end
    wait_dp_idle();

    // every slice that still owes bytes must be held by its idle model
    limit = output_limit();
    if (debug)
      $display("%0.1f output limit %0.0f ns", $realtime, limit);
    start = $realtime;
    do begin
      #100;
      settled = 1;
      for (int s = 0; s < dp_config.slices_per_line; s++)
        if (slice_owes(s) && !slice_held(s))
          settled = 0;
    end while (!settled && $realtime - start < limit);
    for (int s = 0; s < dp_config.slices_per_line; s++)
      if (slice_owes(s)) begin
        if (slice_held(s))
          held.push_back(s);
        else
          fail($sformatf("slice %0d still owes bytes %0.0f ns after the input stopped: fullness %0d threshold %0d, model running %0d",
                         s, limit, model.fullness[s], core_config.threshold[s], model.running[s]));
      end
    check(held.size() > 0, "no slice was held by an idle model");
    if (debug)
      $display("%0.1f held slices %p", $realtime, held);

    // drained stays low while a held slice keeps its region
    staged.ingest_enable = 0;
    apply();
    close_frame();
    frame_full = 0;
    start = $realtime;
    while ($realtime - start < 2000.0) begin
      reg_read(REG_APPLY, value);
      check(value[3] == 0, "drained rose while a slice was held");
    end

    // an apply that raises the thresholds releases the held slices
    foreach (held[i])
      staged.core.threshold[held[i]] = 'hFFFFF;
    apply();
    start = $realtime;
    do
      reg_read(REG_APPLY, value);
    while (!value[3] && $realtime - start < limit);
    check(value[3] == 1, $sformatf("drained not set %0.0f ns after the held slices were released", limit));
    wait_output(limit);
    foreach (held[i])
      check(!slice_owes(held[i]), $sformatf("held slice %0d kept bytes after its release", held[i]));
    if (model_valid)
      check_model_flags();
    check_status();
  endtask

  // all four resets together, and the bench back to its state after reset
  task automatic restart_block();
    pulse_reset("all", 100.0);
    #200;
    phy_period = 3.0;
    force_admit = 0;
    force_drop = 0;
    no_underrun = 0;
    partial_percent = 0;
    idle_percent = 0;
    staged = config_reset();
  endtask

  `include "itchen_frl_counters.svh"

  //--------------------------------------------------------------------------
  // main

  initial begin
    realtime limit;
    logic [31:0] value;
    string tests [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload48";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", fast_period));
    void'($value$plusargs("capacity_phy_ns=%f", capacity_phy_period));
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    errors = 0;
    checks = 0;

    // Several tests may share one run, separated by commas, each after a
    // reset of the whole block, and the watchdog allows for each of them.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end
    limit = 0;
    foreach (tests[i])
      limit += (tests[i] == "reset_sweep") ? 400000.0 : (tests[i] == "long_line") ? 200000.0 : 150000.0;
    dp_rst_n = 0;
    core_rst_n = 0;
    phy_rst_n = 0;
    ring_rst_n = 0;

    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, limit));
        summary();
        $display("BENCH FAIL");
        $error("%s timed out", test_name);
        $finish;
      end
    join_none

    check(rs_self_test(3) == 0, "Reed-Solomon encoder disagrees with long division");
    reset_all();
    reg_read(REG_ID, value);
    check(value[31:16] == 16'h4946 && value[7:0] == 8'h02, $sformatf("ID reads %h", value));
    num_slices = value[15:8];
    if (debug)
      $display("ID %h, %0d slices", value, num_slices);
    if (num_slices < 4 || num_slices > MAX_SLICES) begin
      fail($sformatf("ID gives %0d slices", num_slices));
      num_slices = 8;
    end
    staged = config_reset();
    ring_image = staged;
    dp_config = staged;
    core_config = staged.core;
    model.config_value = core_config;

    foreach (tests[i]) begin
      if (i > 0)
        restart_block();
      case (tests[i])
        "workload48": run_workload48();
        "workload24": run_workload24();
        "capacity": run_capacity();
        "resets": run_resets();
        "ring": run_ring();
        "limits": run_limits();
        "rate_model": run_rate_model();
        "overflow": run_overflow();
        "held_slice": run_held_slice();
        "apply_running": run_apply_running();
        "frame_length": run_frame_length();
        "drain_carry": run_drain_carry();
        "long_line": run_long_line();
        "seeds": run_seeds();
        "reset_sweep": run_reset_sweep();
        default: run_counters(tests[i]);
      endcase
    end

    summary();
    check(checks > 100, "too few checks ran");
    if ($test$plusargs("macro_clocks"))
      check(macro_clock_edges > 0, "no register file clock edge was seen");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
