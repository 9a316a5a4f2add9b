// Unit attribution of unnamed cells, with the expected rows in README.rst
module unit_areas_small(clk, a, b, phy_data, ring_out);
  input clk;
  input [1:0] a;
  input b;
  output [1:0] phy_data;
  output ring_out;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire ring_q0;
  wire ring_q1;
  wire pk_q0;
  wire pk_q1;
  wire sch_q;
  wire cfg_q;
  wire ring_y;
  assign ring_out = _11_;
  DFFHQNx1_ASAP7_75t_L \u_ring.x[0]$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .QN(ring_q0)
  );
  DFFHQNx1_ASAP7_75t_L \u_ring.x[1]$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .QN(ring_q1)
  );
  DFFHQNx1_ASAP7_75t_L \u_ring.y$_DFF_P_  (
    .CLK(clk),
    .D(_08_),
    .QN(ring_y)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.u_packetizer.fill[0]$_DFF_P_  (
    .CLK(clk),
    .D(_03_),
    .QN(pk_q0)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.u_packetizer.fill[1]$_DFF_P_  (
    .CLK(clk),
    .D(_04_),
    .QN(pk_q1)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.u_scheduler.slot$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(sch_q)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.u_config.mode$_DFF_P_  (
    .CLK(clk),
    .D(_09_),
    .QN(cfg_q)
  );
  NAND2xp5_ASAP7_75t_L _10_ (
    .A(a[0]),
    .B(a[1]),
    .Y(_01_)
  );
  INVx1_ASAP7_75t_L _11_ (
    .A(b),
    .Y(_02_)
  );
  AND2x2_ASAP7_75t_L _12_ (
    .A(_02_),
    .B(pk_q0),
    .Y(_03_)
  );
  NOR2xp33_ASAP7_75t_L _13_ (
    .A(_02_),
    .B(sch_q),
    .Y(_05_)
  );
  BUFx2_ASAP7_75t_L _14_ (
    .A(_02_),
    .Y(_04_)
  );
  INVx1_ASAP7_75t_L _15_ (
    .A(ring_q0),
    .Y(_07_)
  );
  AND2x2_ASAP7_75t_L _16_ (
    .A(_07_),
    .B(pk_q1),
    .Y(_08_)
  );
  BUFx2_ASAP7_75t_L _17_ (
    .A(_07_),
    .Y(_09_)
  );
  INVx1_ASAP7_75t_L _18_ (
    .A(ring_q1),
    .Y(phy_data[0])
  );
  INVx1_ASAP7_75t_L _19_ (
    .A(pk_q0),
    .Y(phy_data[1])
  );
  INVx1_ASAP7_75t_L _20_ (
    .A(sch_q),
    .Y(_11_)
  );
  INVx1_ASAP7_75t_L _21_ (
    .A(b),
    .Y(_12_)
  );
  NAND2xp5_ASAP7_75t_L _22_ (
    .A(a[0]),
    .B(b),
    .Y(_13_)
  );
  fakeregfile_64x64 \u_core.u_lanes.g_lane[0].u_ram.u_macro  (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(),
    .wen_in(_13_),
    .ren_in(1'b0),
    .raddr_in({ 6 { 1'b0 } }),
    .waddr_in(6'h00),
    .wdata_in(64'h0000000000000000),
    .wmask_in(64'hffffffffffffffff)
  );
endmodule
