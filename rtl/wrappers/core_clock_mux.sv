// Glitch-free core clock mux with the scan clock on its third leg
//
// Each input clock has its own enable, built from a two-flop synchronizer on
// that clock and a flop on its falling edge. A side asks to run only while the
// other side's enable is low, so the old clock stops low before the new one
// starts and no phase is shorter than half a core_fast period. The core reset
// selects core_fast through the same synchronizers, so a reset never cuts a
// phase either, and scan_mode forces both enables low after the flops.
module core_clock_mux (
  input  logic fast_clk,
  input  logic slow_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst,
  input  logic select_slow,
  output logic clk
);

  logic want_slow;
  logic fast_request;
  logic slow_request;
  logic fast_first_n;
  logic fast_second_n;
  logic fast_enable_n;
  logic slow_first_n;
  logic slow_second_n;
  logic slow_enable_n;
  logic fast_gate;
  logic slow_gate;

  // requests
  assign want_slow    = select_slow & ~rst;
  assign fast_request = ~want_slow & slow_enable_n;
  assign slow_request = want_slow & fast_enable_n;

  // core_fast enable; QN outputs invert at every stage
  DFFHQNx1_ASAP7_75t_L u_fast_first (
    .CLK (fast_clk),
    .D   (fast_request),
    .QN  (fast_first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_fast_second (
    .CLK (fast_clk),
    .D   (fast_first_n),
    .QN  (fast_second_n)
  );

  DFFLQNx1_ASAP7_75t_L u_fast_enable (
    .CLK (fast_clk),
    .D   (fast_second_n),
    .QN  (fast_enable_n)
  );

  // core_slow enable
  DFFHQNx1_ASAP7_75t_L u_slow_first (
    .CLK (slow_clk),
    .D   (slow_request),
    .QN  (slow_first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_slow_second (
    .CLK (slow_clk),
    .D   (slow_first_n),
    .QN  (slow_second_n)
  );

  DFFLQNx1_ASAP7_75t_L u_slow_enable (
    .CLK (slow_clk),
    .D   (slow_second_n),
    .QN  (slow_enable_n)
  );

  // enables forced low in scan mode
  assign fast_gate = ~(fast_enable_n | scan_mode);
  assign slow_gate = ~(slow_enable_n | scan_mode);

  AO222x2_ASAP7_75t_SL u_root (
    .A1 (fast_clk),
    .A2 (fast_gate),
    .B1 (slow_clk),
    .B2 (slow_gate),
    .C1 (scan_clk),
    .C2 (scan_mode),
    .Y  (clk)
  );

endmodule
