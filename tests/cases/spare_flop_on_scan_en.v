// Two spare flops of cluster 07, the second with SE on scan_en
module itchen_frl (scan_en);
  input scan_en;
  wire spare_c07_lo;
  wire spare_c07_hi;

  TIELOx1_ASAP7_75t_L spare_c07_TIELO_0 (.L(spare_c07_lo));
  TIEHIx1_ASAP7_75t_L spare_c07_TIEHI_0 (.H(spare_c07_hi));
  SDFHx1_ASAP7_75t_L spare_c07_SDFH_0 (.CLK(spare_c07_lo),
    .D(spare_c07_lo),
    .SE(spare_c07_lo),
    .SI(spare_c07_lo));
  SDFHx1_ASAP7_75t_L spare_c07_SDFH_1 (.CLK(spare_c07_lo),
    .D(spare_c07_lo),
    .SE(scan_en),
    .SI(spare_c07_lo));
endmodule
