// Core domain: configuration, scheduler, packetizer, RS encoder and lanes
module itchen_core #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        ring_rst,
  input  logic                        phy_clk,
  input  logic                        phy_flush,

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

  output logic                        read_enable,
  output logic [10:0]                 read_address,
  input  logic [63:0]                 read_data,
  output logic [NUM_SLICES-1:0][11:0] release_count_gray,
  input  logic [4:0]                  line_write_count_gray,
  input  logic [15:0]                 line_entry_end,
  output logic [4:0]                  line_release_count_gray,

  output logic                        core_rate,
  output logic                        configured,
  output logic [NUM_SLICES-1:0]       event_model_high,
  output logic [NUM_SLICES-1:0]       event_model_low,
  output logic                        event_underrun,
  output logic [33:0]                 phy_lane0_data,
  output logic [33:0]                 phy_lane1_data,
  output logic [33:0]                 phy_lane2_data,
  output logic [33:0]                 phy_lane3_data
);

  // datapath clear
  logic clear;

  assign clear = rst || flush;

  // applied configuration
  logic                        config_take;
  logic                        fields_loaded;
  logic [15:0]                 line_period;
  logic [15:0]                 line_active;
  logic [19:0]                 rc_size;
  logic [NUM_SLICES-1:0][19:0] drain;
  logic [NUM_SLICES-1:0][19:0] threshold;
  logic [NUM_SLICES-1:0][15:0] delay;
  logic                        layout_change;
  logic [11:0]                 chunk_size;
  logic [3:0]                  slices_per_line;
  logic [15:0]                 lines_per_frame;
  logic [NUM_SLICES-1:0][10:0] region_base;
  logic [NUM_SLICES-1:0][11:0] region_size;

  itchen_core_config #(.NUM_SLICES(NUM_SLICES)) u_config (
    .clk                    (clk),
    .scan_en                (scan_en),
    .rst                    (rst),
    .flush                  (flush),
    .ring_rst               (ring_rst),
    .apply_req              (apply_req),
    .apply_ack              (apply_ack),
    .cfg_rate               (cfg_rate),
    .cfg_line_period        (cfg_line_period),
    .cfg_line_active        (cfg_line_active),
    .cfg_rc_size            (cfg_rc_size),
    .cfg_drain              (cfg_drain),
    .cfg_threshold          (cfg_threshold),
    .cfg_delay              (cfg_delay),
    .layout_req             (layout_req),
    .layout_ack             (layout_ack),
    .layout_chunk_size      (layout_chunk_size),
    .layout_slices_per_line (layout_slices_per_line),
    .layout_lines_per_frame (layout_lines_per_frame),
    .layout_region_base     (layout_region_base),
    .layout_region_size     (layout_region_size),
    .core_rate              (core_rate),
    .configured             (configured),
    .config_take            (config_take),
    .fields_loaded          (fields_loaded),
    .line_period            (line_period),
    .line_active            (line_active),
    .rc_size                (rc_size),
    .drain                  (drain),
    .threshold              (threshold),
    .delay                  (delay),
    .layout_change          (layout_change),
    .chunk_size             (chunk_size),
    .slices_per_line        (slices_per_line),
    .lines_per_frame        (lines_per_frame),
    .region_base            (region_base),
    .region_size            (region_size)
  );

  // scheduler to packetizer
  logic                       credit;
  logic                       queue_room;
  logic                       beat_issue;
  logic [1:0]                 beat_kind;
  logic                       take_valid;
  logic [$clog2(NUM_SLICES)-1:0] take_slice;
  logic [8:0]                 take_bytes;
  logic [NUM_SLICES-1:0]      slice_ready;
  logic [NUM_SLICES-1:0][8:0] slice_bytes;
  logic [NUM_SLICES-1:0]      slice_first;
  logic [NUM_SLICES-1:0]      slice_bytes_loaded;

  itchen_scheduler #(.NUM_SLICES(NUM_SLICES)) u_scheduler (
    .clk              (clk),
    .scan_en          (scan_en),
    .clear            (clear),
    .ring_rst         (ring_rst),
    .configured       (configured),
    .config_take      (config_take),
    .fields_loaded    (fields_loaded),
    .line_period      (line_period),
    .line_active      (line_active),
    .rc_size          (rc_size),
    .drain            (drain),
    .threshold        (threshold),
    .delay            (delay),
    .lines_per_frame  (lines_per_frame),
    .slices_per_line  (slices_per_line),
    .slice_ready      (slice_ready),
    .slice_bytes      (slice_bytes),
    .slice_first      (slice_first),
    .slice_bytes_loaded (slice_bytes_loaded),
    .credit           (credit),
    .queue_room       (queue_room),
    .beat_issue       (beat_issue),
    .beat_kind        (beat_kind),
    .take_valid       (take_valid),
    .take_slice       (take_slice),
    .take_bytes       (take_bytes),
    .event_model_high (event_model_high),
    .event_model_low  (event_model_low)
  );

  // beats before parity
  logic             stream_valid;
  logic             stream_parity;
  logic [3:0][16:0] stream_chars;

  itchen_packetizer #(.NUM_SLICES(NUM_SLICES)) u_packetizer (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .clear                   (clear),
    .layout_change           (layout_change),
    .chunk_size              (chunk_size),
    .slices_per_line         (slices_per_line),
    .region_base             (region_base),
    .region_size             (region_size),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .read_data               (read_data),
    .release_count_gray      (release_count_gray),
    .line_write_count_gray   (line_write_count_gray),
    .line_entry_end          (line_entry_end),
    .line_release_count_gray (line_release_count_gray),
    .slice_ready             (slice_ready),
    .slice_bytes             (slice_bytes),
    .slice_first             (slice_first),
    .slice_bytes_loaded      (slice_bytes_loaded),
    .take_valid              (take_valid),
    .take_slice              (take_slice),
    .take_bytes              (take_bytes),
    .beat_issue              (beat_issue),
    .beat_kind               (beat_kind),
    .queue_room              (queue_room),
    .out_valid               (stream_valid),
    .out_parity              (stream_parity),
    .out_chars               (stream_chars)
  );

  // beats with parity
  logic             beat_valid;
  logic [3:0][16:0] beat_chars;

  itchen_rs_encoder u_rs_encoder (
    .clk       (clk),
    .clear     (clear),
    .in_valid  (stream_valid),
    .in_parity (stream_parity),
    .in_chars  (stream_chars),
    .out_valid (beat_valid),
    .out_chars (beat_chars)
  );

  itchen_lanes u_lanes (
    .clk            (clk),
    .scan_en        (scan_en),
    .clear          (clear),
    .ring_rst       (ring_rst),
    .beat_issue     (beat_issue),
    .credit         (credit),
    .in_valid       (beat_valid),
    .in_chars       (beat_chars),
    .phy_clk        (phy_clk),
    .phy_flush      (phy_flush),
    .event_underrun (event_underrun),
    .phy_lane0_data (phy_lane0_data),
    .phy_lane1_data (phy_lane1_data),
    .phy_lane2_data (phy_lane2_data),
    .phy_lane3_data (phy_lane3_data)
  );

endmodule
