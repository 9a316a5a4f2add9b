// Core clock switch seen at the mux output, on the RTL or a netlist
`timescale 1ps / 1fs

// The instance path differs between the RTL and a flat netlist, where it is an
// escaped name, so it comes from the command line. A space always follows the
// macro below, because that space ends an escaped name.
`ifndef CORE_MUX_CELL
`define CORE_MUX_CELL dut.u_clocks.u_core_mux.u_root
`endif

// The speed grade's core periods and switch bounds are parameters, set per grade
// by the make include, with the 1.125 GHz grade as the default.
module mode_switch_tb #(
  parameter int GRADE = 1125,
  parameter realtime FAST_PERIOD = 888.889,
  parameter realtime SLOW_PERIOD = 1777.778,
  parameter realtime MIN_PHASE = 444.0,
  parameter realtime MAX_SWITCH_TIME = 14200.0
);

  localparam realtime DP_PERIOD = 1600.0;
  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam real MAX_SLOW_CYCLES = 8.0;
  localparam realtime WATCHDOG = 400_000_000.0;

  localparam logic [7:0] SOF = 8'h7E;
  localparam logic [7:0] NODE = 8'h10;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY = 8'h02;

  logic        dp_clk = 1'b0;
  logic        dp_rst_n = 1'b0;
  logic [63:0] dp_data = '0;
  logic [7:0]  dp_byte_valid = '0;
  logic        dp_frame_start = 1'b0;
  logic        dp_line_start = 1'b0;
  logic        dp_slice_start = 1'b0;
  logic        phy_clk = 1'b0;
  logic        phy_rst_n = 1'b0;
  logic [33:0] phy_lane0_data;
  logic [33:0] phy_lane1_data;
  logic [33:0] phy_lane2_data;
  logic [33:0] phy_lane3_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  logic        core_fast_clk = 1'b0;
  logic        core_slow_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  itchen_frl dut (.*);

  // Every error is counted, and the first ones are shown.
  localparam int SHOWN_ERRORS = 20;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, message);
    end
    if (errors == SHOWN_ERRORS + 1) begin
      $display("ERROR %0.3f ns: further errors are counted but not shown", $realtime / 1000.0);
    end
  endfunction

  // clocks
  // core_slow is core_fast divided by two, so its edges fall on core_fast
  // edges. A slip stretches one of its phases, which moves it to another
  // phase against core_fast without a short pulse.
  realtime phy_period = 3000.0;
  realtime slow_slip;

  initial begin
    forever begin
      #(FAST_PERIOD / 2) core_fast_clk = ~core_fast_clk;
    end
  end

  initial begin
    forever begin
      #(FAST_PERIOD);
      if (slow_slip > 0.0) begin
        #(slow_slip);
        slow_slip = 0.0;
      end
      core_slow_clk = ~core_slow_clk;
    end
  end

  initial begin
    #300.0;
    forever #(DP_PERIOD / 2) dp_clk = ~dp_clk;
  end

  initial begin
    #700.0;
    forever #(phy_period / 2) phy_clk = ~phy_clk;
  end

  initial begin
    #1250.0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // mux output
  // Each rising edge is kept with the leg that drove it, read from the
  // AO222's own input pins in the same time step.
  localparam int LEG_NONE = 0;
  localparam int LEG_FAST = 1;
  localparam int LEG_SLOW = 2;

  realtime rise_time[$];
  int      rise_leg[$];
  bit      watching;
  realtime last_edge;
  bit      seen_edge;
  realtime min_phase = 1.0e9;
  int      unknown_edges;

  function automatic int active_leg();
    logic fast_term;
    logic slow_term;
    fast_term = `CORE_MUX_CELL .A1 & `CORE_MUX_CELL .A2;
    slow_term = `CORE_MUX_CELL .B1 & `CORE_MUX_CELL .B2;
    if (fast_term === 1'b1 && slow_term !== 1'b1) begin
      return LEG_FAST;
    end
    if (slow_term === 1'b1 && fast_term !== 1'b1) begin
      return LEG_SLOW;
    end
    return LEG_NONE;
  endfunction

  always @(`CORE_MUX_CELL .Y) begin
    if (watching) begin
      if (`CORE_MUX_CELL .Y !== 1'b0 && `CORE_MUX_CELL .Y !== 1'b1) begin
        unknown_edges++;
        fail("core clock at the mux output is unknown");
      end
      if (seen_edge && $realtime - last_edge < min_phase) begin
        min_phase = $realtime - last_edge;
      end
      if (seen_edge && $realtime - last_edge < MIN_PHASE) begin
        fail($sformatf("phase of %0.1f ps at the mux output", $realtime - last_edge));
      end
      last_edge = $realtime;
      seen_edge = 1'b1;
      if (`CORE_MUX_CELL .Y === 1'b1) begin
        rise_time.push_back($realtime);
        rise_leg.push_back(active_leg());
      end
    end
  end

  // Optional check of the start point against the rate register itself, on
  // the RTL, where its name is known.
`ifdef RATE_REGISTER
  realtime rate_change_time[$];

  always @(`RATE_REGISTER) begin
    if (watching) begin
      rate_change_time.push_back($realtime);
    end
  end
`endif

  // ring node access
  logic [7:0] ring_seen[$];

  always @(posedge ring_clk) begin
    ring_seen.push_back(ring_out);
  end

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                            output logic [7:0] reply, output logic [31:0] value,
                            output realtime request_edge);
    logic [7:0] frame[8];
    int first;
    bit found;

    frame = '{SOF, NODE, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    @(negedge ring_clk);
    first = ring_seen.size();
    foreach (frame[k]) begin
      ring_in = frame[k];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;

    // The last byte was taken at the rising edge just passed. A write acts
    // on the node's registers, and so toggles an apply request, at the next
    // rising edge.
    @(posedge ring_clk);
    request_edge = $realtime;

    repeat (8) @(posedge ring_clk);
    #1.0;
    found = 1'b0;
    reply = 8'h00;
    value = '0;
    for (int index = first; index + 7 < ring_seen.size(); index++) begin
      if (!found && ring_seen[index] === SOF && ring_seen[index + 1] === NODE) begin
        found = 1'b1;
        reply = ring_seen[index + 2];
        value = {ring_seen[index + 7], ring_seen[index + 6], ring_seen[index + 5], ring_seen[index + 4]};
      end
    end
    if (!found) begin
      fail($sformatf("no reply to the frame for register %h", address));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output realtime request_edge);
    logic [7:0] reply;
    logic [31:0] value;
    ring_frame(COMMAND_WRITE, address, data, reply, value, request_edge);
    if (reply !== (COMMAND_WRITE | 8'h80)) begin
      fail($sformatf("write of register %h answered %h", address, reply));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] reply;
    realtime request_edge;
    ring_frame(COMMAND_READ, address, 32'h0, reply, value, request_edge);
    if (reply !== (COMMAND_READ | 8'h80)) begin
      fail($sformatf("read of register %h answered %h", address, reply));
    end
  endtask

  task automatic wait_apply_done();
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_APPLY, value);
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail("apply still pending after 40 reads");
  endtask

  // one switch
  realtime longest_switch;

  // The apply takes effect at the third rising edge at the mux output after
  // the request toggles, because two edges cross the synchronizer and the
  // third loads the rate register. That edge is the start, and the end is the
  // first rising edge driven by the new clock's leg of the AO222.
  task automatic switch_rate(input bit to_slow, output real slow_cycles);
    realtime request_edge;
    realtime start_time;
    realtime end_time;
    int start_index;
    int end_index;
    int new_leg;
    int old_leg;
    int after;
    string name;

    name = to_slow ? "to_slow" : "to_fast";
    new_leg = to_slow ? LEG_SLOW : LEG_FAST;
    old_leg = to_slow ? LEG_FAST : LEG_SLOW;
    slow_cycles = 1.0e9;

    write_register(ADDRESS_CONTROL, {30'b0, to_slow, 1'b0}, request_edge);
    write_register(ADDRESS_APPLY, 32'h1, request_edge);

    // the chip changes the PHY clock with the mode
    phy_period = to_slow ? 6000.0 : 3000.0;

    wait_apply_done();
    repeat (4) @(posedge ring_clk);

    start_index = -1;
    after = 0;
    foreach (rise_time[index]) begin
      if (start_index < 0 && rise_time[index] > request_edge) begin
        after++;
        if (after == 3) begin
          start_index = index;
        end
      end
    end
    if (start_index < 0) begin
      fail($sformatf("%s: fewer than three core clock edges after the apply request", name));
      return;
    end
    start_time = rise_time[start_index];

`ifdef RATE_REGISTER
    begin
      bit matched;
      matched = 1'b0;
      foreach (rate_change_time[index]) begin
        if (rate_change_time[index] == start_time) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("%s: the rate register did not change at the start edge (%0.3f ns)", name,
                       start_time / 1000.0));
      end
    end
`endif

    end_index = -1;
    for (int index = start_index + 1; index < rise_time.size(); index++) begin
      if (end_index < 0 && rise_leg[index] == new_leg) begin
        end_index = index;
      end
    end
    if (end_index < 0) begin
      fail($sformatf("%s: the new clock never reached the mux output", name));
      return;
    end
    end_time = rise_time[end_index];
    slow_cycles = (end_time - start_time) / SLOW_PERIOD;

    // Before the end only the old leg may drive, and after it only the new
    // one, at the new clock's period.
    for (int index = start_index; index < end_index; index++) begin
      if (rise_leg[index] != old_leg) begin
        fail($sformatf("%s: edge at %0.3f ns from neither clock alone", name, rise_time[index] / 1000.0));
      end
    end
    for (int index = end_index; index < rise_time.size(); index++) begin
      if (rise_leg[index] != new_leg) begin
        fail($sformatf("%s: edge at %0.3f ns not from the new clock", name, rise_time[index] / 1000.0));
      end
      if (index > end_index) begin
        realtime period;
        period = rise_time[index] - rise_time[index - 1];
        if (period < (to_slow ? SLOW_PERIOD : FAST_PERIOD) - 1.0 ||
            period > (to_slow ? SLOW_PERIOD : FAST_PERIOD) + 1.0) begin
          fail($sformatf("%s: period of %0.1f ps after the switch", name, period));
        end
      end
    end
    if (rise_time.size() - end_index < 16) begin
      fail($sformatf("%s: only %0d edges of the new clock were seen", name, rise_time.size() - end_index));
    end

    $display("%s: apply at %0.3f ns, new clock from %0.3f ns, %0.2f core_slow cycles", name,
             start_time / 1000.0, end_time / 1000.0, slow_cycles);
    if (slow_cycles > MAX_SLOW_CYCLES) begin
      fail($sformatf("%s took %0.2f core_slow cycles", name, slow_cycles));
    end
    if (end_time - start_time > longest_switch) begin
      longest_switch = end_time - start_time;
    end
    if (end_time - start_time > MAX_SWITCH_TIME) begin
      fail($sformatf("%s took %0.3f ns, over %0.3f ns", name, (end_time - start_time) / 1000.0,
                     MAX_SWITCH_TIME / 1000.0));
    end

    rise_time.delete();
    rise_leg.delete();
  endtask

  // sequence
  real to_slow_cycles;
  real to_fast_cycles;

  task automatic switch_both();
    real cycles;
    switch_rate(1'b1, cycles);
    if (cycles > to_slow_cycles) begin
      to_slow_cycles = cycles;
    end
    switch_rate(1'b0, cycles);
    if (cycles > to_fast_cycles) begin
      to_fast_cycles = cycles;
    end
  endtask

  initial begin
    // The slow clock is made by halving the fast one.
    if (SLOW_PERIOD < 2.0 * FAST_PERIOD - 1.0 || SLOW_PERIOD > 2.0 * FAST_PERIOD + 1.0) begin
      fail($sformatf("core_slow period %0.3f ps is not twice core_fast's %0.3f ps", SLOW_PERIOD, FAST_PERIOD));
    end
    $display("grade %0d: core_fast %0.3f ps, core_slow %0.3f ps, phases from %0.1f ps, switch within %0.3f ns",
             GRADE, FAST_PERIOD, SLOW_PERIOD, MIN_PHASE, MAX_SWITCH_TIME / 1000.0);

    // All resets are held well past the 80 ns ring minimum with every clock running.
    #200_000.0;
    dp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    watching = 1'b1;
    repeat (2) @(posedge ring_clk);
    if (rise_time.size() == 0) begin
      fail("no core clock at the mux output after reset");
    end
    foreach (rise_leg[index]) begin
      if (rise_leg[index] != LEG_FAST) begin
        fail("the core clock does not start on core_fast after reset");
        break;
      end
    end
    rise_time.delete();
    rise_leg.delete();

    // Both phases of the divided clock, then core_slow at an unrelated
    // phase. Each slip is made while core_fast runs.
    switch_both();
    slow_slip = FAST_PERIOD;
    repeat (2) @(posedge ring_clk);
    rise_time.delete();
    rise_leg.delete();
    switch_both();
    slow_slip = 300.0;
    repeat (2) @(posedge ring_clk);
    rise_time.delete();
    rise_leg.delete();
    switch_both();

    $display("FIGURE mode_switch_%0d_min_phase_ps %0.1f", GRADE, min_phase);
    $display("FIGURE mode_switch_%0d_to_slow_cycles %0.2f", GRADE, to_slow_cycles);
    $display("FIGURE mode_switch_%0d_to_fast_cycles %0.2f", GRADE, to_fast_cycles);
    $display("FIGURE mode_switch_%0d_slow_cycles %0.2f", GRADE,
             to_slow_cycles > to_fast_cycles ? to_slow_cycles : to_fast_cycles);
    $display("FIGURE mode_switch_%0d_longest_ns %0.3f", GRADE, longest_switch / 1000.0);
    $display("FIGURE mode_switch_%0d_unknown_edges %0d", GRADE, unknown_edges);
    if (errors != 0) begin
      $display("MODE SWITCH FAIL, %0d errors", errors);
      $fatal(1, "mode switch failed");
    end
    $display("MODE SWITCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("MODE SWITCH FAIL, watchdog at %0.1f ns", $realtime / 1000.0);
    $fatal(1, "mode switch watchdog");
  end

endmodule
