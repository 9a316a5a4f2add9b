// Byte packer and the chunk buffer write port
//
// The bytes of a chunk are merged into dense words behind the bytes held
// from the word before. The last word of a chunk can complete one word and
// leave a partial one, so two words can leave in one cycle; the second waits
// in a spill register. A chunk never gives two words while the spill is full,
// because it has at least as many input words as stored words.
module itchen_ingest_packer (
  input  logic        clk,
  input  logic        flush,

  input  logic [63:0] pack_data,
  input  logic [2:0]  pack_hold_count,
  input  logic        pack_first,
  input  logic        pack_second,
  input  logic [10:0] pack_first_address,
  input  logic [10:0] pack_second_address,

  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [63:0] write_data
);

  logic [55:0]  hold;
  logic [127:0] shifted;
  logic [127:0] merged;

  logic        spill_valid;
  logic [10:0] spill_address;
  logic [63:0] spill_data;

  // merge behind the held bytes
  always_comb begin
    shifted = {64'b0, pack_data} << {pack_hold_count, 3'b000};
    merged  = shifted;
    for (int b = 0; b < 7; b++) begin
      if (b < 32'(pack_hold_count)) begin
        merged[8*b +: 8] = hold[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold <= pack_first ? merged[119:64] : merged[55:0];
  end

  // write port, with the spill ahead of new words
  always_ff @(posedge clk) begin
    if (flush) begin
      write_enable <= 1'b0;
      spill_valid  <= 1'b0;
    end else begin
      write_enable <= spill_valid || pack_first;
      spill_valid  <= (spill_valid && pack_first) || pack_second;
    end

    if (spill_valid) begin
      write_address <= spill_address;
      write_data    <= spill_data;
    end else begin
      write_address <= pack_first_address;
      write_data    <= merged[63:0];
    end

    if (pack_second) begin
      spill_address <= pack_second_address;
      spill_data    <= merged[127:64];
    end else begin
      spill_address <= pack_first_address;
      spill_data    <= merged[63:0];
    end
  end

endmodule
