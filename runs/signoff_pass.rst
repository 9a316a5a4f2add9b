Whole sign-off on the rebuilt layout
====================================

After the grid fix, the layout was rebuilt from the files of commit
``a48261c`` (``make final timing picture``, about 6 minutes on 4 threads),
and one whole sign-off ran on it with ``--record``
(``build/signoff/itchen_frl``, about 21 minutes on 8 cores). It ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       27 of 27 items passed
   SIGNOFF PASS itchen_frl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - verdict
     - FAIL (gatesim, power, ir, drc, record)
     - PASS
   * - setup slack, func48 SS
     - +59 ps
     - +29.4 ps
   * - hold slack, worst (FF)
     - +5.8 ps
     - +5.7 ps
   * - static IR drop VDD / VSS
     - not run (6.69% / 6.80% in the partial run)
     - 1.29% / 1.08%
   * - DRC markers judged
     - 77 (M6.W.2)
     - 0
   * - placed cells
     - 51,808
     - 51,990
   * - power
     - not run
     - 68.17 mW
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 100%, 100%
   * - mutants
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The gate-level runs passed once the bench's clocks started low (an all-ones
start had given a falling edge at 0 ns that shifted the seeds run's random
configuration) and each scan output passed an AND with scan_en. The mutant
draw differs from the first run's because the RTL text moved; its four
survivors are listed in the README.

The own checks ran on the same layout (``make own-checks``): the mode switch
took 4.25 core_slow cycles with no phase under 444.4 ps on the RTL and on the
final netlist, no output bit was unknown after reset in either, every one of
the eight chains shifted (9,399 flops), and the clock report gave core
insertion 290.6 ps (func48) and 304.0 ps (func24), phy_clk 189.6 ps, skew at
most 74.9 ps and SLVT 7.28%. Sign-off's own ``clock_skew_ns`` figure reads
82.5 ps, which its clocks check does not hold to the specification's 80 ps,
and the two measures have not been reconciled.

Not run on this layout: a second draw of the DRC windows (the deck checked 51
of 252).
