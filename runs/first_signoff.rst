First routed layout and the first whole sign-off
================================================

The first pass through the clock tree, routing and the GDS ran at ten slices
on the RTL of commit ``4df2b51``. The whole sign-off ran once on that layout
(``build/signoff/itchen_frl``), with the flow of commit ``9c1bcb2`` less its
last three fixes: the cap on the M6 pads of the via stacks, the AND on each
scan output and the chain ends moved to reset flops. A partial run
(``build/signoff_partial3``: slack, electrical, drc, power, ir) then ran on
the layout of ``9c1bcb2`` itself.

The whole run gave SIGNOFF FAIL with 24 checks passing. Lock, design, bench,
coverage (99.8% of lines, 99.8% of branches), mutants (29 of 30, and 18 of 20
in control logic), size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What the report said
     - Cause
     - Fix
   * - gatesim
     - ``ERROR 30.0 ns: scan_out ff in functional mode`` on every run of the
       final netlist
     - stitched chains drive the scan outputs, which the bench holds to 0 in
       functional mode
     - each scan output passes an AND with scan_en (``9c1bcb2``)
   * - gatesim
     - ``synth/test=seeds,seed=2 fails from ones``: ``line 6 of frame 1 not
       sent after 15000 ns (9 of 10 slices)``
     - under investigation at the RTL; it fails at RTL level too when every
       register starts at one
     - open
   * - power, ir
     - the workload failed on the final netlist, for the same scan output
       check
     - as above
     - the partial run gave 68.25 mW, of which 48.81 mW is the macros'
   * - drc
     - ``rule/M6.W.2``: 77 markers, M6 wider than 640 nm vertically
     - the M5 to M8 via stacks left M6 pads 1.6 um tall
     - stacks capped at four rows of cuts; the partial run found no marker
   * - record
     - ``runs/signoff.csv has no row``
     - no run with ``--record`` yet
     - open

The partial run on ``9c1bcb2`` then showed the cost of the cap: static IR drop
of 6.69% on VDD and 6.80% on VSS, against 3%, worst at
``u_chunk_buffer.bank[5]``. The four-cut stacks are the only path from the
M5 and M6 straps to the M8 and M9 mesh, over the densest part of the block.

.. list-table:: Figures of the partial run (``9c1bcb2``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func48 at SS
     - +59 ps
   * - hold slack, worst (FF)
     - +5.8 ps
   * - power (workload48, estimate: typical macro views)
     - 68.25 mW
   * - IR drop VDD / VSS
     - 6.69% / 6.80%
   * - DRC markers
     - 0 in the windows checked

.. list-table:: Layout figures of the whole run
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill, tap or decap)
     - 51,808
   * - cell area
     - 7,463 um^2
   * - core, die
     - 168.05 x 129.60 um, 170.21 x 131.76 um (22,427 um^2)
   * - utilization
     - 59.9%
   * - core_fast, core_slow, phy_clk insertion at SS
     - 278, 291, 181 ps (limits 380, 380, 350)
   * - worst skew
     - 64 ps (limit 80)
   * - hold buffers
     - 3,571
   * - SLVT share
     - 8.5%

Global route came to no overflow after the M6 demand over the chunk buffer
was cut (adjustments M2 and M3 0.25, M4 0.20, M5 to M7 0.10, M6 0), and
detailed route to no violation once thin M5 obstructions over the macro pin
columns kept the router off them and neighbouring macros stood 0.04 um apart.
