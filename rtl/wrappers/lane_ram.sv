// Lane FIFO macro, 64 words of which 34 bits are used, with its own clock gates
module lane_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [33:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [33:0] read_data
);

  logic        write_gated_clk;
  logic        read_gated_clk;
  logic [63:0] macro_read_data;

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_gated_clk)
  );

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({30'b0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[33:0];

endmodule
