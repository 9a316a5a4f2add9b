// Packetizer of the core.
// Each slice follows the line queue on its own, adding a chunk of bytes for
// every LINE entry and stopping at END until its frame has been sent, and
// tells the scheduler whether it is ready and how many bytes its next packet
// holds. Beats decided by the scheduler wait in a command queue and leave in
// order once their header fields or payload bytes have arrived from the reader
// and the aligner.
module itchen_packetizer
  import itchen_frl_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          clear,

  input  logic                          layout_change,
  input  logic [11:0]                   chunk_size,
  input  logic [3:0]                    slices_per_line,
  input  logic [NUM_SLICES-1:0][10:0]   region_base,
  input  logic [NUM_SLICES-1:0][11:0]   region_size,

  output logic                          read_enable,
  output logic [10:0]                   read_address,
  input  logic [63:0]                   read_data,
  output logic [NUM_SLICES-1:0][11:0]   release_count_gray,
  input  logic [4:0]                    line_write_count_gray,
  input  logic [15:0]                   line_entry_end,
  output logic [4:0]                    line_release_count_gray,

  output logic [NUM_SLICES-1:0]         slice_ready,
  output logic [NUM_SLICES-1:0][8:0]    slice_bytes,
  output logic [NUM_SLICES-1:0]         slice_first,
  output logic [NUM_SLICES-1:0]         slice_bytes_loaded,
  input  logic                          take_valid,
  input  logic [$clog2(NUM_SLICES)-1:0] take_slice,
  input  logic [8:0]                    take_bytes,

  input  logic                          beat_issue,
  input  logic [1:0]                    beat_kind,
  output logic                          queue_room,

  output logic                          out_valid,
  output logic                          out_parity,
  output logic [3:0][16:0]              out_chars
);

  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;
  localparam logic [1:0] KIND_PARITY = 2'd3;
  localparam int QUEUE_DEPTH = 16;

  // Each reader entry yields at most one payload beat, so reserving a FIFO
  // slot per entry keeps the aligner FIFO from overflowing. Eight slots cover
  // the round trip from a read to the pop of its beat.
  localparam int BEAT_SLOTS = 8;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  // line queue write count
  logic [4:0] line_write_gray;
  logic [4:0] line_written;

  sync_bits #(.WIDTH(5)) u_line_sync (
    .clk   (clk),
    .clear (clear),
    .d     (line_write_count_gray),
    .q     (line_write_gray)
  );

  for (genvar i = 0; i < 5; i++) begin : g_line_binary
    assign line_written[i] = ^line_write_gray[4:i];
  end

  // per-slice accounting
  logic [4:0]                  line_released;
  logic [NUM_SLICES-1:0][4:0]  position;
  logic [NUM_SLICES-1:0][15:0] available;
  logic [NUM_SLICES-1:0][15:0] sequence_number;
  logic [NUM_SLICES-1:0]       active;
  logic [NUM_SLICES-1:0]       passed;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic        visible;
    logic        end_at_head;
    logic        line_add;
    logic        end_pass;
    logic        take;
    logic [15:0] added;
    logic [15:0] taken;

    assign active[s] = 4'(s) < slices_per_line;
    assign visible = position[s] != line_written;
    assign end_at_head = visible && line_entry_end[position[s][3:0]];
    assign line_add = visible && !end_at_head;
    assign end_pass = end_at_head && (available[s] == 16'd0);
    assign take = take_valid && (take_slice == SLICE_BITS'(s));
    assign added = line_add ? 16'(chunk_size) : 16'd0;
    assign taken = take ? 16'(take_bytes) : 16'd0;
    assign passed[s] = !active[s] || (position[s] != line_released);

    // The counts move only on a visible entry or a packet taken.
    logic account_load;
    logic account_gated_clk;

    assign account_load = clear || !active[s] || visible || take;

    clock_gate u_account_gate (
      .clk         (clk),
      .enable      (account_load),
      .test_enable (scan_en),
      .gated_clk   (account_gated_clk)
    );

    always_ff @(posedge account_gated_clk) begin
      if (clear || !active[s]) begin
        position[s] <= line_released;
        available[s] <= '0;
        sequence_number[s] <= '0;
      end else begin
        if (line_add || end_pass) begin
          position[s] <= position[s] + 5'd1;
        end
        available[s] <= available[s] + added - taken;
        if (end_pass) begin
          sequence_number[s] <= '0;
        end else if (take) begin
          sequence_number[s] <= sequence_number[s] + 16'd1;
        end
      end
    end

    // The status follows the counts a cycle later, and with no visible entry
    // it depends on the counts alone, so it can move only in the cycle of an
    // account load or the one after.
    logic account_loaded;
    logic status_load;
    logic status_gated_clk;

    always_ff @(posedge clk) begin
      account_loaded <= account_load;
      slice_bytes_loaded[s] <= status_load;
    end

    assign status_load = account_load || account_loaded;

    clock_gate u_status_gate (
      .clk         (clk),
      .enable      (status_load),
      .test_enable (scan_en),
      .gated_clk   (status_gated_clk)
    );

    always_ff @(posedge status_gated_clk) begin
      if (clear) begin
        slice_ready[s] <= 1'b0;
        slice_bytes[s] <= '0;
        slice_first[s] <= 1'b0;
      end else begin
        slice_ready[s] <= active[s] && ((available[s] >= 16'(PAYLOAD_BYTES)) || (end_at_head && available[s] != 16'd0));
        slice_bytes[s] <= (available[s] >= 16'(PAYLOAD_BYTES)) ? 9'(PAYLOAD_BYTES) : available[s][8:0];
        slice_first[s] <= sequence_number[s] == 16'd0;
      end
    end
  end

  // line queue release
  logic [4:0] line_released_next;

  assign line_released_next = line_released + 5'((&passed) && (line_released != line_written));

  always_ff @(posedge clk) begin
    if (clear) begin
      line_released <= '0;
      line_release_count_gray <= '0;
    end else begin
      line_released <= line_released_next;
      line_release_count_gray <= line_released_next ^ (line_released_next >> 1);
    end
  end

  // packet start, held until the reader takes it
  logic                  start_valid;
  logic                  start_ready;
  logic [SLICE_BITS-1:0] start_slice;
  logic [8:0]            start_bytes;
  logic [15:0]           start_sequence;

  always_ff @(posedge clk) begin
    if (clear) begin
      start_valid <= 1'b0;
    end else if (take_valid) begin
      start_valid <= 1'b1;
    end else if (start_ready) begin
      start_valid <= 1'b0;
    end
  end

  logic start_gated_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (start_gated_clk)
  );

  always_ff @(posedge start_gated_clk) begin
    start_slice <= take_slice;
    start_bytes <= take_bytes;
    start_sequence <= sequence_number[take_slice];
  end

  // reader and aligner
  logic                  header_valid;
  logic [SLICE_BITS-1:0] header_slice;
  logic [15:0]           header_sequence;
  logic [15:0]           header_offset;
  logic [8:0]            header_bytes;
  logic                  header_pop;
  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic                  beat_pop;
  logic                  entry_free;
  logic                  entry_valid;
  logic [SLICE_BITS-1:0] entry_slice;
  logic [2:0]            entry_offset;
  logic [3:0]            entry_count;
  logic                  entry_flush;
  logic                  entry_done;
  logic                  release_valid;
  logic [SLICE_BITS-1:0] release_slice;

  itchen_slice_reader #(
    .NUM_SLICES (NUM_SLICES),
    .SLOTS      (BEAT_SLOTS)
  ) u_reader (
    .clk             (clk),
    .scan_en         (scan_en),
    .clear           (clear),
    .layout_change   (layout_change),
    .chunk_size      (chunk_size),
    .region_base     (region_base),
    .region_size     (region_size),
    .start_valid     (start_valid),
    .start_slice     (start_slice),
    .start_bytes     (start_bytes),
    .start_sequence  (start_sequence),
    .start_ready     (start_ready),
    .header_valid    (header_valid),
    .header_slice    (header_slice),
    .header_sequence (header_sequence),
    .header_offset   (header_offset),
    .header_bytes    (header_bytes),
    .header_pop      (header_pop),
    .beat_pop        (beat_pop),
    .entry_free      (entry_free),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .entry_valid     (entry_valid),
    .entry_slice     (entry_slice),
    .entry_offset    (entry_offset),
    .entry_count     (entry_count),
    .entry_flush     (entry_flush),
    .entry_done      (entry_done)
  );

  itchen_aligner #(
    .SLICE_BITS (SLICE_BITS),
    .DEPTH      (BEAT_SLOTS)
  ) u_aligner (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clear),
    .entry_valid   (entry_valid),
    .entry_slice   (entry_slice),
    .entry_offset  (entry_offset),
    .entry_count   (entry_count),
    .entry_flush   (entry_flush),
    .entry_done    (entry_done),
    .read_data     (read_data),
    .entry_free    (entry_free),
    .release_valid (release_valid),
    .release_slice (release_slice),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop)
  );

  // released words, one count a slice
  logic [NUM_SLICES-1:0][11:0] released_words;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_release
    logic [11:0] released_next;

    logic release_load;
    logic release_gated_clk;

    assign released_next = released_words[s] + 12'(release_valid && release_slice == SLICE_BITS'(s));
    assign release_load = clear || (release_valid && release_slice == SLICE_BITS'(s));

    clock_gate u_release_gate (
      .clk         (clk),
      .enable      (release_load),
      .test_enable (scan_en),
      .gated_clk   (release_gated_clk)
    );

    always_ff @(posedge release_gated_clk) begin
      if (clear) begin
        released_words[s] <= '0;
        release_count_gray[s] <= '0;
      end else begin
        released_words[s] <= released_next;
        release_count_gray[s] <= released_next ^ (released_next >> 1);
      end
    end
  end

  // command queue
  logic [QUEUE_DEPTH-1:0][1:0] queue;
  logic [3:0]                  queue_write;
  logic [3:0]                  queue_read;
  logic [4:0]                  queue_fill;
  logic [1:0]                  head_kind;
  logic                        head_valid;
  logic                        pop;

  assign queue_room = !queue_fill[4];
  assign head_valid = queue_fill != 5'd0;
  assign head_kind = queue[queue_read];

  logic queue_gated_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (beat_issue),
    .test_enable (scan_en),
    .gated_clk   (queue_gated_clk)
  );

  always_ff @(posedge queue_gated_clk) begin
    queue[queue_write] <= beat_kind;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      queue_write <= queue_write + 4'(beat_issue);
      queue_read <= queue_read + 4'(pop);
      queue_fill <= queue_fill + 5'(beat_issue) - 5'(pop);
    end
  end

  // beat assembly
  always_comb begin
    case (head_kind)
      KIND_HEADER: pop = head_valid && header_valid;
      KIND_PAYLOAD: pop = head_valid && beat_valid;
      default: pop = head_valid;
    endcase
  end

  assign header_pop = pop && head_kind == KIND_HEADER;
  assign beat_pop = pop && head_kind == KIND_PAYLOAD;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      out_valid <= pop;
      out_parity <= pop && head_kind == KIND_PARITY;
    end
  end

  logic out_gated_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    case (head_kind)
      KIND_HEADER: begin
        out_chars[0] <= {1'b1, K_SOP_HIGH, 4'h0, 4'(header_slice)};
        out_chars[1] <= {1'b0, header_sequence};
        out_chars[2] <= {1'b0, header_offset};
        out_chars[3] <= {1'b0, 7'd0, header_bytes};
      end
      KIND_PAYLOAD: begin
        for (int i = 0; i < 4; i++) begin
          out_chars[i] <= {1'b0, beat_data[16*i +: 16]};
        end
      end
      default: begin
        out_chars <= {4{K_GAP}};
      end
    endcase
  end

endmodule
