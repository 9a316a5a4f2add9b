// Byte aligner of the packetizer.
// Entries from the reader travel beside the chunk buffer read and meet their
// word in the read data register. The bytes that an entry names are rotated
// onto the bytes held from earlier words, and every 8 bytes leave as a payload
// beat into a short FIFO. A pad entry sends what is held, padded with zeros.
module itchen_aligner #(
  parameter int SLICE_BITS = 3,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic                  entry_valid,
  input  logic [SLICE_BITS-1:0] entry_slice,
  input  logic [2:0]            entry_offset,
  input  logic [3:0]            entry_count,
  input  logic                  entry_flush,
  input  logic                  entry_done,
  input  logic [63:0]           read_data,

  output logic                  entry_free,
  output logic                  release_valid,
  output logic [SLICE_BITS-1:0] release_slice,

  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  input  logic                  beat_pop
);

  localparam int READ_DELAY = 3;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // entry delay to the read data register
  logic [READ_DELAY-1:0]      stage_valid;
  logic [READ_DELAY-1:0][SLICE_BITS-1:0] stage_slice;
  logic [READ_DELAY-1:0][2:0] stage_offset;
  logic [READ_DELAY-1:0][3:0] stage_count;
  logic [READ_DELAY-1:0]      stage_flush;
  logic [READ_DELAY-1:0]      stage_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_DELAY-2:0], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slice <= {stage_slice[READ_DELAY-2:0], entry_slice};
    stage_offset <= {stage_offset[READ_DELAY-2:0], entry_offset};
    stage_count <= {stage_count[READ_DELAY-2:0], entry_count};
    stage_flush <= {stage_flush[READ_DELAY-2:0], entry_flush};
    stage_done <= {stage_done[READ_DELAY-2:0], entry_done};
  end

  logic       word_valid;
  logic [2:0] word_offset;
  logic [3:0] word_count;
  logic       word_flush;

  assign word_valid = stage_valid[READ_DELAY-1];
  assign word_offset = stage_offset[READ_DELAY-1];
  assign word_count = stage_count[READ_DELAY-1];
  assign word_flush = stage_flush[READ_DELAY-1];

  // merge with the held bytes
  logic [7:0][7:0] held;
  logic [2:0]      held_count;
  logic [7:0][7:0] word;
  logic [7:0][7:0] rotated;
  logic [2:0]      shift;
  logic [4:0]      total;
  logic [7:0][7:0] low;
  logic [7:0][7:0] high;
  logic            emit;

  assign word = read_data;
  assign shift = held_count - word_offset;
  assign total = 5'(held_count) + 5'(word_count);
  assign emit = word_valid && (word_flush || total[3]);

  // byte i of the word lands at held_count + i - word_offset
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[j] = word[3'(j) - shift];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (3'(j) < held_count) begin
        low[j] = held[j];
      end else if (5'(j) < total) begin
        low[j] = rotated[j];
      end else begin
        low[j] = 8'd0;
      end
      high[j] = rotated[j];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_count <= '0;
    end else if (word_valid) begin
      if (word_flush) begin
        held_count <= '0;
      end else if (total[3]) begin
        held_count <= 3'(total - 5'd8);
      end else begin
        held_count <= total[2:0];
      end
    end
  end

  logic held_gated_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (held_gated_clk)
  );

  always_ff @(posedge held_gated_clk) begin
    held <= total[3] ? high : low;
  end

  // word release and free slots
  always_ff @(posedge clk) begin
    if (clear) begin
      release_valid <= 1'b0;
      entry_free <= 1'b0;
    end else begin
      release_valid <= word_valid && stage_done[READ_DELAY-1];
      entry_free <= word_valid && !emit;
    end
  end

  always_ff @(posedge clk) begin
    release_slice <= stage_slice[READ_DELAY-1];
  end

  // beat FIFO
  logic [DEPTH-1:0][63:0]  fifo;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  // one gate a FIFO entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_gated_clk;

    assign entry_load = emit && (write_pointer == POINTER_BITS'(i));

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      fifo[i] <= low;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(emit);
      read_pointer <= read_pointer + POINTER_BITS'(beat_pop);
      fill <= fill + (POINTER_BITS+1)'(emit) - (POINTER_BITS+1)'(beat_pop);
    end
  end

  assign beat_valid = fill != '0;
  assign beat_data = fifo[read_pointer];

endmodule
