// DP ingest: input registers, crossings from the core and ring, and status
//
// The DP inputs are registered first and decoded in a second stage. The tracker decides for each word where
// it goes, the packer merges the bytes into dense words for the chunk buffer,
// and the line queue tells the core what has been stored. Events reach the
// ring as toggles, flipped no more often than the ring can sample them.
module itchen_ingest #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        ring_rst,

  input  logic [63:0]                 dp_data,
  input  logic [7:0]                  dp_byte_valid,
  input  logic                        dp_frame_start,
  input  logic                        dp_line_start,
  input  logic                        dp_slice_start,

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
  output logic [11:0]                 layout_chunk_size,
  output logic [3:0]                  layout_slices_per_line,
  output logic [15:0]                 layout_lines_per_frame,
  output logic [NUM_SLICES-1:0][10:0] layout_region_base,
  output logic [NUM_SLICES-1:0][11:0] layout_region_size,

  output logic                        write_enable,
  output logic [10:0]                 write_address,
  output logic [63:0]                 write_data,

  input  logic [NUM_SLICES-1:0][11:0] release_count_gray,
  output logic [4:0]                  line_write_count_gray,
  output logic [15:0]                 line_entry_end,
  input  logic [4:0]                  line_release_count_gray,

  output logic                        configured,
  output logic                        drained,
  output logic                        event_overflow,
  output logic                        event_line_error,
  output logic                        event_frame_error,
  output logic                        event_layout_refused
);

  // input registers; words are ignored for one cycle after the synchronized
  // reset falls, three cycles in all after dp_rst_n rises
  logic        rst_held;
  logic [63:0] input_data;
  logic [7:0]  input_valid;
  logic        input_frame_start;
  logic        input_line_start;
  logic        input_slice_start;

  always_ff @(posedge clk) begin
    rst_held <= rst;
    if (rst || rst_held) begin
      input_valid <= '0;
    end else begin
      input_valid <= dp_byte_valid;
    end
    input_data        <= dp_data;
    input_frame_start <= dp_frame_start;
    input_line_start  <= dp_line_start;
    input_slice_start <= dp_slice_start;
  end

  // word decode, a stage of its own to keep it off the tracker's path;
  // markers count only on a word with valid bytes
  logic [63:0] word_data;
  logic        word_present;
  logic        word_frame_mark;
  logic        word_line_mark;
  logic        word_slice_mark;
  logic        word_contiguous;
  logic [3:0]  word_byte_count;
  logic [3:0]  byte_count;

  always_comb begin
    byte_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (input_valid[b]) begin
        byte_count = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data       <= input_data;
    word_present    <= |input_valid;
    word_frame_mark <= (|input_valid) && input_frame_start;
    word_line_mark  <= (|input_valid) && (input_frame_start || input_line_start);
    word_slice_mark <= (|input_valid) && (input_frame_start || input_line_start || input_slice_start);
    word_contiguous <= ((input_valid & (input_valid + 8'd1)) == 8'd0);
    word_byte_count <= byte_count;
  end

  // counts from the core, Gray decoded after the synchronizers
  logic [NUM_SLICES-1:0][11:0] release_gray_sync;
  logic [NUM_SLICES-1:0][11:0] release_count;
  logic [4:0]                  line_release_gray_sync;
  logic [4:0]                  line_release_count;

  sync_bits #(.WIDTH(12 * NUM_SLICES)) u_release_sync (
    .clk   (clk),
    .clear (flush),
    .d     (release_count_gray),
    .q     (release_gray_sync)
  );

  sync_bits #(.WIDTH(5)) u_line_release_sync (
    .clk   (clk),
    .clear (flush),
    .d     (line_release_count_gray),
    .q     (line_release_gray_sync)
  );

  logic [NUM_SLICES-1:0][11:0] release_decoded;
  logic [4:0]                  line_release_decoded;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < 12; i++) begin
        release_decoded[s][i] = ^(release_gray_sync[s] >> i);
      end
    end
    for (int i = 0; i < 5; i++) begin
      line_release_decoded[i] = ^(line_release_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    release_count      <= release_decoded;
    line_release_count <= line_release_decoded;
  end

  // configuration
  logic                        running;
  logic                        layout_taken;
  logic                        layout_refused;
  logic [9:0]                  chunk_words;
  logic [15:0]                 last_line;
  logic [NUM_SLICES-1:0][11:0] region_limit;

  itchen_ingest_config #(.NUM_SLICES(NUM_SLICES)) u_config (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst                 (rst),
    .ring_rst            (ring_rst),
    .drained             (drained),
    .apply_req           (apply_req),
    .apply_ack           (apply_ack),
    .cfg_ingest_enable   (cfg_ingest_enable),
    .cfg_chunk_size      (cfg_chunk_size),
    .cfg_slices_per_line (cfg_slices_per_line),
    .cfg_lines_per_frame (cfg_lines_per_frame),
    .cfg_region_base     (cfg_region_base),
    .cfg_region_size     (cfg_region_size),
    .layout_req          (layout_req),
    .layout_ack          (layout_ack),
    .running             (running),
    .configured          (configured),
    .layout_taken        (layout_taken),
    .layout_refused      (layout_refused),
    .chunk_size          (layout_chunk_size),
    .slices_per_line     (layout_slices_per_line),
    .lines_per_frame     (layout_lines_per_frame),
    .region_base         (layout_region_base),
    .region_size         (layout_region_size),
    .chunk_words         (chunk_words),
    .last_line           (last_line),
    .region_limit        (region_limit)
  );

  // words to chunks
  logic [63:0] pack_data;
  logic [2:0]  pack_hold_count;
  logic        pack_first;
  logic        pack_second;
  logic [10:0] pack_first_address;
  logic [10:0] pack_second_address;
  logic        push_valid;
  logic        push_end;
  logic        overflow;
  logic        line_error;
  logic        frame_error;

  itchen_ingest_tracker #(.NUM_SLICES(NUM_SLICES)) u_tracker (
    .clk                 (clk),
    .scan_en             (scan_en),
    .flush               (flush),
    .running             (running),
    .word_data           (word_data),
    .word_present        (word_present),
    .word_frame_mark     (word_frame_mark),
    .word_line_mark      (word_line_mark),
    .word_slice_mark     (word_slice_mark),
    .word_contiguous     (word_contiguous),
    .word_byte_count     (word_byte_count),
    .layout_taken        (layout_taken),
    .chunk_size          (layout_chunk_size),
    .slices_per_line     (layout_slices_per_line),
    .chunk_words         (chunk_words),
    .last_line           (last_line),
    .region_base         (layout_region_base),
    .region_size         (layout_region_size),
    .region_limit        (region_limit),
    .release_count       (release_count),
    .line_release_count  (line_release_count),
    .pack_data           (pack_data),
    .pack_hold_count     (pack_hold_count),
    .pack_first          (pack_first),
    .pack_second         (pack_second),
    .pack_first_address  (pack_first_address),
    .pack_second_address (pack_second_address),
    .push_valid          (push_valid),
    .push_end            (push_end),
    .overflow            (overflow),
    .line_error          (line_error),
    .frame_error         (frame_error),
    .drained             (drained)
  );

  itchen_ingest_packer u_packer (
    .clk                 (clk),
    .flush               (flush),
    .pack_data           (pack_data),
    .pack_hold_count     (pack_hold_count),
    .pack_first          (pack_first),
    .pack_second         (pack_second),
    .pack_first_address  (pack_first_address),
    .pack_second_address (pack_second_address),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  itchen_ingest_queue u_queue (
    .clk              (clk),
    .flush            (flush),
    .push_valid       (push_valid),
    .push_end         (push_end),
    .write_count_gray (line_write_count_gray),
    .entry_end        (line_entry_end)
  );

  // Event toggles flip at most once in 16 cycles, longer than a ring_clk
  // period, so the ring samples every flip. They are cleared only by the ring
  // reset, which also resets the flags they feed.
  logic [3:0] event_toggle;
  logic [3:0] event_pending;
  logic [3:0] event_new;
  logic [3:0] holdoff;

  assign event_new = {layout_refused, frame_error, line_error, overflow};

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      event_toggle  <= '0;
      event_pending <= '0;
      holdoff       <= '0;
    end else if (holdoff == 4'd0 && |event_pending) begin
      event_toggle  <= event_toggle ^ event_pending;
      event_pending <= event_new;
      holdoff       <= 4'd15;
    end else begin
      event_pending <= event_pending | event_new;
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
    end
  end

  assign event_overflow       = event_toggle[0];
  assign event_line_error     = event_toggle[1];
  assign event_frame_error    = event_toggle[2];
  assign event_layout_refused = event_toggle[3];

endmodule
