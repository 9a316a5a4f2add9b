// Runs of the event counters DROPPED_LINES and UNDERRUNS (register map version 02)

  localparam logic [7:0] REG_DROPPED_LINES = 8'h06;
  localparam logic [7:0] REG_UNDERRUNS = 8'h07;
  localparam int UNDERRUN_SLOT = 32;

  // A count stands once its event is this long past: a slot, the way to
  // the toggle and four ring_clk edges, at the PHY and dp rates used here.
  localparam realtime UNDERRUN_SETTLE = 32 * 3.0 + 60.0;
  localparam realtime OVERFLOW_SETTLE = 16 * 1.6 + 60.0;

  // Trials are placed on a grid of 64 ring_clk cycles (640 ns, 400 dp_clk
  // cycles and 25 overflow slots), so every trial meets the ring and dp
  // clocks at the same phase and an event launched at the same offset
  // steps its counter at the same ring_clk edge.
  localparam int GRID = 64;

  slot_counter underrun_events = new(UNDERRUN_SLOT);
  real time_scale = 1.0;
  int drops_sent = 0;

  //--------------------------------------------------------------------------
  // underruns as the lanes show them

  longint lane_underruns = 0;
  longint phy_cycle = 0;
  bit lanes_running = 0;

  always @(negedge phy_clk) begin
    bit idle;
    phy_cycle++;
    idle = phy_lane0_data === {CHAR_IDLE, CHAR_IDLE};
    if (!dp_rst_n || !core_rst_n || !phy_rst_n || $isunknown(phy_lane0_data))
      lanes_running = 0;
    else if (!idle)
      lanes_running = 1;
    else if (lanes_running) begin
      lanes_running = 0;
      lane_underruns++;
      underrun_events.add(phy_cycle, $realtime);
    end
  end

  //--------------------------------------------------------------------------
  // Register accesses, the hold layout, the UNDERRUNS check and the datapath
  // resets each run in a process of their own. Verilator compiles a task
  // into every place that calls it, and one caller each keeps the compiled
  // bench small.

  bit access_go = 0;
  bit access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  int access_answer;

  initial forever begin
    wait (access_go);
    if (access_write)
      reg_write(access_address, access_data, access_answer);
    else
      reg_read(access_address, access_data, access_answer);
    access_go = 0;
  end

  task automatic access(input bit write, input logic [7:0] address, inout logic [31:0] data, input int answer);
    access_write = write;
    access_address = address;
    access_data = data;
    access_answer = answer;
    access_go = 1;
    wait (!access_go);
    data = access_data;
  endtask

  task automatic counter_write(input logic [7:0] address, input logic [31:0] value, input int answer = 'h81);
    access(1, address, value, answer);
  endtask

  task automatic counter_read(input logic [7:0] address, output logic [31:0] value);
    value = 0;
    access(0, address, value, 'h82);
  endtask

  //--------------------------------------------------------------------------
  // counter access

  task automatic read_counter(input logic [7:0] address, output int count);
    logic [31:0] value;
    counter_read(address, value);
    check(value[31:16] == 0, $sformatf("register %h reads %h, bits 31:16 set", address, value));
    count = value[15:0];
  endtask

  task automatic expect_counts(string where, int dropped, int underruns);
    int count;
    read_counter(REG_DROPPED_LINES, count);
    check(count == dropped, $sformatf("%s: DROPPED_LINES %0d, expected %0d", where, count, dropped));
    read_counter(REG_UNDERRUNS, count);
    check(count == underruns, $sformatf("%s: UNDERRUNS %0d, expected %0d", where, count, underruns));
  endtask

  // overflow and underrun flags of STATUS against what the counters show
  task automatic expect_flags(string where, bit overflow, bit underrun);
    logic [31:0] value;
    counter_read(REG_STATUS, value);
    check(value[0] == overflow && value[3] == underrun,
          $sformatf("%s: STATUS %h, expected overflow %0d underrun %0d", where, value, overflow, underrun));
  endtask

  // lines that may have been dropped for room, once all are out
  function automatic int room_drops();
    int lines;
    lines = expect_overflow_lines;
    for (int k = status_from_serial; k < serial_next; k++)
      if (line_label[k] == MAYBE && line_reason[k] == REASON_ROOM && line_done[k] == 0)
        lines++;
    return lines;
  endfunction

  task automatic clear_counters();
    counter_write(REG_DROPPED_LINES, 32'h0);
    counter_write(REG_UNDERRUNS, 32'hFFFF_FFFF);
    counter_write(REG_STATUS, 32'h09);
    drops_sent = 0;
    underrun_events.clear();
  endtask

  //--------------------------------------------------------------------------
  // events

  // One slice with room for two 128-byte chunks, held by a threshold of 0.
  // Once two lines are stored, every line of 16 words is dropped for room.
  task automatic hold_layout();
    staged = config_reset();
    staged.ingest_enable = 1;
    staged.chunk_size = 128;
    staged.slices_per_line = 1;
    staged.lines_per_frame = 1;
    staged.region_base[0] = 0;
    staged.region_size[0] = 32;
    staged.core.threshold[0] = 0;
    apply();
    force_admit = 1;
    void'(push_line(1));
    void'(push_line(1));
    wait_dp_idle();
    force_admit = 0;
    #200;
  endtask

  // let the held lines out
  task automatic release_layout();
    staged.core.threshold[0] = 'hFFFFF;
    apply();
    wait_output(5000.0);
  endtask

  // Lines of 16 whole words, each a frame of its own, all dropped for room.
  // The bench keeps no record of them, since none may come out.
  function automatic void push_drops(int lines, int gap_words = 0);
    dp_word_t word;
    for (int n = 0; n < lines; n++) begin
      for (int w = 0; w < 16; w++) begin
        word = '{default: 0};
        word.data = {32'(drops_sent), 32'(w)};
        word.valid = 8'hFF;
        word.frame_start = (w == 0);
        word.line_start = (w == 0);
        word.slice_start = (w == 0);
        dp_queue.push_back(word);
      end
      drops_sent++;
      push_idle(gap_words);
    end
  endfunction

  task automatic drops(int lines, int gap_words = 0);
    push_drops(lines, gap_words);
    wait_dp_idle();
    #(OVERFLOW_SETTLE);
  endtask

  // One underrun: the PHY clock runs fast until the lanes run dry and slow
  // again at once, so the next underrun is far more than two slots away.
  task automatic one_underrun(real fast_phy = 1.0);
    longint lanes_before;
    realtime start;
    lanes_before = lane_underruns;
    start = $realtime;
    phy_period = fast_phy;
    while (lane_underruns == lanes_before && $realtime - start < 5000.0)
      @(negedge phy_clk);
    phy_period = 3.0;
    check(lane_underruns == lanes_before + 1, $sformatf("%0d underruns at the lanes for one", lane_underruns - lanes_before));
    #(3 * UNDERRUN_SLOT * 3.0);
  endtask

  task automatic underruns(int count);
    repeat (count)
      one_underrun();
    #(UNDERRUN_SETTLE);
  endtask

  // UNDERRUNS read against the underruns seen at the lanes
  task automatic underrun_read(string where, inout int last);
    int count;
    int first;
    realtime address_time;
    @(posedge ring_clk);
    first = ring_send(NODE, CMD_READ, REG_UNDERRUNS, 32'h0);
    wait (ring_index == first + 4);
    address_time = $realtime + ring_period / 2;
    wait (ring_index > first + 12);
    check(ring_out_log[first + 6] == 8'h82, $sformatf("%s: UNDERRUNS read answered %h", where, ring_out_log[first + 6]));
    count = ring_read_data(first);
    check(count >= underrun_events.fewest(address_time - UNDERRUN_SETTLE * time_scale) &&
          count <= underrun_events.most(address_time + 10.0 * time_scale),
          $sformatf("%s: UNDERRUNS %0d, %0d to %0d from the lanes", where, count,
                    underrun_events.fewest(address_time - UNDERRUN_SETTLE * time_scale),
                    underrun_events.most(address_time + 10.0 * time_scale)));
    check(count >= last, $sformatf("%s: UNDERRUNS fell from %0d to %0d", where, last, count));
    last = count;
  endtask

  // processes behind the helpers
  bit hold_go = 0;
  bit hold_on;
  bit check_go = 0;
  string check_where;
  int check_last;
  bit reset_go = 0;
  string reset_which;

  initial forever begin
    wait (hold_go);
    if (hold_on)
      hold_layout();
    else
      release_layout();
    hold_go = 0;
  end

  initial forever begin
    wait (check_go);
    underrun_read(check_where, check_last);
    check_go = 0;
  end

  initial forever begin
    wait (reset_go);
    pulse_reset(reset_which, 48.0);
    reset_go = 0;
  end

  task automatic stage_hold();
    hold_on = 1;
    hold_go = 1;
    wait (!hold_go);
  endtask

  task automatic release_hold();
    hold_on = 0;
    hold_go = 1;
    wait (!hold_go);
  endtask

  task automatic check_underruns(string where, inout int last);
    check_where = where;
    check_last = last;
    check_go = 1;
    wait (!check_go);
    last = check_last;
  endtask

  task automatic datapath_reset(string which);
    reset_which = which;
    reset_go = 1;
    wait (!reset_go);
  endtask

  //--------------------------------------------------------------------------
  // frames and events on the grid

  task automatic pad_ring(int index);
    while (ring_index + ring_queue.size() < index)
      ring_queue.push_back(8'h00);
  endtask

  // Next grid index with room for the frames ahead of it, taken just after
  // a rising ring_clk edge so that the queue does not move meanwhile.
  task automatic next_grid(output int base);
    @(posedge ring_clk);
    base = ((ring_index + ring_queue.size() + 8) / GRID + 1) * GRID;
  endtask

  // Launch one dropped line so that its first word is driven at the dp_clk
  // falling edge that is the given number after the grid's ring_clk
  // falling edge.
  task automatic launch_drop(int base, int launch);
    wait (ring_index == base + 1);
    repeat (launch - 1)
      @(negedge dp_clk);
    #0.2;
    push_drops(1);
  endtask

  // One trial: a dropped line at the launch offset, and a frame of the
  // given command whose first byte is at base + at. Returns its answer and
  // data bytes.
  task automatic grid_trial(input int launch, input logic [7:0] command, input logic [7:0] address, input int at,
                            output logic [7:0] answer, output logic [31:0] data);
    int base;
    int first;
    next_grid(base);
    pad_ring(base + at);
    first = ring_send(NODE, command, address, 32'h0);
    launch_drop(base, launch);
    wait (ring_index > first + 12);
    answer = ring_out_log[first + 6];
    data = ring_read_data(first);
    wait_dp_idle();
    #(OVERFLOW_SETTLE);
  endtask

  // The read of a frame at offset 16 has its address byte at grid + 19.
  // Find the latest launch whose step that read still shows, so that a
  // drop launched there steps DROPPED_LINES at the edge that samples
  // byte 19 after the grid.
  task automatic find_launch(output int launch);
    int early;
    int late;
    int count;
    int middle;
    logic [7:0] answer;
    logic [31:0] data;
    early = 1;
    late = 125;
    for (int probe = 0; probe < 2; probe++) begin
      read_counter(REG_DROPPED_LINES, count);
      grid_trial(probe ? late : early, CMD_READ, REG_DROPPED_LINES, 16, answer, data);
      check(answer == 8'h82 && data == 32'(probe ? count : count + 1),
            $sformatf("drop launched %0d dp cycles into the grid read as %h (%h), count before %0d", probe ? late : early,
                      data, answer, count));
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      read_counter(REG_DROPPED_LINES, count);
      grid_trial(middle, CMD_READ, REG_DROPPED_LINES, 16, answer, data);
      check(answer == 8'h82 && (data == count || data == count + 1),
            $sformatf("read of DROPPED_LINES at %0d before a drop gave %h, neither value", count, data));
      if (data == count + 1)
        early = middle;
      else
        late = middle;
    end
    launch = early;
    $display("drop launched %0d dp_clk cycles into the grid steps DROPPED_LINES at its byte 19", launch);
    read_counter(REG_DROPPED_LINES, count);
    check(count == drops_sent, $sformatf("DROPPED_LINES %0d after %0d drops", count, drops_sent));
  endtask

  //--------------------------------------------------------------------------
  // runs

  // refusal and read-back at every address
  task automatic run_counters_map();
    int first [$];
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] answer;
    bit used;
    for (int pass = 0; pass < 2; pass++) begin
      first.delete();
      @(posedge ring_clk);
      for (int a = 0; a < 256; a++)
        first.push_back(ring_send(NODE, CMD_READ, 8'(a), 32'hFFFF_FFFF));
      wait (ring_index > first[$] + 12);
      for (int a = 0; a < 256; a++) begin
        value = ring_read_data(first[a]);
        answer = ring_out_log[first[a] + 6];
        used = 1;
        if (a == 0)
          expected = {8'h49, 8'h46, 8'(num_slices), 8'h02};
        else if (a == REG_APPLY)
          expected = 32'h8;
        else if (a inside {REG_CONTROL, REG_STATUS, REG_MODEL_HIGH, REG_MODEL_LOW, REG_DROPPED_LINES, REG_UNDERRUNS})
          expected = 0;
        else if (a inside {[8:11]} || a >= 'h10 && a < 'h10 + 4 * num_slices)
          expected = image_of(staged, a, num_slices);
        else begin
          used = 0;
          expected = 0;
        end
        check(answer == (used ? 8'h82 : 8'hC2), $sformatf("pass %0d: read of %h answered %h", pass, a, answer));
        check(value == expected, $sformatf("pass %0d: register %h reads %h, expected %h", pass, a, value, expected));
      end

      // every write that the map does not allow is refused, and the
      // counters take one (the pass reads them back as zero)
      if (pass == 0) begin
        first.delete();
        @(posedge ring_clk);
        for (int a = 0; a < 256; a++)
          if (!(a inside {REG_CONTROL, REG_APPLY, REG_STATUS, REG_MODEL_HIGH, REG_MODEL_LOW, [8:11]}) &&
              !(a >= 'h10 && a < 'h10 + 4 * num_slices)) begin
            ring_post_first.push_back(ring_send(NODE, CMD_WRITE, 8'(a), 32'hFFFF_FFFF));
            ring_post_answer.push_back((a == REG_DROPPED_LINES || a == REG_UNDERRUNS) ? 'h81 : 'hC1);
            ring_post_data.push_back(32'hFFFF_FFFF);
            ring_post_write.push_back(1);
          end
        ring_wait_posted();
      end
    end

    // a write of any value clears, and is taken while an apply is pending
    stage_hold();
    drops(3);
    underruns(2);
    expect_counts("three drops and two underruns", 3, 2);
    staged.core.delay[1] = 7;
    stage();
    // the lanes run dry once while the core clocks stop
    core_clocks_run = 0;
    counter_write(REG_APPLY, 32'h1);
    #(64 * 3.0 + UNDERRUN_SETTLE);
    counter_read(REG_APPLY, value);
    check(value[0] == 1, $sformatf("pending not set with the core clocks stopped: APPLY %h", value));
    counter_write(REG_FRAME, 32'h5, 'hC1);
    counter_write(REG_DROPPED_LINES, 32'h0000_0001);
    expect_counts("DROPPED_LINES cleared while an apply is pending", 0, 3);
    counter_write(REG_UNDERRUNS, 32'h8000_0000);
    expect_counts("UNDERRUNS cleared while an apply is pending", 0, 0);
    core_clocks_run = 1;
    for (int i = 0; i < 20; i++) begin
      counter_read(REG_APPLY, value);
      if (!value[0])
        break;
    end
    check(value[2:0] == 3'b110, $sformatf("apply did not complete once the core clocks ran: APPLY %h", value));
    core_config = staged.core;
    model.config_value = core_config;
    expect_flags("after clearing both counters", 1, 1);
    release_hold();
  endtask

  // Drops and underruns in traffic, counted from every phase, against the
  // lines dropped for room and the underruns seen at the lanes.
  task automatic run_counters_traffic();
    int count;
    int last;
    longint mark;
    stage_workload(12);
    apply();

    // single underruns at a spread of phases against ring_clk
    send_frame(12, 20);
    last = 0;
    for (int n = 0; n < 10; n++) begin
      @(posedge ring_clk);
      #(n * 1.37);
      one_underrun();
      check_underruns($sformatf("underrun %0d in traffic", n), last);
    end
    #(UNDERRUN_SETTLE);
    check_underruns("after ten single underruns", last);
    check(last == 10, $sformatf("UNDERRUNS %0d after ten single underruns", last));
    wait_output(8000.0);

    // underruns back to back, read while they come
    send_frame(12, 20);
    phy_period = 0.8;
    for (int n = 0; n < 40; n++)
      check_underruns($sformatf("read %0d in underruns back to back", n), last);
    phy_period = 3.0;
    #(UNDERRUN_SETTLE);
    check_underruns("after underruns back to back", last);
    check(last > 10 && last <= lane_underruns, $sformatf("UNDERRUNS %0d after %0d underruns at the lanes", last, lane_underruns));
    count = last;
    one_underrun();
    #(UNDERRUN_SETTLE);
    check_underruns("single underrun after the run", last);
    check(last == count + 1, $sformatf("UNDERRUNS %0d after one more underrun, was %0d", last, count));
    wait_output(10000.0);

    // Lines dropped for room while slice 0 is held, at a spread of dp
    // phases, each line of 480 words so every drop is counted.
    mark = count_lines_checked;
    staged.region_size[0] = 125;
    staged.core.threshold[0] = 0;
    relayout();
    force_admit = 1;
    send_frame(2, 20);
    wait_dp_idle();
    force_admit = 0;
    #500;
    force_drop = 1;
    for (int n = 0; n < 5; n++) begin
      void'(push_line(0));
      push_idle(3 * n + 1);
    end
    wait_dp_idle();
    force_drop = 0;
    #(OVERFLOW_SETTLE);
    read_counter(REG_DROPPED_LINES, count);
    check(count == expect_overflow_lines && count == 5,
          $sformatf("DROPPED_LINES %0d with %0d lines dropped for room", count, expect_overflow_lines));
    staged.core.threshold[0] = 'hFFFFF;
    apply();
    send_frame(5, 20, 0);
    wait_output(10000.0);
    check_progress(mark, "after the drops");
    read_counter(REG_DROPPED_LINES, count);
    check(count >= expect_overflow_lines && count <= room_drops(),
          $sformatf("DROPPED_LINES %0d with %0d to %0d lines dropped for room", count, expect_overflow_lines, room_drops()));
    check_status(1);
  endtask

  // An odd and an even number of each event, then each reset alone, and
  // the other way round, then every reset together.
  task automatic run_counters_resets();
    int count;
    int first;
    longint mark;
    string which [3] = '{"dp", "core", "phy"};
    stage_hold();
    for (int round = 0; round < 2; round++) begin
      drops(round ? 2 : 3);
      underruns(round ? 3 : 2);
      release_hold();
      expect_counts($sformatf("round %0d events", round), round ? 2 : 3, round ? 3 : 2);
      expect_flags($sformatf("round %0d events", round), 1, 1);
      counter_write(REG_STATUS, 32'h09);

      // Each datapath reset alone in traffic keeps both counts and makes
      // no event, nor does a line offered in the first dp_clk cycle after
      // dp_rst_n rises. The reset comes in the last line, since lines after
      // a dp or core reset wait for the next apply and could be dropped for
      // room.
      foreach (which[r]) begin
        mark = count_lines_checked;
        for (int n = 0; n < 6; n++) begin
          void'(push_line(1));
          push_idle(120);
        end
        wait (dp_queue.size() <= 128);
        datapath_reset(which[r]);
        if (which[r] == "dp") begin
          push_drops(1);
          drops_sent--;
        end
        expect_counts($sformatf("round %0d after the %s reset", round, which[r]), round ? 2 : 3, round ? 3 : 2);
        expect_flags($sformatf("round %0d after the %s reset", round, which[r]), 0, 0);
        wait_dp_idle();
        if (which[r] != "phy") begin
          stage_hold();
          release_hold();
        end
        wait_output(6000.0);
        expect_counts($sformatf("round %0d after traffic and the %s reset", round, which[r]), round ? 2 : 3, round ? 3 : 2);
        expect_flags($sformatf("round %0d after traffic and the %s reset", round, which[r]), 0, 0);
        check_progress(mark, $sformatf("round %0d %s reset", round, which[r]));
      end
      stage_hold();

      // a read in the first ring_clk cycle after each datapath reset
      foreach (which[r]) begin
        datapath_reset(which[r]);
        first = ring_send(NODE, CMD_READ, REG_DROPPED_LINES, 32'h0);
        wait (ring_index > first + 12);
        check(ring_out_log[first + 6] == 8'h82 && ring_read_data(first) == (round ? 2 : 3),
              $sformatf("read in the first ring cycle after the %s reset: %h %h", which[r], ring_out_log[first + 6],
                        ring_read_data(first)));
        wait_dp_idle();
      end
      if (round == 0) begin
        // The ring reset clears both, with a drop and an underrun inside
        // it that are not counted. A read in its first cycle after is
        // ignored, and a drop after it is counted.
        stage_hold();
        @(negedge ring_clk);
        #0.1;
        ring_rst_n = 0;
        #100;
        push_drops(1);
        one_underrun();
        #300;
        @(negedge ring_clk);
        #0.1;
        ring_rst_n = 1;
        ring_image = config_reset();
        clear_expected_flags();
        void'(ring_send(NODE, CMD_READ, REG_DROPPED_LINES, 32'h0));
        wait (ring_queue.size() == 0);
        #(UNDERRUN_SETTLE);
        drops_sent = 0;
        underrun_events.clear();
        expect_counts("after the ring reset", 0, 0);
        expect_flags("after the ring reset", 0, 0);
        drops(1);
        expect_counts("drop after the ring reset", 1, 0);
        expect_flags("drop after the ring reset", 1, 0);
        clear_counters();
        expect_counts("cleared after the ring reset", 0, 0);
      end
    end

    // every reset together, and a read in the first ring_clk cycle after
    // them, which is ignored
    pulse_reset("all", 100.0);
    void'(ring_send(NODE, CMD_READ, REG_DROPPED_LINES, 32'h0));
    #200;
    expect_counts("after every reset together", 0, 0);
    expect_flags("after every reset together", 0, 0);
    staged = config_reset();
    stage_hold();
    drops(1);
    underruns(1);
    expect_counts("events after every reset", 1, 1);
    release_hold();
  endtask

  // A read at 00FF with the step to 0100 at every byte of it, and a read in
  // the cycle the counter steps. A read whose address byte is sampled at
  // or after the step's edge shows 0100, an earlier one 00FF, and never a
  // mix of the two.
  task automatic run_counters_read();
    int launch;
    int count;
    logic [7:0] answer;
    logic [31:0] data;
    stage_hold();
    find_launch(launch);
    for (int shift = -1; shift <= 8; shift++) begin
      counter_write(REG_DROPPED_LINES, 32'h0);
      push_drops(255);
      wait_dp_idle();
      #(OVERFLOW_SETTLE);
      read_counter(REG_DROPPED_LINES, count);
      check(count == 'hFF, $sformatf("DROPPED_LINES %h after 255 drops 16 words apart", count));
      grid_trial(launch, CMD_READ, REG_DROPPED_LINES, 16 - shift, answer, data);
      check(answer == 8'h82 && data == ((shift <= 0) ? 32'h100 : 32'hFF),
            $sformatf("read with the step %0d edges after its address byte gave %h (%h)", shift, data, answer));
      read_counter(REG_DROPPED_LINES, count);
      check(count == 'h100, $sformatf("DROPPED_LINES %h after 256 drops", count));
    end

    release_hold();
  endtask

  // UNDERRUNS across 00FF, read back to back around single underruns. An
  // underrun waits up to a slot for its flip, so the step is not placed.
  task automatic run_counters_read_underruns();
    int last;
    stage_hold();
    counter_write(REG_UNDERRUNS, 32'h0);
    underrun_events.clear();
    phy_period = 0.4;
    last = 0;
    while (last < 'hE0)
      check_underruns("on the way to 00FF", last);
    phy_period = 3.0;
    #(UNDERRUN_SETTLE);
    check_underruns("on the way to 00FF", last);
    while (last < 'hFF) begin
      one_underrun();
      #(UNDERRUN_SETTLE);
      check_underruns("on the way to 00FF", last);
    end
    check(last == 'hFF, $sformatf("UNDERRUNS %h past 00FF", last));
    for (int n = 0; n < 2; n++) begin
      fork
        one_underrun();
        repeat (40)
          check_underruns("across 00FF", last);
      join
      check(last == 'h100, $sformatf("UNDERRUNS %h after the underrun across 00FF", last));
      if (n == 0) begin
        counter_write(REG_UNDERRUNS, 32'h0);
        underrun_events.clear();
        last = 0;
        phy_period = 0.4;
        while (last < 'hE0)
          check_underruns("on the way to 00FF again", last);
        phy_period = 3.0;
        #(UNDERRUN_SETTLE);
        check_underruns("on the way to 00FF again", last);
        while (last < 'hFF) begin
          one_underrun();
          #(UNDERRUN_SETTLE);
          check_underruns("on the way to 00FF again", last);
        end
      end
    end
    release_hold();
  endtask

  // A clearing write alone, and in each ring_clk cycle around a step: a
  // clear at the step's edge or before it leaves 1, a later one 0.
  task automatic run_counters_clear();
    int launch;
    int count;
    int first_count;
    logic [7:0] answer;
    logic [31:0] data;
    logic [31:0] value;
    stage_hold();
    drops(4);
    underruns(3);
    counter_write(REG_DROPPED_LINES, 32'h1234_5678);
    expect_counts("DROPPED_LINES cleared alone", 0, 3);
    expect_flags("DROPPED_LINES cleared alone", 1, 1);
    counter_write(REG_UNDERRUNS, 32'h0);
    expect_counts("UNDERRUNS cleared alone", 0, 0);
    expect_flags("UNDERRUNS cleared alone", 1, 1);
    underrun_events.clear();
    drops_sent = 0;
    drops(2);
    expect_counts("drops after the clear", 2, 0);

    // A write acts at the edge after the one that samples its last byte.
    // With the last byte sampled at the step's edge, the step comes first
    // and the clear leaves 0. One edge earlier the clear and the step meet,
    // and the step is counted after the clear, which leaves 1.
    find_launch(launch);
    for (int shift = -3; shift <= 3; shift++) begin
      counter_write(REG_STATUS, 32'h1);
      grid_trial(launch, CMD_WRITE, REG_DROPPED_LINES, 12 + shift, answer, data);
      check(answer == 8'h81, $sformatf("clearing write answered %h", answer));
      read_counter(REG_DROPPED_LINES, first_count);
      check(first_count == ((shift < 0) ? 1 : 0),
            $sformatf("DROPPED_LINES %0d after a clear whose last byte is sampled %0d edges after the step", first_count, shift));
      counter_read(REG_STATUS, value);
      check(value[0] == 1, $sformatf("overflow flag not set by a drop at a clear: STATUS %h", value));
      drops(1);
      read_counter(REG_DROPPED_LINES, count);
      check(count == first_count + 1, $sformatf("DROPPED_LINES %0d after one more drop, was %0d", count, first_count));
    end

    // UNDERRUNS cleared around an underrun: 0 or 1 after, 1 more after
    // another underrun
    for (int n = 0; n < 4; n++) begin
      fork
        one_underrun();
        begin
          #(n * 37.0 + 40.0);
          counter_write(REG_UNDERRUNS, 32'h0);
        end
      join
      #(UNDERRUN_SETTLE);
      read_counter(REG_UNDERRUNS, count);
      check(count <= 1, $sformatf("UNDERRUNS %0d after a clear near one underrun", count));
      one_underrun();
      #(UNDERRUN_SETTLE);
      read_counter(REG_UNDERRUNS, value);
      check(value == count + 1, $sformatf("UNDERRUNS %0d after one more underrun, was %0d", value, count));
    end
    release_hold();
  endtask

  // DROPPED_LINES through 65535 drops to FFFF and held there. The core
  // clocks stop and the PHY clock all but stops, which leaves the dp and
  // ring domains alone at work. Those two clocks run 16 times faster,
  // which keeps their ratio and the run inside the watchdog.
  task automatic run_counters_saturate();
    int count;
    real fast_normal;
    real ring_normal;
    real dp_normal;
    stage_hold();
    underruns(1);
    core_clocks_run = 0;
    fast_normal = fast_period;
    fast_period = 1000.0;
    phy_period = 5000.0;
    ring_normal = ring_period;
    dp_normal = dp_period;
    @(negedge ring_clk);
    ring_period = ring_normal / 16;
    dp_period = dp_normal / 16;

    // A half period of ring_clk still runs at the old rate, and drops in it
    // would come closer together than the ring can see.
    repeat (2)
      @(posedge ring_clk);
    for (int batch = 0; batch < 66; batch++) begin
      push_drops((batch < 65) ? 1000 : 535);
      wait (dp_queue.size() < 2000);
    end
    wait_dp_idle();
    #20;
    read_counter(REG_DROPPED_LINES, count);
    check(count == 'hFFFF, $sformatf("DROPPED_LINES %h after 65535 drops", count));
    push_drops(37);
    wait_dp_idle();
    #20;
    read_counter(REG_DROPPED_LINES, count);
    check(count == 'hFFFF, $sformatf("DROPPED_LINES %h after drops at FFFF", count));
    expect_flags("at FFFF", 1, 1);
    counter_write(REG_DROPPED_LINES, 32'h0);
    push_drops(1);
    wait_dp_idle();
    #20;
    @(negedge ring_clk);
    ring_period = ring_normal;
    dp_period = dp_normal;
    fast_period = fast_normal;
    phy_period = 3.0;
    core_clocks_run = 1;
    #3000;
    #200;
    expect_counts("one drop after the clear at FFFF", 1, lane_underruns);
    release_hold();
  endtask

  // UNDERRUNS to FFFF, back to back at a fast PHY clock, with every clock
  // 32 times faster to stay inside the watchdog. The run is too long for
  // the sign-off list.
  task automatic run_counters_saturate_underruns();
    int last;
    last = 0;
    @(negedge ring_clk);
    time_scale = 1.0 / 32;
    dp_period = dp_period * time_scale;
    ring_period = ring_period * time_scale;
    repeat (2)
      @(posedge ring_clk);
    fast_period = fast_period * time_scale;
    phy_period = 0.4 * time_scale;
    while (last < 'hFFFF) begin
      #(20000 * time_scale);
      check_underruns("on the way to FFFF", last);
    end
    phy_period = 3.0 * time_scale;
    #(2000 * time_scale);
    check_underruns("held at FFFF", last);
    check(last == 'hFFFF && lane_underruns > 'hFFFF + 100,
          $sformatf("UNDERRUNS %h after %0d underruns at the lanes", last, lane_underruns));
    counter_write(REG_UNDERRUNS, 32'h0);
    read_counter(REG_UNDERRUNS, last);
    check(last == 0, $sformatf("UNDERRUNS %0d after a clear at FFFF", last));
  endtask

  task automatic run_counters(string name);
    case (name)
      "counters_map": run_counters_map();
      "counters_traffic": run_counters_traffic();
      "counters_resets": run_counters_resets();
      "counters_read": run_counters_read();
      "counters_read_underruns": run_counters_read_underruns();
      "counters_clear": run_counters_clear();
      "counters_saturate": run_counters_saturate();
      "counters_saturate_underruns": run_counters_saturate_underruns();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
