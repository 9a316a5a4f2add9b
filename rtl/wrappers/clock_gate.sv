// Integrated clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
