// Beat scheduler of the core.
// Every cycle with a lane credit and room in the command queue, the scheduler
// issues the next beat: the parity beat of the block, the next payload beat of
// the packet in progress, or between packets a header for the first slice in
// round-robin order that is ready and stays within its threshold, else a gap.
// Beats are decided ahead of the datapath, so the rate models count beats, not
// cycles.
module itchen_scheduler
  import itchen_frl_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic                          ring_rst,

  input  logic                          configured,
  input  logic                          config_take,
  input  logic                          fields_loaded,
  input  logic [15:0]                   line_period,
  input  logic [15:0]                   line_active,
  input  logic [19:0]                   rc_size,
  input  logic [NUM_SLICES-1:0][19:0]   drain,
  input  logic [NUM_SLICES-1:0][19:0]   threshold,
  input  logic [NUM_SLICES-1:0][15:0]   delay,
  input  logic [15:0]                   lines_per_frame,
  input  logic [3:0]                    slices_per_line,

  input  logic [NUM_SLICES-1:0]         slice_ready,
  input  logic [NUM_SLICES-1:0][8:0]    slice_bytes,
  input  logic [NUM_SLICES-1:0]         slice_first,
  input  logic [NUM_SLICES-1:0]         slice_bytes_loaded,

  input  logic                          credit,
  input  logic                          queue_room,
  output logic                          beat_issue,
  output logic [1:0]                    beat_kind,

  output logic                          take_valid,
  output logic [$clog2(NUM_SLICES)-1:0] take_slice,
  output logic [8:0]                    take_bytes,

  output logic [NUM_SLICES-1:0]         event_model_high,
  output logic [NUM_SLICES-1:0]         event_model_low
);

  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam logic [1:0] KIND_GAP = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;
  localparam logic [1:0] KIND_PARITY = 2'd3;

  // beat slots
  logic [4:0] block_beat;
  logic       parity_slot;

  assign parity_slot = block_beat == 5'(BLOCK_BEATS - 1);

  // packet in progress
  logic                  packet_active;
  logic [5:0]            payload_left;
  logic [SLICE_BITS-1:0] packet_slice;
  logic [8:0]            packet_bytes_left;
  logic                  packet_first;
  logic                  payload_first;
  logic [3:0]            beat_bytes;

  assign beat_bytes = (packet_bytes_left >= 9'd8) ? 4'd8 : packet_bytes_left[3:0];

  // round robin
  logic [NUM_SLICES-1:0] qualify;
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] eligible_after;
  logic [SLICE_BITS-1:0] last_slice;
  logic [SLICE_BITS-1:0] pick;
  logic                  pick_valid;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_eligible
    assign eligible[s] = configured && (4'(s) < slices_per_line) && qualify[s];
    assign eligible_after[s] = eligible[s] && (SLICE_BITS'(s) > last_slice);
  end

  always_comb begin
    pick = '0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (eligible[s]) begin
        pick = SLICE_BITS'(s);
      end
    end
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (eligible_after[s]) begin
        pick = SLICE_BITS'(s);
      end
    end
  end

  assign pick_valid = |eligible;

  // beat decision
  assign beat_issue = credit && queue_room && !config_take;

  always_comb begin
    if (parity_slot) begin
      beat_kind = KIND_PARITY;
    end else if (packet_active) begin
      beat_kind = KIND_PAYLOAD;
    end else if (pick_valid) begin
      beat_kind = KIND_HEADER;
    end else begin
      beat_kind = KIND_GAP;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      block_beat <= '0;
    end else if (beat_issue) begin
      block_beat <= parity_slot ? 5'd0 : block_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      packet_active <= 1'b0;
      payload_left <= '0;
      packet_slice <= '0;
      packet_bytes_left <= '0;
      packet_first <= 1'b0;
      payload_first <= 1'b0;
      last_slice <= SLICE_BITS'(NUM_SLICES - 1);
    end else if (beat_issue && beat_kind == KIND_HEADER) begin
      packet_active <= 1'b1;
      payload_left <= 6'(PAYLOAD_BEATS);
      packet_slice <= pick;
      packet_bytes_left <= slice_bytes[pick];
      packet_first <= slice_first[pick];
      payload_first <= 1'b1;
      last_slice <= pick;
    end else if (beat_issue && beat_kind == KIND_PAYLOAD) begin
      packet_active <= payload_left != 6'd1;
      payload_left <= payload_left - 6'd1;
      packet_bytes_left <= packet_bytes_left - 9'(beat_bytes);
      payload_first <= 1'b0;
    end
  end

  // packet start to the packetizer
  always_ff @(posedge clk) begin
    if (clear) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= beat_issue && beat_kind == KIND_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue && beat_kind == KIND_HEADER) begin
      take_slice <= pick;
      take_bytes <= slice_bytes[pick];
    end
  end

  // event slots, one every 64 cycles
  logic [5:0] event_timer;
  logic       event_slot;

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      event_timer <= '0;
    end else begin
      event_timer <= event_timer + 6'd1;
    end
  end

  assign event_slot = event_timer == 6'd0;

  // rate models
  logic payload_beat;

  assign payload_beat = beat_issue && beat_kind == KIND_PAYLOAD;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_model
    logic own_payload;
    logic restart_armed;

    assign own_payload = payload_beat && (packet_slice == SLICE_BITS'(s));
    assign restart_armed = payload_first && packet_first && (packet_slice == SLICE_BITS'(s));

    itchen_rate_model u_model (
      .clk             (clk),
      .scan_en         (scan_en),
      .clear           (clear),
      .ring_rst        (ring_rst),
      .refresh         (config_take),
      .event_slot      (event_slot),
      .beat            (beat_issue),
      .payload_bits    (own_payload ? {beat_bytes, 3'b000} : 7'd0),
      .restart         (own_payload && payload_first && packet_first),
      .restart_armed   (restart_armed),
      .drain           (drain[s]),
      .delay           (delay[s]),
      .line_period     (line_period),
      .line_active     (line_active),
      .lines_per_frame (lines_per_frame),
      .rc_size         (rc_size),
      .threshold       (threshold[s]),
      .ready           (slice_ready[s]),
      .packet_bytes    (slice_bytes[s]),
      .limit_load      (fields_loaded || slice_bytes_loaded[s]),
      .qualify         (qualify[s]),
      .event_high      (event_model_high[s]),
      .event_low       (event_model_low[s])
    );
  end

endmodule
