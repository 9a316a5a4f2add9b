// Four-state reset from an all-X start, with no output bit left unknown
`timescale 1ps / 1fs

module reset_x_tb;

  // clocks, with the PHY at its 24G period, the slowest that a flush must reach
  localparam realtime FAST_PERIOD = 888.889;
  localparam realtime DP_PERIOD = 1600.0;
  localparam realtime PHY_PERIOD = 6000.0;
  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime SCAN_PERIOD = 10000.0;

  localparam realtime DATAPATH_RESET = 48_000.0;
  localparam realtime RING_RESET = 80_000.0;
  localparam realtime WINDOW = 3_000_000.0;

  // The release after a reset takes two synchronizer stages in the domain
  // itself, two more where the flush crosses into the PHY domain, and the
  // output register.
  localparam int PHY_RELEASE_EDGES = 6;
  localparam int RING_RELEASE_EDGES = 4;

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

  // clocks
  initial forever #(FAST_PERIOD / 2) core_fast_clk = ~core_fast_clk;
  initial forever #(FAST_PERIOD) core_slow_clk = ~core_slow_clk;

  initial begin
    #300.0;
    forever #(DP_PERIOD / 2) dp_clk = ~dp_clk;
  end

  initial begin
    #700.0;
    forever #(PHY_PERIOD / 2) phy_clk = ~phy_clk;
  end

  initial begin
    #1250.0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // resets, each for its minimum length from time 0
  initial begin
    #(DATAPATH_RESET);
    dp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    phy_rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET);
    ring_rst_n = 1'b1;
  end

  // unknown bits, kept per port bit so that each counts once
  logic [33:0] lane_unknown[4] = '{default: '0};
  logic [7:0]  ring_unknown = '0;
  logic [7:0]  scan_unknown = '0;
  bit          phy_checking;
  bit          ring_checking;
  int          phy_samples;
  int          ring_samples;
  realtime     first_unknown = -1.0;

  function automatic logic [33:0] unknown_of(logic [33:0] value);
    logic [33:0] bits;
    foreach (value[index]) begin
      bits[index] = (value[index] !== 1'b0) && (value[index] !== 1'b1);
    end
    return bits;
  endfunction

  function automatic void note(logic [33:0] bits, string port);
    if (bits != '0 && first_unknown < 0) begin
      first_unknown = $realtime;
      $display("first unknown bits on %s at %0.3f ns: %b", port, $realtime / 1000.0, bits);
    end
  endfunction

  // Outputs are sampled just before each rising edge of their clock, where a
  // registered output is settled.
  always @(posedge phy_clk) begin
    if (phy_checking) begin
      logic [33:0] bits;
      phy_samples++;
      bits = unknown_of(phy_lane0_data);
      note(bits, "phy_lane0_data");
      lane_unknown[0] |= bits;
      bits = unknown_of(phy_lane1_data);
      note(bits, "phy_lane1_data");
      lane_unknown[1] |= bits;
      bits = unknown_of(phy_lane2_data);
      note(bits, "phy_lane2_data");
      lane_unknown[2] |= bits;
      bits = unknown_of(phy_lane3_data);
      note(bits, "phy_lane3_data");
      lane_unknown[3] |= bits;
      bits = unknown_of(34'(scan_out));
      note(bits, "scan_out");
      scan_unknown |= bits[7:0];
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      logic [33:0] bits;
      ring_samples++;
      bits = unknown_of(34'(ring_out));
      note(bits, "ring_out");
      ring_unknown |= bits[7:0];
    end
  end

  initial begin
    wait (phy_rst_n === 1'b1);
    repeat (PHY_RELEASE_EDGES) @(posedge phy_clk);
    phy_checking = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // verdict
  initial begin
    int unknown_bits;
    int failures;

    #(RING_RESET + WINDOW);

    unknown_bits = 0;
    foreach (lane_unknown[lane]) begin
      unknown_bits += $countones(lane_unknown[lane]);
      if (lane_unknown[lane] != '0) begin
        $display("phy_lane%0d_data unknown bits %b", lane, lane_unknown[lane]);
      end
    end
    unknown_bits += $countones(ring_unknown) + $countones(scan_unknown);
    if (ring_unknown != '0) begin
      $display("ring_out unknown bits %b", ring_unknown);
    end
    if (scan_unknown != '0) begin
      $display("scan_out unknown bits %b", scan_unknown);
    end

    failures = 0;
    if (phy_samples < 100 || ring_samples < 100) begin
      $display("too few samples: %0d on phy_clk, %0d on ring_clk", phy_samples, ring_samples);
      failures++;
    end
    if (unknown_bits != 0) begin
      failures++;
    end

    $display("FIGURE reset_x_unknown_bits %0d", unknown_bits);
    $display("FIGURE reset_x_samples %0d", phy_samples + ring_samples);
    if (failures != 0) begin
      $display("RESET X FAIL");
      $fatal(1, "outputs unknown after reset");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
