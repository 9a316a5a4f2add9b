// Frame, line and chunk tracking, line admission and chunk buffer addresses
//
// Each input word is checked against the line it belongs to. A line is
// admitted at its first word when every active slice has room for a whole
// chunk and the line queue has two free entries. Stored words get the pool
// address of their slice region, and the region state of every slice moves
// on only when the whole line is stored, so a broken line is discarded by
// not committing it. Most comparisons are prepared a cycle ahead in
// registers, because a word's checks, its address and the commit of a line
// all fall in one dp_clk cycle.
module itchen_ingest_tracker #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        flush,
  input  logic                        running,

  input  logic [63:0]                 word_data,
  input  logic                        word_present,
  input  logic                        word_frame_mark,
  input  logic                        word_line_mark,
  input  logic                        word_slice_mark,
  input  logic                        word_contiguous,
  input  logic [3:0]                  word_byte_count,

  input  logic                        layout_taken,
  input  logic [11:0]                 chunk_size,
  input  logic [3:0]                  slices_per_line,
  input  logic [9:0]                  chunk_words,
  input  logic [15:0]                 last_line,
  input  logic [NUM_SLICES-1:0][10:0] region_base,
  input  logic [NUM_SLICES-1:0][11:0] region_size,
  input  logic [NUM_SLICES-1:0][11:0] region_limit,

  input  logic [NUM_SLICES-1:0][11:0] release_count,
  input  logic [4:0]                  line_release_count,

  output logic [63:0]                 pack_data,
  output logic [2:0]                  pack_hold_count,
  output logic                        pack_first,
  output logic                        pack_second,
  output logic [10:0]                 pack_first_address,
  output logic [10:0]                 pack_second_address,

  output logic                        push_valid,
  output logic                        push_end,
  output logic                        overflow,
  output logic                        line_error,
  output logic                        frame_error,
  output logic                        drained
);

  localparam int SLICE_BITS = 4;

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_OPEN,
    FRAME_DONE
  } frame_state_t;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_RUN,
    LINE_BROKEN
  } line_state_t;

  // frame and line state
  frame_state_t          frame_state;
  line_state_t           line_state;
  logic                  running_q;
  logic                  frame_stored;
  logic [15:0]           line_index;
  logic                  on_last_line;
  logic                  line_stored;
  logic                  end_deferred;
  logic [4:0]            entries_issued;

  // chunk in progress
  logic [SLICE_BITS-1:0] slice;
  logic                  slice_last;
  logic                  slice_more;
  logic [11:0]           chunk_left;
  logic [2:0]            hold_count;
  logic [10:0]           pointer;
  logic [10:0]           chunk_base;
  logic [10:0]           chunk_last;
  logic [11:0]           chunk_region_size;
  logic [10:0]           chunk_start_address;
  logic [10:0]           chunk_next_start;

  // prepared a cycle ahead
  logic                  first_line_last;
  logic                  next_line_last;
  logic                  first_slice_last;
  logic                  first_slice_more;
  logic [10:0]           first_last;
  logic [10:0]           next_start;
  logic [10:0]           next_base;
  logic [10:0]           next_last;
  logic [11:0]           next_size;

  // region state, committed a whole line at a time
  logic [NUM_SLICES-1:0][11:0] written_count;
  logic [NUM_SLICES-1:0][10:0] slice_address;
  logic [NUM_SLICES-1:0][10:0] next_address;
  logic [NUM_SLICES-1:0]       active;
  logic [NUM_SLICES-1:0]       room;
  logic [NUM_SLICES-1:0]       empty;

  // room and drain per slice
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      active[s] = (s < slices_per_line);
      room[s]   = !active[s] || ((written_count[s] - release_count[s]) <= region_limit[s]);
      empty[s]  = (written_count[s] == release_count[s]);
    end
  end

  // decisions for this word
  logic                  queue_room;
  logic                  admit;
  logic                  line_word;
  logic                  chunk_full;
  logic                  old_broken;
  logic                  early_frame;
  logic                  last_line_cut;
  logic                  extra_line;
  logic                  stray_word;
  logic                  disable_close;
  logic                  start_line;
  logic                  start_chunk;
  logic                  chunk_word;
  logic                  break_line;
  logic                  fits;
  logic                  ends_chunk;
  logic                  take_bytes;
  logic                  stored;
  logic                  word_last_line;
  logic                  finish_chunk;
  logic                  finish_line;
  logic                  last_of_frame;
  logic                  push_line;
  logic                  end_now;
  logic [11:0]           left_after_start;
  logic [11:0]           left_after;
  logic [4:0]            merged_count;
  logic                  emit_first;
  logic                  emit_second;

  assign queue_room       = (entries_issued - line_release_count) <= 5'd14;
  assign admit            = (&room) && queue_room;
  assign line_word        = running && word_present;
  assign chunk_full       = (chunk_left == 12'd0);
  assign fits             = (chunk_left[11:4] != 8'd0) || (word_byte_count <= chunk_left[3:0]);
  assign ends_chunk       = (chunk_left[11:4] == 8'd0) && (word_byte_count == chunk_left[3:0]);
  assign left_after_start = chunk_size - 12'(word_byte_count);
  assign left_after       = chunk_left - 12'(word_byte_count);

  always_comb begin
    // the line in progress ends at a line marker, the frame at a frame marker
    disable_close = !running && running_q && (frame_state == FRAME_OPEN);
    old_broken    = line_word && word_line_mark && (line_state == LINE_RUN);
    early_frame   = line_word && word_frame_mark && (frame_state == FRAME_OPEN);
    last_line_cut = line_word && word_line_mark && !word_frame_mark && (frame_state == FRAME_OPEN) && on_last_line;
    extra_line    = last_line_cut ||
                    (line_word && word_line_mark && !word_frame_mark && (frame_state == FRAME_DONE));
    start_line    = line_word && (word_frame_mark || (word_line_mark && (frame_state == FRAME_OPEN) && !on_last_line));
    stray_word    = line_word && !word_line_mark && (frame_state == FRAME_OPEN) && (line_state == LINE_IDLE);

    // a chunk marker inside a line starts the next slice if the last chunk is whole
    start_chunk = start_line;
    chunk_word  = start_line;
    break_line  = 1'b0;
    if (line_word && !word_line_mark && (line_state == LINE_RUN)) begin
      if (!chunk_full && !word_slice_mark) begin
        chunk_word = 1'b1;
      end else if (chunk_full && word_slice_mark && slice_more) begin
        chunk_word  = 1'b1;
        start_chunk = 1'b1;
      end else begin
        break_line = 1'b1;
      end
    end

    // bytes of the chunk; a chunk is longer than a word, so it never starts and ends in one
    take_bytes  = chunk_word && word_contiguous && (start_chunk || fits);
    if (chunk_word && !take_bytes) begin
      break_line = 1'b1;
    end

    stored         = start_line ? admit : line_stored;
    word_last_line = start_line ? (word_frame_mark ? first_line_last : next_line_last) : on_last_line;
    finish_chunk   = take_bytes && !start_chunk && ends_chunk;
    finish_line    = finish_chunk && slice_last;
    last_of_frame  = (finish_line || break_line) && word_last_line;
    merged_count   = 5'(start_chunk ? 3'd0 : hold_count) + 5'(word_byte_count);
    emit_first     = stored && take_bytes && (merged_count >= 5'd8 || finish_chunk);
    emit_second    = stored && finish_chunk && (merged_count > 5'd8);

    // Line queue entries. An END that follows the frame's last LINE goes one
    // cycle later, so the queue takes one entry a cycle. A last line that is
    // broken or was dropped for room still closes the frame and sends END at
    // once. A line never finishes on its first word, so line_stored is used
    // here to keep the admission check off this path.
    push_line = finish_line && stored;
    end_now   = ((disable_close || early_frame || last_line_cut) && frame_stored) ||
                (last_of_frame && !(finish_line && line_stored) && frame_stored && !word_frame_mark);
  end

  // Pool address of the words of this chunk. The address after each
  // candidate is formed before the word's decisions are known.
  logic [10:0] word_address;
  logic [10:0] word_base;
  logic [10:0] word_last;
  logic [11:0] word_size;
  logic [10:0] first_following;
  logic [10:0] next_following;
  logic [10:0] pointer_following;
  logic [10:0] following_address;

  assign first_following   = (slice_address[0] == first_last) ? region_base[0] : slice_address[0] + 11'd1;
  assign pointer_following = (pointer == chunk_last) ? chunk_base : pointer + 11'd1;

  always_comb begin
    if (start_line) begin
      word_address      = slice_address[0];
      word_base         = region_base[0];
      word_last         = first_last;
      word_size         = region_size[0];
      following_address = first_following;
    end else if (start_chunk) begin
      word_address      = next_start;
      word_base         = next_base;
      word_last         = next_last;
      word_size         = next_size;
      following_address = next_following;
    end else begin
      word_address      = pointer;
      word_base         = chunk_base;
      word_last         = chunk_last;
      word_size         = chunk_region_size;
      following_address = pointer_following;
    end
  end

  // frame and line state
  always_ff @(posedge clk) begin
    if (flush) begin
      running_q    <= 1'b0;
      frame_state  <= FRAME_WAIT;
      line_state   <= LINE_IDLE;
      frame_stored <= 1'b0;
      end_deferred <= 1'b0;
    end else begin
      running_q    <= running;
      end_deferred <= push_line && last_of_frame;
      if (!running) begin
        frame_state <= FRAME_WAIT;
        line_state  <= LINE_IDLE;
      end else begin
        if (word_frame_mark) begin
          frame_state  <= FRAME_OPEN;
          frame_stored <= 1'b0;
        end
        if (last_line_cut || last_of_frame) begin
          frame_state <= FRAME_DONE;
        end
        if (push_line) begin
          frame_stored <= 1'b1;
        end
        if (old_broken && !start_line) begin
          line_state <= LINE_IDLE;
        end
        if (start_line) begin
          line_state <= LINE_RUN;
        end
        if (break_line) begin
          line_state <= LINE_BROKEN;
        end else if (finish_line) begin
          line_state <= LINE_IDLE;
        end
      end
    end
  end

  // line in progress
  logic line_gated_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start_line),
    .test_enable (scan_en),
    .gated_clk   (line_gated_clk)
  );

  always_ff @(posedge line_gated_clk) begin
    line_index   <= word_frame_mark ? 16'd0 : line_index + 16'd1;
    on_last_line <= word_last_line;
    line_stored  <= admit;
  end

  always_ff @(posedge clk) begin
    first_line_last <= (last_line == 16'd0);
    next_line_last  <= (line_index + 16'd1 == last_line);
  end

  // chunk in progress; the slice's next chunk starts where this one ends
  logic [11:0] chunk_end_sum;

  assign chunk_end_sum = 12'(chunk_start_address) + 12'(chunk_words);

  always_ff @(posedge clk) begin
    if (take_bytes) begin
      chunk_left <= start_chunk ? left_after_start : left_after;
      hold_count <= 3'(merged_count);
      pointer    <= emit_first ? following_address : word_address;
    end
    if (chunk_end_sum >= 12'(chunk_base) + chunk_region_size) begin
      chunk_next_start <= 11'(chunk_end_sum - chunk_region_size);
    end else begin
      chunk_next_start <= chunk_end_sum[10:0];
    end
  end

  // A chunk starts only on a word with a marker, so the chunk fields are
  // clocked only on such words.
  logic chunk_marked;
  logic chunk_gated_clk;

  assign chunk_marked = line_word && word_slice_mark;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_marked),
    .test_enable (scan_en),
    .gated_clk   (chunk_gated_clk)
  );

  always_ff @(posedge chunk_gated_clk) begin
    if (take_bytes && start_chunk) begin
      slice               <= start_line ? '0 : slice + 1'b1;
      slice_last          <= start_line ? first_slice_last : (5'(slice) + 5'd2 == 5'(slices_per_line));
      slice_more          <= start_line ? first_slice_more : (5'(slice) + 5'd2 < 5'(slices_per_line));
      chunk_base          <= word_base;
      chunk_last          <= word_last;
      chunk_region_size   <= word_size;
      chunk_start_address <= word_address;
    end
  end

  // Regions of slice 0 and of the slice after the one in progress. These
  // settle three cycles after the slice changes, and the next chunk comes at
  // least eight cycles after it.
  always_ff @(posedge clk) begin
    first_slice_last <= (slices_per_line == 4'd1);
    first_slice_more <= (slices_per_line > 4'd1);
    first_last       <= region_base[0] + region_size[0][10:0] - 11'd1;
    next_last        <= next_base + next_size[10:0] - 11'd1;
    next_following   <= (next_start == next_last) ? next_base : next_start + 11'd1;
    next_start       <= '0;
    next_base        <= '0;
    next_size        <= '0;
    for (int s = 1; s < NUM_SLICES; s++) begin
      if (SLICE_BITS'(s) == slice + 1'b1) begin
        next_start <= slice_address[s];
        next_base  <= region_base[s];
        next_size  <= region_size[s];
      end
    end
  end

  // Region state moves only at the end of a chunk, so the whole group is
  // clocked on a word that ends its chunk, besides a flush or a new layout.
  logic region_load;
  logic region_gated_clk;

  assign region_load = flush || layout_taken || (line_word && ends_chunk);

  clock_gate u_region_gate (
    .clk         (clk),
    .enable      (region_load),
    .test_enable (scan_en),
    .gated_clk   (region_gated_clk)
  );

  // region state of every slice
  always_ff @(posedge region_gated_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (flush || layout_taken) begin
        slice_address[s] <= region_base[s];
      end else if (push_line && active[s]) begin
        slice_address[s] <= (SLICE_BITS'(s) == slice) ? chunk_next_start : next_address[s];
      end
      if (flush) begin
        written_count[s] <= '0;
      end else if (push_line && active[s]) begin
        written_count[s] <= written_count[s] + 12'(chunk_words);
      end
      if (finish_chunk && stored && SLICE_BITS'(s) == slice) begin
        next_address[s] <= chunk_next_start;
      end
    end
  end

  // line queue entries issued, ahead of the delayed push
  always_ff @(posedge clk) begin
    if (flush) begin
      entries_issued <= '0;
    end else if (push_line || end_now || end_deferred) begin
      entries_issued <= entries_issued + 5'd1;
    end
  end

  // to the packer
  always_ff @(posedge clk) begin
    pack_data           <= word_data;
    pack_hold_count     <= start_chunk ? 3'd0 : hold_count;
    pack_first_address  <= word_address;
    pack_second_address <= following_address;
    if (flush) begin
      pack_first  <= 1'b0;
      pack_second <= 1'b0;
    end else begin
      pack_first  <= emit_first;
      pack_second <= emit_second;
    end
  end

  // events and status
  always_ff @(posedge clk) begin
    if (flush) begin
      push_valid  <= 1'b0;
      push_end    <= 1'b0;
      overflow    <= 1'b0;
      line_error  <= 1'b0;
      frame_error <= 1'b0;
      drained     <= 1'b0;
    end else begin
      push_valid  <= push_line || end_now || end_deferred;
      push_end    <= !push_line;
      overflow    <= start_line && !admit;
      line_error  <= old_broken || break_line || stray_word;
      frame_error <= early_frame || extra_line;
      drained     <= !running && !running_q && (&empty) && (entries_issued == line_release_count);
    end
  end

endmodule
