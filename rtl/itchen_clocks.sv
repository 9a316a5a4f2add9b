// Clock roots, reset synchronizers and datapath flushes
module itchen_clocks (
  input  logic core_fast_clk,
  input  logic core_slow_clk,
  input  logic dp_clk,
  input  logic phy_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic dp_rst_n,
  input  logic core_rst_n,
  input  logic phy_rst_n,
  input  logic ring_rst_n,
  input  logic core_rate,
  output logic core_clk,
  output logic dp_root_clk,
  output logic phy_root_clk,
  output logic ring_root_clk,
  output logic dp_rst,
  output logic core_rst,
  output logic phy_rst,
  output logic ring_rst,
  output logic dp_flush,
  output logic core_flush,
  output logic phy_flush,
  output logic dp_ring_rst,
  output logic core_ring_rst
);

  logic [1:0] dp_other_rst;
  logic [1:0] core_other_rst;
  logic [1:0] phy_other_rst;

  // clock roots; the core reset is asserted at once, so it restarts a
  // stopped core clock on core_fast
  core_clock_mux u_core_mux (
    .fast_clk    (core_fast_clk),
    .slow_clk    (core_slow_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .rst         (core_rst),
    .select_slow (core_rate),
    .clk         (core_clk)
  );

  root_clock_mux u_dp_root (
    .clk       (dp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .root_clk  (dp_root_clk)
  );

  root_clock_mux u_phy_root (
    .clk       (phy_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .root_clk  (phy_root_clk)
  );

  root_clock_mux u_ring_root (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .root_clk  (ring_root_clk)
  );

  // domain resets
  reset_sync u_dp_reset (
    .clk   (dp_root_clk),
    .rst_n (dp_rst_n),
    .rst   (dp_rst)
  );

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_phy_reset (
    .clk   (phy_root_clk),
    .rst_n (phy_rst_n),
    .rst   (phy_rst)
  );

  reset_sync u_ring_reset (
    .clk   (ring_root_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // datapath flushes
  sync_bits #(.WIDTH(2)) u_dp_flush_sync (
    .clk   (dp_root_clk),
    .clear (1'b0),
    .d     ({core_rst, phy_rst}),
    .q     (dp_other_rst)
  );

  sync_bits #(.WIDTH(2)) u_core_flush_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     ({dp_rst, phy_rst}),
    .q     (core_other_rst)
  );

  sync_bits #(.WIDTH(2)) u_phy_flush_sync (
    .clk   (phy_root_clk),
    .clear (1'b0),
    .d     ({dp_rst, core_rst}),
    .q     (phy_other_rst)
  );

  assign dp_flush   = dp_rst | (|dp_other_rst);
  assign core_flush = core_rst | (|core_other_rst);
  assign phy_flush  = phy_rst | (|phy_other_rst);

  // ring reset seen by the apply receivers
  sync_bits u_dp_ring_reset_sync (
    .clk   (dp_root_clk),
    .clear (1'b0),
    .d     (ring_rst),
    .q     (dp_ring_rst)
  );

  sync_bits u_core_ring_reset_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (ring_rst),
    .q     (core_ring_rst)
  );

endmodule
