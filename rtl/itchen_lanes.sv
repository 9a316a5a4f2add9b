// Lane FIFOs, core write side.
// Beats are paired into one 34-bit word a lane, written to all four lane_ram
// at one shared address. The write count crosses to the PHY side in Gray code
// a cycle after the write, and the read count comes back for the credits that
// the scheduler spends on every beat it issues.
module itchen_lanes
  import itchen_frl_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             ring_rst,

  input  logic             beat_issue,
  output logic             credit,

  input  logic             in_valid,
  input  logic [3:0][16:0] in_chars,

  input  logic             phy_clk,
  input  logic             phy_flush,
  output logic             event_underrun,
  output logic [33:0]      phy_lane0_data,
  output logic [33:0]      phy_lane1_data,
  output logic [33:0]      phy_lane2_data,
  output logic [33:0]      phy_lane3_data
);

  // Two beats a word, with one beat of margin for the registered credit.
  localparam logic [7:0] CREDIT_BEATS = 8'(2 * LANE_WORDS - 1);

  // beat pairing
  logic            pair_full;
  logic [3:0][16:0] pair_first;
  logic            write_enable;
  logic [3:0][33:0] write_data;
  logic [6:0]      write_count;
  logic [6:0]      write_count_gray;

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_full <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (in_valid) begin
        pair_full <= !pair_full;
      end
      write_enable <= in_valid && pair_full;
    end
  end

  // first beat of a pair
  logic first_load;
  logic first_gated_clk;

  assign first_load = in_valid && !pair_full;

  clock_gate u_pair_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_gated_clk)
  );

  always_ff @(posedge first_gated_clk) begin
    pair_first <= in_chars;
  end

  // paired word
  logic word_load;
  logic word_gated_clk;

  assign word_load = in_valid && pair_full;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      write_data[i] <= {in_chars[i], pair_first[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_count <= '0;
      write_count_gray <= '0;
    end else begin
      write_count <= write_count + 7'(write_enable);
      write_count_gray <= write_count ^ (write_count >> 1);
    end
  end

  // credits
  logic [6:0] read_count_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_words;
  logic [7:0] committed;
  logic [7:0] outstanding;

  sync_bits #(.WIDTH(7)) u_read_sync (
    .clk   (clk),
    .clear (clear),
    .d     (read_count_gray),
    .q     (read_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_read_binary
    assign read_words[i] = ^read_gray_sync[6:i];
  end

  assign outstanding = committed - {read_words, 1'b0};

  always_ff @(posedge clk) begin
    if (clear) begin
      committed <= '0;
      credit <= 1'b0;
    end else begin
      committed <= committed + 8'(beat_issue);
      credit <= outstanding < CREDIT_BEATS;
    end
  end

  // lane FIFOs
  logic             read_enable;
  logic [5:0]       read_address;
  logic [3:0][33:0] read_data;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    lane_ram u_ram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (write_count[5:0]),
      .write_data    (write_data[i]),
      .read_clk      (phy_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[i])
    );
  end

  itchen_phy_output u_phy (
    .clk              (phy_clk),
    .flush            (phy_flush),
    .ring_rst         (ring_rst),
    .write_count_gray (write_count_gray),
    .read_count_gray  (read_count_gray),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .event_underrun   (event_underrun),
    .phy_lane0_data   (phy_lane0_data),
    .phy_lane1_data   (phy_lane1_data),
    .phy_lane2_data   (phy_lane2_data),
    .phy_lane3_data   (phy_lane3_data)
  );

endmodule
