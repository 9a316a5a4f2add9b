// Itchen-FRL top level
module itchen_frl #(
  parameter int NUM_SLICES = 10
) (
  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic [63:0] dp_data,
  input  logic [7:0]  dp_byte_valid,
  input  logic        dp_frame_start,
  input  logic        dp_line_start,
  input  logic        dp_slice_start,

  input  logic        phy_clk,
  input  logic        phy_rst_n,
  output logic [33:0] phy_lane0_data,
  output logic [33:0] phy_lane1_data,
  output logic [33:0] phy_lane2_data,
  output logic [33:0] phy_lane3_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        core_fast_clk,
  input  logic        core_slow_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLICE_BITS = 4;

  // clock roots and resets
  logic core_clk;
  logic dp_root_clk;
  logic phy_root_clk;
  logic ring_root_clk;
  logic core_rate;
  logic dp_rst;
  logic core_rst;
  logic phy_rst;
  logic ring_rst;
  logic dp_flush;
  logic core_flush;
  logic phy_flush;
  logic dp_ring_rst;
  logic core_ring_rst;

  // staged configuration, ring domain
  logic                                  cfg_ingest_enable;
  logic                                  cfg_rate;
  logic [11:0]                           cfg_chunk_size;
  logic [SLICE_BITS-1:0]                 cfg_slices_per_line;
  logic [15:0]                           cfg_lines_per_frame;
  logic [15:0]                           cfg_line_period;
  logic [15:0]                           cfg_line_active;
  logic [19:0]                           cfg_rc_size;
  logic [NUM_SLICES-1:0][10:0]           cfg_region_base;
  logic [NUM_SLICES-1:0][11:0]           cfg_region_size;
  logic [NUM_SLICES-1:0][19:0]           cfg_drain;
  logic [NUM_SLICES-1:0][19:0]           cfg_threshold;
  logic [NUM_SLICES-1:0][15:0]           cfg_delay;

  // apply handshakes, one toggle pair a domain
  logic dp_apply_req;
  logic dp_apply_ack;
  logic core_apply_req;
  logic core_apply_ack;

  // layout passed from dp to core, held behind a toggle
  logic                                  layout_req;
  logic                                  layout_ack;
  logic [11:0]                           layout_chunk_size;
  logic [SLICE_BITS-1:0]                 layout_slices_per_line;
  logic [15:0]                           layout_lines_per_frame;
  logic [NUM_SLICES-1:0][10:0]           layout_region_base;
  logic [NUM_SLICES-1:0][11:0]           layout_region_size;

  // chunk buffer ports
  logic        chunk_write_enable;
  logic [10:0] chunk_write_address;
  logic [63:0] chunk_write_data;
  logic        chunk_read_enable;
  logic [10:0] chunk_read_address;
  logic [63:0] chunk_read_data;

  // counts crossing between dp and core
  logic [NUM_SLICES-1:0][11:0]           release_count_gray;
  logic [4:0]                            line_write_count_gray;
  logic [15:0]                           line_entry_end;
  logic [4:0]                            line_release_count_gray;

  // status
  logic                  dp_configured;
  logic                  core_configured;
  logic                  drained;
  logic                  event_overflow;
  logic                  event_line_error;
  logic                  event_frame_error;
  logic                  event_layout_refused;
  logic                  event_underrun;
  logic [NUM_SLICES-1:0] event_model_high;
  logic [NUM_SLICES-1:0] event_model_low;

  // chains are stitched in the layout flow
  assign scan_out = 8'h00;

  itchen_clocks u_clocks (
    .core_fast_clk (core_fast_clk),
    .core_slow_clk (core_slow_clk),
    .dp_clk        (dp_clk),
    .phy_clk       (phy_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .dp_rst_n      (dp_rst_n),
    .core_rst_n    (core_rst_n),
    .phy_rst_n     (phy_rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_rate     (core_rate),
    .core_clk      (core_clk),
    .dp_root_clk   (dp_root_clk),
    .phy_root_clk  (phy_root_clk),
    .ring_root_clk (ring_root_clk),
    .dp_rst        (dp_rst),
    .core_rst      (core_rst),
    .phy_rst       (phy_rst),
    .ring_rst      (ring_rst),
    .dp_flush      (dp_flush),
    .core_flush    (core_flush),
    .phy_flush     (phy_flush),
    .dp_ring_rst   (dp_ring_rst),
    .core_ring_rst (core_ring_rst)
  );

  itchen_ring #(.NUM_SLICES(NUM_SLICES)) u_ring (
    .clk                  (ring_root_clk),
    .rst                  (ring_rst),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .cfg_ingest_enable    (cfg_ingest_enable),
    .cfg_rate             (cfg_rate),
    .cfg_chunk_size       (cfg_chunk_size),
    .cfg_slices_per_line  (cfg_slices_per_line),
    .cfg_lines_per_frame  (cfg_lines_per_frame),
    .cfg_line_period      (cfg_line_period),
    .cfg_line_active      (cfg_line_active),
    .cfg_rc_size          (cfg_rc_size),
    .cfg_region_base      (cfg_region_base),
    .cfg_region_size      (cfg_region_size),
    .cfg_drain            (cfg_drain),
    .cfg_threshold        (cfg_threshold),
    .cfg_delay            (cfg_delay),
    .dp_apply_req         (dp_apply_req),
    .dp_apply_ack         (dp_apply_ack),
    .core_apply_req       (core_apply_req),
    .core_apply_ack       (core_apply_ack),
    .dp_configured        (dp_configured),
    .core_configured      (core_configured),
    .drained              (drained),
    .event_overflow       (event_overflow),
    .event_line_error     (event_line_error),
    .event_frame_error    (event_frame_error),
    .event_layout_refused (event_layout_refused),
    .event_underrun       (event_underrun),
    .event_model_high     (event_model_high),
    .event_model_low      (event_model_low)
  );

  itchen_ingest #(.NUM_SLICES(NUM_SLICES)) u_ingest (
    .clk                     (dp_root_clk),
    .scan_en                 (scan_en),
    .rst                     (dp_rst),
    .flush                   (dp_flush),
    .ring_rst                (dp_ring_rst),
    .dp_data                 (dp_data),
    .dp_byte_valid           (dp_byte_valid),
    .dp_frame_start          (dp_frame_start),
    .dp_line_start           (dp_line_start),
    .dp_slice_start          (dp_slice_start),
    .apply_req               (dp_apply_req),
    .apply_ack               (dp_apply_ack),
    .cfg_ingest_enable       (cfg_ingest_enable),
    .cfg_chunk_size          (cfg_chunk_size),
    .cfg_slices_per_line     (cfg_slices_per_line),
    .cfg_lines_per_frame     (cfg_lines_per_frame),
    .cfg_region_base         (cfg_region_base),
    .cfg_region_size         (cfg_region_size),
    .layout_req              (layout_req),
    .layout_ack              (layout_ack),
    .layout_chunk_size       (layout_chunk_size),
    .layout_slices_per_line  (layout_slices_per_line),
    .layout_lines_per_frame  (layout_lines_per_frame),
    .layout_region_base      (layout_region_base),
    .layout_region_size      (layout_region_size),
    .write_enable            (chunk_write_enable),
    .write_address           (chunk_write_address),
    .write_data              (chunk_write_data),
    .release_count_gray      (release_count_gray),
    .line_write_count_gray   (line_write_count_gray),
    .line_entry_end          (line_entry_end),
    .line_release_count_gray (line_release_count_gray),
    .configured              (dp_configured),
    .drained                 (drained),
    .event_overflow          (event_overflow),
    .event_line_error        (event_line_error),
    .event_frame_error       (event_frame_error),
    .event_layout_refused    (event_layout_refused)
  );

  itchen_chunk_buffer u_chunk_buffer (
    .write_clk     (dp_root_clk),
    .write_enable  (chunk_write_enable),
    .write_address (chunk_write_address),
    .write_data    (chunk_write_data),
    .read_clk      (core_clk),
    .scan_en       (scan_en),
    .read_enable   (chunk_read_enable),
    .read_address  (chunk_read_address),
    .read_data     (chunk_read_data)
  );

  itchen_core #(.NUM_SLICES(NUM_SLICES)) u_core (
    .clk                     (core_clk),
    .scan_en                 (scan_en),
    .rst                     (core_rst),
    .flush                   (core_flush),
    .ring_rst                (core_ring_rst),
    .phy_clk                 (phy_root_clk),
    .phy_flush               (phy_flush),
    .apply_req               (core_apply_req),
    .apply_ack               (core_apply_ack),
    .cfg_rate                (cfg_rate),
    .cfg_line_period         (cfg_line_period),
    .cfg_line_active         (cfg_line_active),
    .cfg_rc_size             (cfg_rc_size),
    .cfg_drain               (cfg_drain),
    .cfg_threshold           (cfg_threshold),
    .cfg_delay               (cfg_delay),
    .layout_req              (layout_req),
    .layout_ack              (layout_ack),
    .layout_chunk_size       (layout_chunk_size),
    .layout_slices_per_line  (layout_slices_per_line),
    .layout_lines_per_frame  (layout_lines_per_frame),
    .layout_region_base      (layout_region_base),
    .layout_region_size      (layout_region_size),
    .read_enable             (chunk_read_enable),
    .read_address            (chunk_read_address),
    .read_data               (chunk_read_data),
    .release_count_gray      (release_count_gray),
    .line_write_count_gray   (line_write_count_gray),
    .line_entry_end          (line_entry_end),
    .line_release_count_gray (line_release_count_gray),
    .core_rate               (core_rate),
    .configured              (core_configured),
    .event_model_high        (event_model_high),
    .event_model_low         (event_model_low),
    .event_underrun          (event_underrun),
    .phy_lane0_data          (phy_lane0_data),
    .phy_lane1_data          (phy_lane1_data),
    .phy_lane2_data          (phy_lane2_data),
    .phy_lane3_data          (phy_lane3_data)
  );

endmodule
