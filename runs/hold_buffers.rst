Hold buffers of the final layout
================================

Each register-file input needs 50 ps of hold and 8 ps of uncertainty at FF,
against a launch flop whose clock to output is about 33 ps there. Unless the
macro's clock pin arrives some 25 ps ahead of its launch flops at FF, every
data pin needs delay of its own, and a chunk_ram write port has 72 of them.
In release 1.0 the tree step hung each macro clock gate one tree level up,
judged at slow func48 on placement estimates, and the pins came out only 12
to 21 ps early at FF on the routed tree. The repair then added 2,294 hold
buffers on register-file inputs, 3,009 in all.

Release 1.1 judges the lead where hold binds and builds it from both ends.
This record gives the result, the lead of every macro clock pin before and
after, and the attempts on the way.

The figures come from ``make analysis`` (the ``hold-buffers`` target) on
``build/itchen_frl/6_final.odb`` of the 1.1 layout (sha256
``5d881a3a1d8dfa1c``, built from commit ``0e854bf``; the setup ECO there
resized six cells and left the hold buffers as they were at ``708076d``) and, for 1.0, on the
layout of commit ``7b217bf`` (sha256 ``f0f6800a72cc81ba``).

What the tree step does now
---------------------------

``flow/macro_clocks.tcl`` judges each port by the worst hold slack of its
data pins at FF before any repair and aims at 10 ps, which leaves the
repair's 5 ps margin and about 5 ps for the routed wires. Two moves give the
lead:

- The macro gate hangs through a tap buffer (BUFx4) of its own on the
  nearest ungated net above its launch registers that reaches 10 ps. The tap
  keeps the long wire to the macro off the tree above; without it, gates on
  the upper nets slowed the whole core tree by some 50 ps.
- The launch registers of every chunk_ram port and of the lane write data now
  sit behind a register clock gate of their own (the RTL's power work). Delay
  buffers go in front of that gate until the port has its 10 ps.

Both moves are bounded by a window of 76 ps per tree at SS, measured on the
built tree, so that the specification's skew (80 ps, macro pins included)
holds with 4 ps for routing. The repair may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, which sign-off times from the same Liberty
files), so a pin that still needs delay takes one cell rather than a chain of
BUFx2. Scan chains keep the flops of one clock gate together, since a hop
between two gated branches needs the most hold delay.

Buffers by class
----------------

.. csv-table::
   :header: Class, "1.0 buffers", "1.1 buffers", "1.1 area (um^2)", "1.1 leakage, SS and TT (uW)"
   :delim: |

   register-file inputs | 2,294 | 485 | 31.2 | 2.18 and 0.23
   scan paths | 273 | 92 | 7.9 | 2.81 and 0.44
   ports | 420 | 83 | 8.1 | 0.30 and 0.03
   register to register | 22 | 103 | 6.5 | 0.48 and 0.05
   all | 3,009 (240.6 um^2) | 763 (53.6 um^2) | 53.6 | 5.78 and 0.74

The masters are ``HB1xp67`` (390), ``HB2xp67`` (225), ``HB4xp67`` (98),
``HB3xp67`` (17) and 33 buffers. Within the register-file class, the chunk_ram
write data takes 252 (the ports of ``bank[4]``, ``bank[5]``, ``bank[8]`` and
``bank[9]``, 63 or 64 each), the lane_ram write data 127, and addresses and
enables 106. The ports keep their 0 ps minimum budgets: the DP inputs take
75 buffers and ``ring_in`` 8, bound by func48 at FF. The PHY and ring outputs
need none now (158 in 1.0). The 97 register-to-register buffers in
``u_core.u_lanes`` are new: the lanes' pair and write data registers sit
behind two gates whose branches arrive apart at FF.

Lead of every macro clock pin
-----------------------------

Each figure is the mean arrival of the port's launch flops less the macro
pin's arrival, routed, with the late derate on the pin and the early one on
the flops, in ps.

.. csv-table::
   :header: Pin, "1.0 at FF", "1.1 at FF", "1.0 at SS", "1.1 at SS"
   :delim: |

   ``bank[0]`` ``rclk`` | 18.0 | 29.9 | 15.3 | 34.9
   ``bank[0]`` ``wclk`` | 16.9 | 28.2 | 13.6 | 32.6
   ``bank[1]`` ``rclk`` | 18.8 | 30.8 | 16.3 | 36.5
   ``bank[1]`` ``wclk`` | 17.2 | 29.4 | 13.8 | 34.1
   ``bank[2]`` ``rclk`` | 23.9 | 28.9 | 24.4 | 37.3
   ``bank[2]`` ``wclk`` | 15.7 | 31.5 | 12.3 | 36.1
   ``bank[3]`` ``rclk`` | 25.9 | 29.9 | 26.6 | 39.0
   ``bank[3]`` ``wclk`` | 16.1 | 30.0 | 12.8 | 34.5
   ``bank[4]`` ``rclk`` | 16.9 | 25.8 | 18.3 | 29.1
   ``bank[4]`` ``wclk`` | 18.4 | 25.2 | 14.0 | 27.6
   ``bank[5]`` ``rclk`` | 17.6 | 25.9 | 19.1 | 28.8
   ``bank[5]`` ``wclk`` | 18.8 | 25.1 | 14.8 | 28.0
   ``bank[6]`` ``rclk`` | 26.5 | 24.8 | 26.7 | 31.2
   ``bank[6]`` ``wclk`` | 18.7 | 27.8 | 15.1 | 33.4
   ``bank[7]`` ``rclk`` | 19.0 | 16.7 | 16.8 | 18.2
   ``bank[7]`` ``wclk`` | 18.8 | 28.7 | 15.2 | 34.8
   ``bank[8]`` ``rclk`` | 19.2 | 28.5 | 20.9 | 33.8
   ``bank[8]`` ``wclk`` | 19.6 | 17.4 | 20.4 | 14.9
   ``bank[9]`` ``rclk`` | 12.5 | 27.0 | 10.9 | 31.4
   ``bank[9]`` ``wclk`` | 15.1 | 22.8 | 12.2 | 24.9
   ``bank[10]`` ``rclk`` | 20.8 | 25.5 | 18.0 | 30.0
   ``bank[10]`` ``wclk`` | 18.6 | 37.1 | 18.9 | 41.8
   ``bank[11]`` ``rclk`` | 20.9 | 26.7 | 18.2 | 29.8
   ``bank[11]`` ``wclk`` | 18.5 | 39.0 | 19.0 | 45.1
   ``bank[12]`` ``rclk`` | 17.1 | 25.1 | 15.0 | 28.4
   ``bank[12]`` ``wclk`` | 20.8 | 35.2 | 20.4 | 40.7
   ``bank[13]`` ``rclk`` | 16.5 | 28.2 | 14.7 | 33.3
   ``bank[13]`` ``wclk`` | 21.1 | 34.9 | 20.7 | 39.6
   ``bank[14]`` ``rclk`` | 23.3 | 22.3 | 20.4 | 24.8
   ``bank[14]`` ``wclk`` | 20.9 | 38.5 | 20.8 | 45.6
   ``bank[15]`` ``rclk`` | 22.8 | 30.1 | 20.2 | 37.8
   ``bank[15]`` ``wclk`` | 20.9 | 41.0 | 20.9 | 49.2
   ``g_lane[0]`` ``rclk`` | 0.2 | -19.2 | -13.1 | -44.4
   ``g_lane[0]`` ``wclk`` | 34.3 | 19.9 | 36.2 | 21.7
   ``g_lane[1]`` ``rclk`` | -4.9 | -19.8 | -17.9 | -45.5
   ``g_lane[1]`` ``wclk`` | 18.9 | 22.9 | 15.8 | 26.8
   ``g_lane[2]`` ``rclk`` | -8.3 | -24.1 | -21.3 | -52.5
   ``g_lane[2]`` ``wclk`` | 18.1 | 24.2 | 14.9 | 29.6
   ``g_lane[3]`` ``rclk`` | -9.7 | -28.5 | -22.9 | -59.3
   ``g_lane[3]`` ``wclk`` | 18.6 | 20.3 | 15.3 | 22.3

The lane_ram read clocks run on phy_clk with launch flops that are not gated,
and stay late; their 7 pins each take 14 buffers in all. Most chunk_ram pins
moved from 13 to 21 ps to 25 to 41 ps at FF.

The estimate tracks hold, not arrival
-------------------------------------

At the tree step 23 of the 40 ports met 10 ps on placement estimates. On the
routed layout the estimated slack held within a few ps for the ports whose
lead comes from delay buffers, but the tap wires read slower routed than
estimated, so pins hung far up the tree arrive later than the estimate says
(the earliest dp macro pin reads 193 ps at the tree step and about 216 ps in
the clock report). The windows are therefore conservative: the routed skew
is 64.2 ps in the core, 45.5 ps in dp and 64.5 ps in phy, and 76.2 ps for
scan_clk over all trees in shift.

Target missed, and why
----------------------

The targets were 300 buffers on register-file inputs and 1,000 in all. The
layout has 485 and 763. By the analysis model, 10 ps more lead at FF on the
ports that still need delay would leave about 253.

What limits the lead is that hold is judged at FF and skew at SS. A delay
buffer adds about 19 ps at SS and only 9.5 ps at FF, so the 76 ps of the
skew window buys at most about 36 ps of lead at FF, and the macro gate's own
path (tap, wire, gate and the macro's 25 fF clock pin) starts 5 to 30 ps
behind its launch registers. The four write ports left stopped one buffer
short of the window's end. The attempts, with the ports that met 10 ps at the
tree step and the hold cells the repair then added:

.. csv-table::
   :header: Attempt, RTL, "Ports at 10 ps", Hold cells at the tree step, Outcome
   :delim: |

   1.0: gate one level up, window 20 to 45 ps at SS | 1.0 | | 3,002 | 2,294 on register files
   nearest net with 10 ps at FF, no tap | 1.0 | 13 | 5,026 | upper nets slowed by the gate wires
   gate beside the launch gate, delay buffers ahead of it | draft | 7 | 2,410 | core skew 134 ps, dp 106 ps
   taps and skew windows, delay cells, chains by gate | draft | 20 | 1,144 |
   the same | 1.1 | 23 | 732 | taken: 485 on register files, 763 in all
   the same with ICGx4 macro gates, BUFx12f or BUFx6f taps | draft | 13 to 20 | not run | the large taps slow the roots
   the same with ICGx4 macro gates, BUFx4 taps | draft | 18 | not run |
   the window's floor at the earliest register | 1.1 | 17 | 1,123 | setup +24.7 ps in the flow

"draft" is an earlier state of the register gating, with 117 of its 137
gates. Only the rows on the 1.1 RTL compare directly.

Not checked
-----------

The count under 10 ps more lead is a model from each pin's slack and chain,
not a layout. Leakage is taken from the Liberty. The macro hold figures rest
on the typical-only register file views and are estimates.
