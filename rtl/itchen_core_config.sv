// Core configuration shadows and the layout mirror.
// The core fields are loaded from the ring's staged registers at one edge once
// the apply toggle has crossed, and the scheduler issues no beat in the next
// cycle while the rate models refresh what they prepare ahead. The layout is
// copied from the dp domain behind its own toggle, so the core always holds
// the layout that the ingest uses.
module itchen_core_config
  import itchen_frl_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        ring_rst,

  input  logic                        apply_req,
  output logic                        apply_ack,
  input  logic                        cfg_rate,
  input  logic [15:0]                 cfg_line_period,
  input  logic [15:0]                 cfg_line_active,
  input  logic [19:0]                 cfg_rc_size,
  input  logic [NUM_SLICES-1:0][19:0] cfg_drain,
  input  logic [NUM_SLICES-1:0][19:0] cfg_threshold,
  input  logic [NUM_SLICES-1:0][15:0] cfg_delay,

  input  logic                        layout_req,
  output logic                        layout_ack,
  input  logic [11:0]                 layout_chunk_size,
  input  logic [3:0]                  layout_slices_per_line,
  input  logic [15:0]                 layout_lines_per_frame,
  input  logic [NUM_SLICES-1:0][10:0] layout_region_base,
  input  logic [NUM_SLICES-1:0][11:0] layout_region_size,

  output logic                        core_rate,
  output logic                        configured,
  output logic                        config_take,
  output logic                        fields_loaded,
  output logic [15:0]                 line_period,
  output logic [15:0]                 line_active,
  output logic [19:0]                 rc_size,
  output logic [NUM_SLICES-1:0][19:0] drain,
  output logic [NUM_SLICES-1:0][19:0] threshold,
  output logic [NUM_SLICES-1:0][15:0] delay,

  output logic                        layout_change,
  output logic [11:0]                 chunk_size,
  output logic [3:0]                  slices_per_line,
  output logic [15:0]                 lines_per_frame,
  output logic [NUM_SLICES-1:0][10:0] region_base,
  output logic [NUM_SLICES-1:0][11:0] region_size
);

  // toggle synchronizers
  logic apply_req_sync;
  logic layout_req_sync;

  // The toggles keep their value through every reset, so a reset of one side
  // never reads as a request.
  sync_bits #(.WIDTH(1)) u_apply_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (apply_req),
    .q     (apply_req_sync)
  );

  sync_bits #(.WIDTH(1)) u_layout_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (layout_req),
    .q     (layout_req_sync)
  );

  // apply of the core fields
  logic apply_pending;

  assign apply_pending = (apply_req_sync != apply_ack) && !ring_rst;

  // A core reset acknowledges whatever the ring requests, so it is never taken
  // as an apply. With the ring in reset too the acknowledge goes to 0, which
  // the ring copies into its request.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_ack <= ring_rst ? 1'b0 : apply_req_sync;
    end else if (apply_pending) begin
      apply_ack <= !apply_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_take <= 1'b0;
    end else begin
      config_take <= apply_pending;
    end
  end

  // The rate select feeds the core clock mux, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
      core_rate <= 1'b0;
    end else if (apply_pending) begin
      configured <= 1'b1;
      core_rate <= cfg_rate;
    end
  end

  // applied fields
  logic apply_load;
  logic apply_gated_clk;

  assign apply_load = rst || apply_pending;

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_load),
    .test_enable (scan_en),
    .gated_clk   (apply_gated_clk)
  );

  // marks the cycle after a load, for registers computed from the fields
  always_ff @(posedge clk) begin
    fields_loaded <= apply_load;
  end

  always_ff @(posedge apply_gated_clk) begin
    if (rst) begin
      line_period <= DEFAULT_LINE_PERIOD;
      line_active <= DEFAULT_LINE_ACTIVE;
      rc_size <= DEFAULT_RC_SIZE;
    end else begin
      line_period <= cfg_line_period;
      line_active <= cfg_line_active;
      rc_size <= cfg_rc_size;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_fields
    always_ff @(posedge apply_gated_clk) begin
      if (rst) begin
        drain[s] <= '0;
        threshold[s] <= DEFAULT_THRESHOLD;
        delay[s] <= '0;
      end else begin
        drain[s] <= cfg_drain[s];
        threshold[s] <= cfg_threshold[s];
        delay[s] <= cfg_delay[s];
      end
    end
  end

  // layout mirror
  logic layout_pending;
  logic layout_clear;
  logic layout_differs;

  assign layout_clear = rst || flush;
  assign layout_pending = layout_req_sync != layout_ack;
  assign layout_differs = (layout_chunk_size != chunk_size) ||
                          (layout_slices_per_line != slices_per_line) ||
                          (layout_lines_per_frame != lines_per_frame) ||
                          (layout_region_base != region_base) ||
                          (layout_region_size != region_size);

  // While the datapath is flushed the mirror follows the dp layout on every
  // cycle, so after any reset it matches the ingest without an apply.
  always_ff @(posedge clk) begin
    if (layout_clear) begin
      layout_ack <= layout_req_sync;
    end else if (layout_pending) begin
      layout_ack <= !layout_ack;
    end
  end

  // Every apply passes the dp layout again, kept or new. A new one is taken
  // only with every region empty, and both sides then restart their region
  // offsets, so the offsets restart only on a layout that differs.
  always_ff @(posedge clk) begin
    if (layout_clear) begin
      layout_change <= 1'b0;
    end else begin
      layout_change <= layout_pending && layout_differs;
    end
  end

  logic layout_load;
  logic layout_gated_clk;

  assign layout_load = layout_clear || layout_pending;

  clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (layout_load),
    .test_enable (scan_en),
    .gated_clk   (layout_gated_clk)
  );

  always_ff @(posedge layout_gated_clk) begin
    chunk_size <= layout_chunk_size;
    slices_per_line <= layout_slices_per_line;
    lines_per_frame <= layout_lines_per_frame;
    region_base <= layout_region_base;
    region_size <= layout_region_size;
  end

endmodule
