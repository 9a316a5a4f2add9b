Ingest mend: both layouts made again
====================================

A word without a line marker, or a lone chunk start, that followed the last
line of a frame set no ``line_error``, though the interface's table "What
happens to a line" drops such a word with the flag whatever line it follows.
The tracker took stray words only while the frame was open, and the frame's
last line closes it. The tracker now takes them in the closed frame as well,
and an extra line beyond ``lines_per_frame`` moves the line state to broken,
so that the words of that line stay flagged by ``frame_error`` alone. The
RTL change is in main's ``rtl/``, which is version 02, and so also in the
version 03 copy that ``make eco`` patches and the compact derivative
synthesizes (``6a7b878``).

Both layouts that are handed off were made once more: release 2.2, the
version 03 ECO on the 2.0 database built again from the mended RTL, and
release 3.0, the compact derivative laid out again. The figures below come
from the runs named in each section.

Testbench
---------

The ``limits`` test gains four cases, each after a clear of ``STATUS``
(``1F``) and with both lines of the frame checked as sent: a word after the
frame's last line (``STATUS`` must read ``02``), a chunk start there
(``02``), a word after the frame's first line (``02``), and a line beyond the
frame (``04`` alone). On the tracker before the change the first two fail:

.. code-block:: text

   ERROR 40771.1 ns: a word after the frame's last line: STATUS 00000000 (line_error 0, frame_error 0), expected 00000002
   ERROR 41981.1 ns: a chunk start after the frame's last line: STATUS 00000000 (line_error 0, frame_error 0), expected 00000002
   BENCH FAIL

They fail alike for version 02 and 03, at both grades, in the simulator and
in Verilator, and with NUM_SLICES 4, and pass with the change. Taking away
only the extra-line step fails the fourth case (``STATUS 00000006``), and a
stray-word term tied low fails the three ``line_error`` cases. The run list
is unchanged. ``limits,counters_clear`` took 3.7 s before and 4.0 s after in
Verilator, and the twelve runs simulate 0.6% longer in all.

Release 2.0 database, built again
---------------------------------

``make final`` on the mended RTL gives a new 2.0 netlist and layout
(``6_final.def`` sha256 ``63b0f729...``, against ``3105a148...``). On this
machine the commit before the change still rebuilds ``3105a148...``, so the
difference is the netlist's. The flow's own timing at the end of the final
stage, and the hold buffers of ``make analysis``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (``3105a148...``)
     - 2.0 with the mend (``63b0f729...``)
   * - setup, func48 SS, flow timer
     - +44.9 ps
     - +22.7 ps
   * - hold, func48 FF, flow timer
     - +4.2 ps
     - +5.3 ps
   * - cells, SLVT share
     - 49,315, 13.20%
     - 50,437, 16.53%
   * - hold buffers (register-file inputs)
     - 992 (702)
     - 1,557 (995)
   * - hold buffers on ``scan_en``
     - 51
     - 280
   * - core_fast latency after the tree step, at SS
     - 209.9 to 229.1 ps
     - 246.3 to 261.1 ps

Hold buffers of the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The placement moved with the netlist, and the tree builder then built the
top of ``core_fast`` in another shape. In 2.0 the core mux drove the root
buffer 20 um north of it and 13 macro clock taps, and the first branches
left from there at y = 26 um. Now the root buffer stands beside the mux and
drives one 90 um trunk to a branch point at (99, 79) um, and the deepest
path has 12 levels against 11. Every core register's clock comes about 37 ps
later. The ports' budgets follow the built tree, so ``scan_en`` needs
more delay to its scan flops (280 buffers, against 51), and the macro clock
pins lead their launch flops by less (995 buffers on register-file inputs,
against 702). Two changes were tried at the tree step, from the placed
database, and neither changed the tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reason
     - core_fast latency
     - Hold buffers at the tree stage
   * - as built
     -
     - 246.3 to 261.1 ps
     - 1,548
   * - core tree window of 76 ps, as the compact layout's
     - read-address buffers fell from 95 to 71 in the compact layout
     - 246.3 to 261.1 ps
     - 1,543
   * - ``-max_skew 45``
     - the tree builder's note CTS-0911 says a limit of about 45 ps leaves
       room
     - 246.5 to 260.5 ps
     - 1,508

The scheduler is the cause of the new shape. The specification puts it in
the south strip beside the core clock pins, and in 2.0 the placer left the
ten level gates there (die x = 79 to 135 um, y = 8 to 24 um). On the mended
netlist it took them to the north strip with the ring (x = 67 to 142 um, y =
107 to 125 um), so the tree must carry the core clock across the die to
them, and their parent's wires to them differ by up to 74 um, which also
puts the level-gate spread at 21.1 ps against 20. A region that holds the
scheduler's 1,771 cells in the south strip was tried in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Region (x, y in um from the core's corner)
     - Level gates placed at (die)
     - Hold buffers at the tree stage
     - Setup, func48 SS, flow timer
   * - 12 to 121, 0 to 29
     - x = 47 to 49 um (four of the ten read)
     - 871
     - -124.5 ps at the tree stage
   * - 50 to 148, 0 to 29
     - x = 86 to 103 um
     - 912
     - -100.1 ps at the tree stage, -81.0 ps after the final stage

Packed into the strip, the rate-model loop missed setup by far (the worst
ends are the models' ``fullness`` registers), so neither region was taken. A
tree whose top the flow places itself was not tried. The targets of 1,000
hold buffers and 20 ps of level-gate spread stay missed and stand in
``signoff/pending``. The setup slack that sign-off reads is lower than 2.0's
for the same reason.

Version 03 ECO on the new database
----------------------------------

The change table (``eco/version_03/changes.txt``) is written again for the
new netlist's nets. Each net of the old table was found in the new
synthesized netlist by matching its driver cone, back to registers and
ports. The ring's address decode now stands at about (64, 104) um, 64 um
from cluster c06, so the spares come from cluster c09 at (74, 118) um. The
APPLY address net is routed up to M4 here, so the refusal takes its
complement, which runs on M1 to M3: an INV of the configuration term and a
NAND2 of both give "configuration or APPLY". Bit 0 of the read value takes
an OR2 of the OR5 of the read terms and the ID address decode. The first
try tapped the APPLY address and the INV ahead of the OR5 directly, and
``eco_def.py report`` failed it, since both nets had wires on M4 to M6 that
would have been drawn again.

``make eco`` changed 8 nets, all on M1 to M3 (``eco_nets.tsv``), with 0
router violations in the check window, and ``make eco-equivalence`` proved
the ECO netlist equal to the patched version 03 RTL in 27 s. The table of
release 2.1 stays in ``eco/version_03/changes_2_1.txt``, outside the build;
it runs with ``make eco`` at ``ea29baf``.

Compact layout, laid out again
------------------------------

``make compact`` on the mended version 03 netlist, with the same settings and
pins, ended at +44.8 ps setup and +2.1 ps hold in func48 by the flow's timer,
with 843 hold buffers (537 on register-file inputs), against 1,122 (912)
before. The hold buffer target of 1,000 is met, and its row left
``signoff/pending``.

The first whole sign-off of this layout failed slack on one end:

.. code-block:: text

   fail hold/func48/FF: -0.000362 ns (at least 0), u_core.u_packetizer.u_reader.read_address[6]$_DFF_P_/QN
     to u_chunk_buffer.bank[2].read_address_q[2]$_DFF_P_/D; 1 of 20253 endpoints miss, by 0.000362 ns in all

The final stage's own extraction had read +2.1 ps there, and the stage
mends only ends that miss, since a 5 ps margin once took hundreds of
buffers. Each layout's settings now list such D pins (``hold_pins``), and the
final stage puts one delay cell in front of each in its first round
(``0692efe``). The compact layout lists this one pin, and the block none,
and ``make final`` gave the block's DEF with the same sha256.

The second whole run passed every check of sign-off, but its fault run
found the own clock report failing without a fault:

.. code-block:: text

   clock_report: FAIL func48 dp_clk skew (ps) 80.3, limit 80.0
   clock_report: FAIL shift scan_clk skew (ps) 82.1, limit 80.0

The dp tree's latest launch flop (``bank[12].write_data_q``) lay 4.3 ps past
its 76 ps window once routed, and scan_clk spans the core tree's latest read
address branch (413.2 ps) and the dp tree's earliest macro pin (331.1 ps).
Narrower windows for the core and dp trees were tried from the floorplan on:

.. list-table::
   :header-rows: 1

   * - Core and dp windows
     - dp skew
     - scan_clk skew
     - Hold buffers (register-file inputs)
     - Sign-off slack, ``--only slack``, 1.25 GHz
   * - 76 ps
     - 80.3 ps
     - 82.1 ps
     - 844 (537)
     - setup +49.8 ps, hold +1.8 ps
   * - 72 ps
     - 75.1 ps
     - 75.1 ps
     - 1,220 (891)
     - setup +51.3 ps, hold +6.2 ps
   * - 74 ps, taken (``17b2450``)
     - 76.8 ps
     - 79.6 ps
     - 925 (620)
     - setup +48.3 ps, hold +3.8 ps

Narrower windows let the write clocks lead their launch flops by less, so
the register-file inputs take more hold buffers. The window of 74 ps keeps
6 ps for the routed wires and both targets. Its final DEF has sha256
``f696ac7b...``.

Sign-off of the compact layout
------------------------------

``make signoff-compact SIGNOFF_FLAGS=--record`` at ``17b2450`` ran both
compact configurations, one after the other, and then every own check on
the compact layout, in 69 min 8 s, and ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``itchen_frl_compact`` (1.125 GHz)
     - ``itchen_frl_compact_1250``
   * - verdict
     - SIGNOFF PASS, 30 checks; frozen, antenna, levels and record N/A
     - SIGNOFF PASS, 30 checks; frozen, antenna, levels and record N/A
   * - faults caught
     - 9 of 9
     - 7 of 7
   * - setup, func48 and func24 at SS
     - +134.5 ps at 888.9 ps, +348.2 ps
     - +48.3 ps at 800 ps, +306.4 ps
   * - hold at FF, SS and TT
     - +3.8, +18.0, +8.8 ps
     - +3.8, +18.0, +8.8 ps
   * - power at the 48G workload (estimate)
     - 58.57 mW, 9.75 mW of it logic
     - 58.89 mW, 10.07 mW of it logic
   * - static IR drop, VDD and VSS (estimate)
     - 1.14%, 1.30%
     - 1.14%, 1.30%
   * - lines, branches, mutants, control mutants
     - 100%, 100%, 30 of 30, 19 of 20
     - 100%, 100%, 30 of 30, 19 of 20
   * - characters a cycle (payload)
     - 4.000 (3.778)
     - 4.000 (3.781)
   * - cells placed, synthesized; placed utilization
     - 49,332, 42,881; 69.54%
     - the same layout

Own checks, all passed: the mode switch of the patched RTL and the compact
netlist at both grades (4.25 core_slow cycles, no phase under 444.4 ps and
400.0 ps); the clock report at both grades (core insertion 305.6 ps in
func48 and 318.4 ps in func24, phy_clk 174.1 ps; skew core 74.9, dp 76.8,
phy 52.6, ring 8.3 and scan_clk 79.6 ps; level-gate spread 5.2 ps; SLVT
15.60%; utilization 69.54% against 71%); the model arcs, 48 of 48 at each
grade within 0.8 ps; the four-state reset of RTL and netlist; the scan
shift (9,454 flops in 8 chains, 40 spare flops outside them); macro clocks
and counter saturation; the spare report (480 spares, 0.98% of 48,852 logic
cells, 28.4 um at most to a cluster); the final floorplan check (starting
utilization 61.9%, placed 69.5%); the LEF order against 2.1's LEF (255 signal pins); and the own equivalence against the version 03 RTL,
equal. ``make compact-do-hold-buffers`` counts 925 hold buffers, 620 on
register-file inputs: 152 scan, 142 ports, 11 register to register.

Sign-off of release 2.2
-----------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` on the layout of ``0257f17`` ran
both ECO configurations, one after the other, and then the own checks on
the ECO layout, in 70 min 37 s. It ended with exit 2, because the own clock
report failed on the level-gate spread:

.. code-block:: text

   clock_report: FAIL func48 level gate spread (ps) 21.1, limit 20.0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``itchen_frl_eco`` (1.125 GHz)
     - ``itchen_frl_1250_eco``
   * - verdict
     - SIGNOFF PASS, 31 checks; antenna, levels and record N/A
     - SIGNOFF PASS, 31 checks; antenna, levels and record N/A
   * - faults caught
     - 11 of 11
     - 5 of 5
   * - frozen against the 2.0 database built again
     - 20 of 20 items, 0 changes
     - 20 of 20 items, 0 changes
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 8 (at most 20)
     - the same
   * - setup, func48 and func24 at SS
     - +111.3 ps at 888.9 ps, +309.7 ps
     - +25.1 ps at 800 ps, +306.6 ps
   * - hold at FF, SS and TT
     - +5.1, +20.5, +11.6 ps
     - the same
   * - power at the 48G workload (estimate)
     - 58.82 mW, 10.01 mW of it logic
     - 59.17 mW, 10.36 mW of it logic
   * - static IR drop, VDD and VSS (estimate)
     - 1.29%, 1.08%
     - 1.29%, 1.08%
   * - lines, branches, mutants, control mutants
     - 100%, 100%, 30 of 30, 19 of 20
     - the same
   * - characters a cycle (payload)
     - 4.000 (3.778)
     - 4.000 (3.781)

Setup at 1.25 GHz is +25.1 ps, against +48.2 ps for 2.0, for the later core
tree above. Own checks: the mode switch of the patched RTL and the ECO
netlist at both grades passed (4.25 core_slow cycles, no phase under 444.4
ps and 400.0 ps); the clock report at both grades gave core insertion 309.7
ps in func48 and 323.2 ps in func24, phy_clk 176.3 ps, skew core 65.2, dp
67.0, phy 61.5, ring 10.1 and scan_clk 67.8 ps, SLVT 16.53% and utilization
59.62%, and failed on the level-gate spread of 21.1 ps; the model arcs,
four-state reset, scan shift (9,454 flops in 8 chains), macro clocks,
counter saturation, the pins against release 1.2's LEF (257 pins), the spare
report (480 spares, 0.96% of 49,957 logic cells, 28.2 um, cluster c09 with
3 used and every used input on a logic net) and the own equivalence of the
ECO netlist passed.

What failed or went unchecked
-----------------------------

- Release 2.2 misses two own targets, 1,000 hold buffers and 20 ps of
  level-gate spread, for the reason given in "Hold buffers of the block".
  Both stand in ``signoff/pending``.
- No release run was made of either layout.
- The compact layout's listed hold pin was found on its layout with 76 ps
  windows. On the taken layout it still takes its delay cell, and the
  sign-off runs passed with it; whether that end would miss without it was
  not checked.
- The runs of the earlier sections that were stopped or replaced (the first
  compact sign-off, stopped at its slack failure, and the second, stopped
  after its fault run) are not in ``runs/signoff.csv``; the figures there
  are those of the sign-off runs above.
