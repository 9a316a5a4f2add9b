// Chunk buffer reader of the packetizer.
// For each slice it keeps the region offset of the next word to read, the
// byte offset in that word and the bytes left in the current chunk. A packet
// is read as one entry per cycle, each entry naming the bytes of one word that
// the packet takes, followed by pad entries up to 63 payload beats. The slice
// state is written back when the last byte of the packet has been read, and a
// word left partly used is read again by the next packet of the slice.
module itchen_slice_reader
  import itchen_frl_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic                          layout_change,
  input  logic [11:0]                   chunk_size,
  input  logic [NUM_SLICES-1:0][10:0]   region_base,
  input  logic [NUM_SLICES-1:0][11:0]   region_size,

  input  logic                          start_valid,
  input  logic [$clog2(NUM_SLICES)-1:0] start_slice,
  input  logic [8:0]                    start_bytes,
  input  logic [15:0]                   start_sequence,
  output logic                          start_ready,

  output logic                          header_valid,
  output logic [$clog2(NUM_SLICES)-1:0] header_slice,
  output logic [15:0]                   header_sequence,
  output logic [15:0]                   header_offset,
  output logic [8:0]                    header_bytes,
  input  logic                          header_pop,

  input  logic                          beat_pop,
  input  logic                          entry_free,

  output logic                          read_enable,
  output logic [10:0]                   read_address,
  output logic                          entry_valid,
  output logic [$clog2(NUM_SLICES)-1:0] entry_slice,
  output logic [2:0]                    entry_offset,
  output logic [3:0]                    entry_count,
  output logic                          entry_flush,
  output logic                          entry_done
);

  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  // per-slice read state
  logic [NUM_SLICES-1:0][10:0] region_offset;
  logic [NUM_SLICES-1:0][2:0]  byte_offset;
  logic [NUM_SLICES-1:0][11:0] chunk_left;

  // packet being read
  logic                  active;
  logic [SLICE_BITS-1:0] slice;
  logic [10:0]           offset;
  logic [10:0]           last_offset;
  logic [10:0]           base;
  logic [10:0]           address;
  logic [2:0]            byte_index;
  logic [11:0]           left;
  logic [8:0]            bytes_to_read;
  logic [5:0]            pads_left;

  // one FIFO slot reserved for every entry in flight
  logic [3:0] reserved;
  logic       issue;

  assign issue = active && (reserved != 4'(SLOTS));

  always_ff @(posedge clk) begin
    if (clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(entry_free) - 4'(beat_pop);
    end
  end

  // bytes of the current word taken by this entry
  logic [3:0]  room;
  logic [3:0]  left_limit;
  logic [3:0]  read_limit;
  logic [3:0]  count;
  logic        chunk_end;
  logic        word_done;
  logic        region_wrap;
  logic [10:0] offset_next;
  logic [10:0] address_next;
  logic [2:0]  byte_next;
  logic [11:0] left_next;
  logic [8:0]  bytes_next;

  assign room = 4'd8 - 4'(byte_index);
  assign left_limit = (left[11:3] == 9'd0) ? {1'b0, left[2:0]} : 4'd8;
  assign read_limit = (bytes_to_read[8:3] == 6'd0) ? {1'b0, bytes_to_read[2:0]} : 4'd8;

  always_comb begin
    count = room;
    if (left_limit < count) begin
      count = left_limit;
    end
    if (read_limit < count) begin
      count = read_limit;
    end
  end

  assign chunk_end = (left[11:4] == 8'd0) && (left[3:0] == count);
  assign word_done = chunk_end || (count == room);
  assign region_wrap = offset == last_offset;
  assign offset_next = !word_done ? offset : region_wrap ? 11'd0 : offset + 11'd1;
  assign address_next = !word_done ? address : region_wrap ? base : address + 11'd1;
  assign byte_next = word_done ? 3'd0 : byte_index + count[2:0];
  assign left_next = chunk_end ? chunk_size : left - 12'(count);
  assign bytes_next = bytes_to_read - 9'(count);

  // packet start
  logic [11:0] stored_left;
  logic [11:0] start_left;
  logic        start_at_chunk;

  assign stored_left = chunk_left[start_slice];
  assign start_at_chunk = (stored_left == 12'd0) || (stored_left == chunk_size);
  assign start_left = (stored_left == 12'd0) ? chunk_size : stored_left;
  assign start_ready = !active && !header_valid;

  // packet start and the reads that move on
  logic start_take;
  logic packet_load;
  logic packet_gated_clk;

  assign start_take = start_valid && start_ready;
  assign packet_load = start_take || (issue && bytes_to_read != 9'd0);

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load),
    .test_enable (scan_en),
    .gated_clk   (packet_gated_clk)
  );

  always_ff @(posedge packet_gated_clk) begin
    if (start_valid && start_ready) begin
      slice <= start_slice;
      offset <= region_offset[start_slice];
      last_offset <= 11'(region_size[start_slice] - 12'd1);
      base <= region_base[start_slice];
      address <= region_base[start_slice] + region_offset[start_slice];
      byte_index <= byte_offset[start_slice];
      left <= start_left;
    end else if (issue && bytes_to_read != 9'd0) begin
      offset <= offset_next;
      address <= address_next;
      byte_index <= byte_next;
      left <= left_next;
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (clear) begin
      header_valid <= 1'b0;
    end else if (start_valid && start_ready) begin
      header_valid <= 1'b1;
    end else if (header_pop) begin
      header_valid <= 1'b0;
    end
  end

  logic header_gated_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (start_take),
    .test_enable (scan_en),
    .gated_clk   (header_gated_clk)
  );

  always_ff @(posedge header_gated_clk) begin
    header_slice <= start_slice;
    header_sequence <= start_sequence;
    header_bytes <= start_bytes;
    if (start_at_chunk) begin
      header_offset <= 16'd0;
    end else if (start_left < 12'(start_bytes)) begin
      header_offset <= 16'(start_left);
    end else begin
      header_offset <= 16'hFFFF;
    end
  end

  // packet progress
  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      bytes_to_read <= '0;
      pads_left <= '0;
    end else if (start_valid && start_ready) begin
      active <= 1'b1;
      bytes_to_read <= start_bytes;
      pads_left <= 6'(PAYLOAD_BEATS) - start_bytes[8:3];
    end else if (issue && bytes_to_read != 9'd0) begin
      bytes_to_read <= bytes_next;
      active <= (bytes_next != 9'd0) || (pads_left != 6'd0);
    end else if (issue) begin
      pads_left <= pads_left - 6'd1;
      active <= pads_left != 6'd1;
    end
  end

  // slice state write-back
  logic write_back;

  assign write_back = issue && (bytes_to_read != 9'd0) && (bytes_next == 9'd0);

  // A slice's state is clocked only while its packet is read.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic state_load;
    logic state_gated_clk;

    assign state_load = clear || layout_change || (issue && slice == SLICE_BITS'(s));

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load),
      .test_enable (scan_en),
      .gated_clk   (state_gated_clk)
    );

    always_ff @(posedge state_gated_clk) begin
      if (clear || layout_change) begin
        region_offset[s] <= '0;
        byte_offset[s] <= '0;
        chunk_left[s] <= '0;
      end else if (write_back && slice == SLICE_BITS'(s)) begin
        region_offset[s] <= offset_next;
        byte_offset[s] <= byte_next;
        chunk_left[s] <= left_next;
      end
    end
  end

  // entry and read request
  always_ff @(posedge clk) begin
    if (clear) begin
      read_enable <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_enable <= issue && (bytes_to_read != 9'd0);
      entry_valid <= issue;
    end
  end

  logic entry_gated_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    read_address <= address;
    entry_slice <= slice;
    entry_offset <= byte_index;
    entry_count <= (bytes_to_read != 9'd0) ? count : 4'd0;
    entry_flush <= bytes_to_read == 9'd0;
    entry_done <= (bytes_to_read != 9'd0) && word_done;
  end

endmodule
