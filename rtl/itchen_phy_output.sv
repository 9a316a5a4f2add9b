// Lane FIFOs, PHY read side and output registers.
// The four lanes share one read count, so they start, underrun and resume in
// the same cycle. Output starts once 16 words are stored and sends IDLE on
// every lane whenever no word was read.
module itchen_phy_output
  import itchen_frl_pkg::*;
(
  input  logic             clk,
  input  logic             flush,
  input  logic             ring_rst,

  input  logic [6:0]       write_count_gray,
  output logic [6:0]       read_count_gray,
  output logic             read_enable,
  output logic [5:0]       read_address,
  input  logic [3:0][33:0] read_data,

  output logic             event_underrun,
  output logic [33:0]      phy_lane0_data,
  output logic [33:0]      phy_lane1_data,
  output logic [33:0]      phy_lane2_data,
  output logic [33:0]      phy_lane3_data
);

  // write count from the core
  logic [6:0] write_gray_sync;
  logic [6:0] written;

  sync_bits #(.WIDTH(7)) u_write_sync (
    .clk   (clk),
    .clear (flush),
    .d     (write_count_gray),
    .q     (write_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_write_binary
    assign written[i] = ^write_gray_sync[6:i];
  end

  // The underrun toggle is cleared only by the ring reset, which also reloads
  // the ring's copy of it, so a datapath flush never reads as an underrun.
  logic phy_ring_rst;

  sync_bits #(.WIDTH(1)) u_ring_rst_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (ring_rst),
    .q     (phy_ring_rst)
  );

  // start, underrun and read
  // The read enable is a register because it also enables the macro clock
  // gates. It is decided a cycle ahead from the count after this cycle's
  // read, so the write count it sees is a cycle older, which only delays a
  // start or a resume.
  logic [6:0] read_count;
  logic [6:0] read_count_next;
  logic [6:0] level;
  logic       read_next;
  logic       underrun;
  logic       word_due;

  assign read_count_next = read_count + 7'(read_enable);
  assign level = written - read_count_next;
  assign read_next = read_enable ? (level != 7'd0) : (level >= 7'(LANE_START_LEVEL));
  assign underrun = read_enable && !read_next;
  assign read_address = read_count[5:0];

  always_ff @(posedge clk) begin
    if (flush) begin
      read_enable <= 1'b0;
      read_count <= '0;
      read_count_gray <= '0;
      word_due <= 1'b0;
    end else begin
      read_enable <= read_next;
      read_count <= read_count_next;
      read_count_gray <= read_count ^ (read_count >> 1);
      word_due <= read_enable;
    end
  end

  // An underrun waits for the next of the event slots, one every 32 cycles,
  // so that two flips never fall within one ring clock period.
  logic [4:0] event_timer;
  logic       underrun_pending;

  always_ff @(posedge clk) begin
    if (phy_ring_rst) begin
      event_timer <= '0;
      underrun_pending <= 1'b0;
      event_underrun <= 1'b0;
    end else begin
      event_timer <= event_timer + 5'd1;
      underrun_pending <= (underrun_pending && event_timer != 5'd0) || (underrun && !flush);
      if (event_timer == 5'd0 && underrun_pending) begin
        event_underrun <= !event_underrun;
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (flush || !word_due) begin
      phy_lane0_data <= {K_IDLE, K_IDLE};
      phy_lane1_data <= {K_IDLE, K_IDLE};
      phy_lane2_data <= {K_IDLE, K_IDLE};
      phy_lane3_data <= {K_IDLE, K_IDLE};
    end else begin
      phy_lane0_data <= read_data[0];
      phy_lane1_data <= read_data[1];
      phy_lane2_data <= read_data[2];
      phy_lane3_data <= read_data[3];
    end
  end

endmodule
