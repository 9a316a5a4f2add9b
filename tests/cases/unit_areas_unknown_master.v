// Three cells, one of them from a library whose LEF is not read
module unit_areas_unknown_master(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire _01_;
  wire _02_;
  DFFHQNx1_ASAP7_75t_L \u_ring.x$_DFF_P_  (
    .CLK(clk),
    .D(_02_),
    .QN(q)
  );
  NAND2xp5_ASAP7_75t_R _01_ (
    .A(a),
    .B(b),
    .Y(_01_)
  );
  INVx1_ASAP7_75t_L _02_ (
    .A(_01_),
    .Y(_02_)
  );
endmodule
