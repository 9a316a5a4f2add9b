// Scan shift through every chain of a stitched netlist
`timescale 1ps / 1fs

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int MARGIN = 256;

  logic        dp_clk = 1'b0;
  logic        dp_rst_n = 1'b1;
  logic [63:0] dp_data = '0;
  logic [7:0]  dp_byte_valid = '0;
  logic        dp_frame_start = 1'b0;
  logic        dp_line_start = 1'b0;
  logic        dp_slice_start = 1'b0;
  logic        phy_clk = 1'b0;
  logic        phy_rst_n = 1'b1;
  logic [33:0] phy_lane0_data;
  logic [33:0] phy_lane1_data;
  logic [33:0] phy_lane2_data;
  logic [33:0] phy_lane3_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  logic        core_fast_clk = 1'b0;
  logic        core_slow_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  itchen_frl dut (.*);

  // Only scan_clk runs, since it replaces every clock root in scan_mode.
  initial forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int expected_length[CHAINS];
  int measured_length[CHAINS];
  int measured_inverted[CHAINS];
  bit stream_in[CHAINS][$];
  logic stream_out[CHAINS][$];

  // one 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0] lfsr[CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'hA3000000) : (state >> 1);
  endfunction

  // Returns the smallest delay at which the output repeats the input over
  // every later cycle, or -1 if there is none, and tells whether the copy is
  // inverted.
  function automatic int find_delay(int chain, int cycles, output int inverted);
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched;
        matched = 1'b1;
        for (int t = delay; t < cycles && matched; t++) begin
          if (stream_out[chain][t] !== (stream_in[chain][t - delay] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          inverted = polarity;
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    int cycles;
    int longest;
    int errors;
    int total;
    int spare_flops;

    // lengths from the stitching, one +chain_lengthN=COUNT a chain
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected_length[chain])) begin
        $display("ERROR: no +chain_length%0d given", chain);
        expected_length[chain] = 0;
        errors++;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    // Spare flops are tied off outside the chains; their count comes from the netlist.
    if (!$value$plusargs("spare_flops=%d", spare_flops)) begin
      $display("ERROR: no +spare_flops given");
      errors++;
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL, chain lengths or spare flop count missing");
      $fatal(1, "scan shift cannot run");
    end
    cycles = longest + MARGIN;

    // Each low phase first samples scan_out and then drives the next bit, so
    // a falling-edge flop at a chain's head takes it a whole cycle later, as
    // the rising-edge flops do, and the delay equals the flop count.
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain].push_back(scan_out[chain]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
        stream_in[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      measured_length[chain] = find_delay(chain, cycles, inverted);
      measured_inverted[chain] = inverted;
      $display("FIGURE scan_chain%0d_length %0d", chain, measured_length[chain]);
      if (measured_length[chain] < 0) begin
        $display("ERROR: chain %0d does not pass its pattern to scan_out[%0d]", chain, chain);
        errors++;
        continue;
      end
      total += measured_length[chain];
      if (measured_length[chain] != expected_length[chain]) begin
        $display("ERROR: chain %0d is %0d flops long, the stitching gave %0d", chain, measured_length[chain],
                 expected_length[chain]);
        errors++;
      end
      // Every scan flop has only QN, so an odd chain returns the pattern inverted.
      if (measured_inverted[chain] != measured_length[chain] % 2) begin
        $display("ERROR: chain %0d of length %0d returns the pattern %s", chain, measured_length[chain],
                 measured_inverted[chain] ? "inverted" : "as sent");
        errors++;
      end
    end
    $display("FIGURE scan_flops %0d", total);
    $display("FIGURE scan_spare_flops_left_out %0d", spare_flops);
    $display("FIGURE scan_chain_errors %0d", errors);
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
