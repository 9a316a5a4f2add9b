// dp configuration shadows, the apply handshake and the layout passed to the core
//
// An apply is taken in one cycle: ingest_enable at once, and the layout only
// when the ingest was already stopped and drained. The layout, new or kept, is
// then offered to the core behind its own toggle, and the ring is acknowledged
// only after the core has acknowledged the layout.
module itchen_ingest_config #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        ring_rst,
  input  logic                        drained,

  input  logic                        apply_req,
  output logic                        apply_ack,
  input  logic                        cfg_ingest_enable,
  input  logic [11:0]                 cfg_chunk_size,
  input  logic [3:0]                  cfg_slices_per_line,
  input  logic [15:0]                 cfg_lines_per_frame,
  input  logic [NUM_SLICES-1:0][10:0] cfg_region_base,
  input  logic [NUM_SLICES-1:0][11:0] cfg_region_size,

  output logic                        layout_req,
  input  logic                        layout_ack,

  output logic                        running,
  output logic                        configured,
  output logic                        layout_taken,
  output logic                        layout_refused,
  output logic [11:0]                 chunk_size,
  output logic [3:0]                  slices_per_line,
  output logic [15:0]                 lines_per_frame,
  output logic [NUM_SLICES-1:0][10:0] region_base,
  output logic [NUM_SLICES-1:0][11:0] region_size,

  output logic [9:0]                  chunk_words,
  output logic [15:0]                 last_line,
  output logic [NUM_SLICES-1:0][11:0] region_limit
);

  import itchen_frl_pkg::*;

  logic apply_req_sync;
  logic layout_ack_sync;
  logic apply_take;
  logic waiting;
  logic layout_accept;
  logic layout_differs;
  logic enabled;
  logic enable_delay;

  sync_bits #(.WIDTH(2)) u_handshake_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({apply_req, layout_ack}),
    .q     ({apply_req_sync, layout_ack_sync})
  );

  // Requests are ignored while the ring reset is seen here, because the
  // staged registers may already hold their reset values.
  assign apply_take = (apply_req_sync != apply_ack) && !waiting && !ring_rst;

  assign layout_accept = !enabled && drained;

  always_comb begin
    layout_differs = (cfg_chunk_size != chunk_size) ||
                     (cfg_slices_per_line != slices_per_line) ||
                     (cfg_lines_per_frame != lines_per_frame) ||
                     (cfg_region_base != region_base) ||
                     (cfg_region_size != region_size);
  end

  // handshake; a dp reset acknowledges whatever is pending, so a pending
  // request is never taken after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_ack  <= ring_rst ? 1'b0 : apply_req_sync;
      waiting    <= 1'b0;
      layout_req <= 1'b0;
    end else if (apply_take) begin
      waiting    <= 1'b1;
      layout_req <= ~layout_req;
    end else if (waiting && layout_ack_sync == layout_req) begin
      waiting   <= 1'b0;
      apply_ack <= ~apply_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      layout_taken   <= 1'b0;
      layout_refused <= 1'b0;
    end else begin
      layout_taken   <= apply_take && layout_accept && layout_differs;
      layout_refused <= apply_take && !layout_accept && layout_differs;
    end
  end

  // applied fields
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled    <= 1'b0;
      configured <= 1'b0;
    end else if (apply_take) begin
      enabled    <= cfg_ingest_enable;
      configured <= 1'b1;
    end
  end

  logic layout_load;
  logic layout_gated_clk;

  assign layout_load = rst || (apply_take && layout_accept);

  clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (layout_load),
    .test_enable (scan_en),
    .gated_clk   (layout_gated_clk)
  );

  always_ff @(posedge layout_gated_clk) begin
    if (rst) begin
      chunk_size      <= DEFAULT_CHUNK_SIZE;
      slices_per_line <= 4'(NUM_SLICES);
      lines_per_frame <= DEFAULT_LINES_PER_FRAME;
      for (int s = 0; s < NUM_SLICES; s++) begin
        region_base[s] <= 11'(s * (POOL_WORDS / NUM_SLICES));
        region_size[s] <= 12'(POOL_WORDS / NUM_SLICES);
      end
    end else begin
      chunk_size      <= cfg_chunk_size;
      slices_per_line <= cfg_slices_per_line;
      lines_per_frame <= cfg_lines_per_frame;
      region_base     <= cfg_region_base;
      region_size     <= cfg_region_size;
    end
  end

  // The ingest starts two cycles after an enabling apply, once the derived
  // layout below has settled, and stops one cycle after a disabling one.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_delay <= 1'b0;
      running      <= 1'b0;
    end else begin
      enable_delay <= enabled;
      running      <= enabled && enable_delay;
    end
  end

  // The derived fields settle in the two cycles after a layout load, and are
  // clocked only then.
  logic layout_loaded;
  logic layout_settled;
  logic derived_load;
  logic derived_gated_clk;

  always_ff @(posedge clk) begin
    layout_loaded  <= layout_load;
    layout_settled <= layout_loaded;
  end

  assign derived_load = layout_loaded || layout_settled;

  clock_gate u_derived_gate (
    .clk         (clk),
    .enable      (derived_load),
    .test_enable (scan_en),
    .gated_clk   (derived_gated_clk)
  );

  // derived layout
  always_ff @(posedge derived_gated_clk) begin
    chunk_words <= 10'((13'(chunk_size) + 13'd7) >> 3);
    last_line   <= lines_per_frame - 16'd1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      region_limit[s] <= region_size[s] - 12'(chunk_words);
    end
  end

endmodule
