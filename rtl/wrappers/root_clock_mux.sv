// Clock root with the scan clock taken in through one AO22
module root_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic root_clk
);

  logic functional_mode;

  assign functional_mode = ~scan_mode;

  AO22x2_ASAP7_75t_SL u_root (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (root_clk)
  );

endmodule
