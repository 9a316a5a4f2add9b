Closure and release 1.0
=======================

The layout was rebuilt from the committed files of ``7b217bf`` with
``make final`` (synthesis to GDS in about 4 minutes on 8 threads). Against the
layout of ``a48261c`` it carries the scan clock balance ahead of the root
muxes, the flow's scan-port variant without a scan_out bound, crossings that
name the running core clock only, and the ECO stage, which found nothing to
repair. The outline is the fixed one of RTL freeze.

Two whole sign-off runs were made on it. The first, with ``--record``, gave
SIGNOFF PASS with 30 checks passed and wrote ``runs/signoff.csv``. The second,
with ``--release`` on ``b804a58`` (the same layout, the reference model's hole
fix in the bench), gave SIGNOFF PASS with 31 checks passed, the 8 planted
faults of the own checks caught and the record within its bounds, in 28
minutes.

::

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  faults       8 of 8 items passed, 436 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS itchen_frl: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a48261c`` layout
     - ``7b217bf`` layout
   * - setup, func48 SS (ps)
     - +29.4
     - +50.3
   * - hold, worst at FF (ps)
     - +5.7
     - +4.1
   * - sign-off ``clock_skew_ns`` (ps)
     - 82.5
     - 66.3
   * - core insertion, func48 / func24 (ps)
     - 290.6 / 304.0 (placed tree)
     - 278.5 / 290.6 (routed)
   * - phy_clk insertion (ps)
     - 189.6 (placed tree)
     - 181.4 (routed)
   * - IR drop VDD / VSS (estimate)
     - 1.29% / 1.08%
     - 1.47% / 1.26%
   * - exceptions, excepted endpoints
     - 63, 16,315
     - 51, 16,315
   * - placed cells, hold buffers
     - 51,990, 3,415
     - 51,604, 3,009
   * - power at the 48G workload (estimate)
     - 68.17 mW
     - 67.70 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20

The own checks (``make own-checks``) passed on this layout: mode switch 4.25
core_slow cycles with a shortest phase of 444.4 ps on the RTL and the final
netlist, no unknown output after reset, 8 chains of 9,399 flops shifted
without error, the macro clock checker over the 48G and 24G workloads, the
clock report (core skew 52.4 ps, scan_clk 55.9 ps over all trees) and 48
model arcs within 2 ps or 1%.

Hold at FF and IR drop came out worse than on the earlier layout, and both
are listed open in the README with the other known weak points.
