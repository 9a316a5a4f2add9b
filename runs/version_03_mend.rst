Ingest mend in version 03
=========================

Release 2.2 as first made (Ingest mend: both layouts made again) put the
ingest tracker's ``line_error`` mend into main's RTL. ``make final`` then
placed the whole block afresh from a netlist two terms larger, and nothing
in the floorplan holds the scheduler in the south strip that the
specification's floorplan gives it. The placer took the scheduler and its ten
level gates to the north strip, the tree builder built the top of core_fast
as a 90 um trunk from the root on the south edge, and every core register
clocked about 37 ps later. The block lost three figures that release 2.1 met
with the same function: 1,557 hold buffers against the target of 1,000, a
level-gate spread of 21.1 ps against 20 ps, and 23 ps of setup at 1.25 GHz.

We now keep main's RTL as the frozen 2.0 design and make the mend part of
version 03, in its RTL patch and in its metal-only change on spare gates, as
the ``APPLY`` refusal already is. ``make final`` rebuilds the database of
release 2.1, with its floorplan and figures, and the ECO adds three spare
gates to 2.1's two. The patched copy of the RTL is byte for byte the one
before, so release 3.0, the compact derivative, keeps its netlist, layout and
sign-off.

Sources
-------

Main's ``rtl/`` and ``tb/`` are those of ``ea29baf`` again (``46aba0c``). The
tracker hunk moves into the version 03 RTL patch, and the four cases of the
``limits`` test into the version 03 bench patch. ``make eco-src`` writes the
same files as at ``a8ecc7e``, so the version 03 synthesis is unchanged
(``ab8432e8...``) and ``make compact`` rebuilds the same final DEF
(``f696ac7b...``) without running a stage.

The ``limits`` test of the patched bench was run on four copies, at both
grades, in the simulator and in Verilator:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - version 03, both patches
     - BENCH PASS
   * - version 03 without the tracker hunk
     - BENCH FAIL, 2 errors: "a word after the frame's last line: STATUS
       00000000 (line_error 0, frame_error 0), expected 00000002", and the same
       for a chunk start
   * - version 03 without the extra-line step alone (simulator only)
     - BENCH FAIL: "a line beyond the frame: STATUS 00000006 (line_error 1,
       frame_error 1), expected 00000004"
   * - main (version 02), its own bench
     - BENCH PASS

The case of a word after the frame's first line passes on every copy, since
the unmended tracker already flags it. Each simulator run took under a second,
and each Verilator run about 3 s after a build of 13 to 14 minutes.

The database
------------

``make final`` on main rebuilt the 2.0 final DEF with sha256
``3105a148...``, the same as release 2.1's. Its own clock report and
hold-buffer table give 2.1's figures: core insertion 264.0 ps in func48, the
ten level gates in the south strip with a spread of 14.4 ps, and 992 hold
buffers, 702 of them on register-file inputs and 51 on ``scan_en``.

The change on spare gates
-------------------------

2.1's change table stays as it was, two gates of cluster c06 for the
``APPLY`` refusal and the ID version. The tracker's mend takes three gates of
cluster c09, whose centre lies about 17 um east and 10 um north of the
tracker's registers. We traced the flops' D cones in the 2.0 netlist for nets
that run on M1 to M3 only, since a tapped net is drawn again on M2 and M3:

- The old ``stray_word`` is the AND5 ``_076776_`` (fanout 1, into the OA33
  that loads ``line_error``), whose input B is the frame-open decode
  ``_013021_``. A NAND2 of the two ``frame_state`` QN outputs is "not waiting"
  and takes that pin.
- Both ``line_state`` flops read ``_038438_``, the term that loads broken:
  bit 1 through B2 of the AO32 ``_076138_``, ANDed there with ``_043051_``
  (running and no flush), and bit 0 inverted through the INV ``_076131_``,
  which gates every term of bit 0's load value. An OR2 forms ``extra_line``
  from ``last_line_cut`` (``_038433_``) and the done state's extra-line term
  (``_043784_``), and a second OR2 adds it to ``_038438_`` at those two pins.
  An extra line never starts, breaks or finishes a line in the same cycle, so
  this loads broken exactly when the RTL does.

A first table built ``extra_line`` with an OAI22, an AND2, an INV and a
NAND2 on the flops' D pins. It needed 9 changed nets for the extra line alone,
and 21 in all with the tie nets, over the plan's 20, so it was not run.

``make eco`` (43 s):

.. code-block:: text

   eco_def: tie net spare_c06_lo: 4 inputs freed, 6 of 150 wire elements cut
   eco_def: tie net spare_c09_lo: 6 inputs freed, 12 of 140 wire elements cut
   eco_def: 20 pins moved, 5 nets added, 15 nets to route
   eco: router check found 0 violations

The fifteen routed nets are the ten tapped nets and the five new outputs,
all on M1 to M3. ``make eco-equivalence`` (13 s) says the ECO netlist equals
the version 03 RTL with the mend. Given the same netlist with one pin put back,
the AND5's B on ``_013021_`` or the INV's input on ``_038438_``, it gave no
answer (exit 2) both times, so the check fails on either half of the mend
left out, though it names no differing register.

Sign-off
--------

Both ECO configurations ran whole with ``--record`` on the layout of
``ad8184f``, side by side at ``-j 4`` each (35 and 36 min), and ``make
eco-own-checks`` and ``make hold-buffers`` ran on the same layout.

.. code-block:: text

   SIGNOFF PASS itchen_frl_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS itchen_frl_1250_eco: 31 passed; not applicable: antenna, levels, record
   goals nets_rerouted pass 17 (at most 20)
   FIGURE func48_level_gate_spread_ps 14.4
   check_spares: 480 spares, 48835 logic cells, share 0.98% (from 0.8% to 1.5%)
   Hold buffers (hold<N>) in the final layout: 992, classed by the early path of least slack through each at FF

Faults were caught 11 of 11 and 5 of 5, the frozen check passed on all 20
items, and every own check passed: the mode switch, the clock report and the
model arcs (48 a grade, within 1.6 ps) at both grades, the four-state reset,
the scan shift, the macro clocks, the counters' saturation, the pins against
release 1.2 and the spare report, which lists the five used spares. The
record check wrote the new figures to ``runs/signoff.csv``. The two rows of
``signoff/pending`` are met and removed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
``ad8184f`` placed where the lock is found, with an empty build folder, and
took 126 minutes. It rebuilt every layout with the same sha256 as the working
copy: the 2.0 final DEF ``3105a148...``, the ECO's ``0a0e8a8a...`` and the
compact layout's ``f696ac7b...``. Each configuration ran after the other at
``-j 4``:

.. code-block:: text

   SIGNOFF PASS itchen_frl_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS itchen_frl_1250_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS itchen_frl_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS itchen_frl_compact_1250: 31 passed; not applicable: frozen, antenna, levels

Lock and record were judged in every configuration, and every figure lay
within the record's bars. Faults were caught 11 of 11, 5 of 5, 9 of 9 and 7
of 7. The own checks on both layouts passed in the same run, with the
figures of the ``--record`` runs: on the ECO layout a level-gate spread of
14.4 ps and scan_clk skew of 76.3 ps, on the compact layout 5.2 ps and 79.6
ps, and the equivalence of each final netlist to the version 03 RTL. Make
exited 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2, first layout (``0257f17``)
     - 2.2 (``ad8184f``)
   * - 2.0 final DEF
     - ``3105a148...``
     - ``63b0f729...``
     - ``3105a148...``
   * - level gates
     - south strip, x 79 to 135 um
     - north strip, x 67 to 142 um
     - south strip, x 79 to 135 um
   * - hold buffers (register-file inputs, ``scan_en``)
     - 992 (702, 51)
     - 1,557 (995, 280)
     - 992 (702, 51)
   * - level-gate spread
     - 14.4 ps
     - 21.1 ps
     - 14.4 ps
   * - core insertion, func48
     - 264.0 ps
     - 309.7 ps
     - 264.0 ps
   * - setup at 1.25 GHz, 1.125 GHz
     - +48.2, +134.4 ps
     - +25.1, +111.3 ps
     - +48.2, +134.4 ps
   * - hold at FF
     - +2.8 ps
     - +5.1 ps
     - +2.8 ps
   * - logic power at 1.25 GHz
     - 10.20 mW
     - 10.36 mW
     - 10.20 mW
   * - spares used, nets rerouted
     - 2, 7
     - 3, 8
     - 5, 17

What failed or went unchecked
-----------------------------

- The own equivalence check gave no answer, not a difference, on the two
  planted mutants. A netlist that differs from the RTL fails it either way,
  but the check does not say where.
- The case of a word after the frame's first line never fails, on the
  mended or the unmended tracker, since it covers behaviour that both share.
- The extra-line mutant was simulated in the simulator only, not in
  Verilator.
- CI runs main's bench, which is version 02, so the mend's cases run only in
  the sign-off of the ECO and compact configurations, and in the release run.
- The change table of the layout of ``0257f17`` stays in
  ``eco/version_03/changes_mended_rtl.txt``, outside the build. It ran as
  ``changes.txt`` with ``make eco`` at ``a8ecc7e`` and is not run again here.
