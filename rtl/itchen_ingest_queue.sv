// Line queue from the ingest to the core: entry types and the Gray write count
module itchen_ingest_queue (
  input  logic        clk,
  input  logic        flush,
  input  logic        push_valid,
  input  logic        push_end,
  output logic [4:0]  write_count_gray,
  output logic [15:0] entry_end
);

  // The last word of a line reaches its macro at most four cycles after the
  // tracker pushes, and the entry must appear four cycles after that, so
  // pushes wait seven cycles here.
  localparam int DELAY = 7;

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_end;
  logic [4:0]       write_count;
  logic [4:0]       next_count;

  always_ff @(posedge clk) begin
    if (flush) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], push_valid};
    end
    delay_end <= {delay_end[DELAY-2:0], push_end};
  end

  assign next_count = write_count + 5'd1;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_count      <= '0;
      write_count_gray <= '0;
    end else if (delay_valid[DELAY-1]) begin
      write_count      <= next_count;
      write_count_gray <= next_count ^ (next_count >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DELAY-1]) begin
      entry_end[write_count[3:0]] <= delay_end[DELAY-1];
    end
  end

endmodule
