Closure at 1.25 GHz: one layout for both grades
===============================================

Release 2.0 lays the version 02 RTL out once, with the 1.25 GHz grade's
constraints, and signs the same database, netlist and GDS off against both
grades' limits. This record follows the layout from the trial of
``runs/grade_1250_trial.rst`` to the release layout, built by ``make final``
at commit ``053fdaf`` (every stage on eight threads). A clean rebuild at
``4fa53c3`` gave a final DEF with the same sha256 (``3105a148...``).

Each step below was judged on the database where it acts, with the worst
paths by class (``make worst-paths``), the Vt mix of the classes' cones
(``make class-cones``), the hold buffers (``make hold-buffers``) and the own
clock report (``make clock-report``). Slacks are at func48 SS with 5% OCV in
ps. Paths through the register files rest on their typical-only views and
are estimates.

Pins (found by the pin comparison)
----------------------------------

The new pin check (``make lef-pins``, ``scripts/compare_lef_pins.py``)
failed on the version 02 layout of ``0467d1f``::

    compare_lef_pins: FAIL, 402 differences in 257 pins

Every pin had stayed on its side and layer, but the pin placer follows the
netlist, and it had moved 238 of the 255 signal pins along their edges. The
floorplan now places each pin where release 1.2's LEF has it
(``flow/pins.tcl``, written by ``scripts/pin_placement.py`` from the LEF in
``tests/fixtures/release_1_2``). The 2.0 LEF passes (``compare_lef_pins:
PASS, 257 pins``). The README of ``0467d1f`` said the pins had not changed
since RTL freeze, which was wrong for that layout.

Level gates' shared parent (P4)
-------------------------------

On the trial, the ten level gates hung on leaf buffers of the core tree and
the scheduler's own flops on leaves two levels deeper. Gate outputs arrived
at 184.3 to 196.6 ps and the scheduler's leaves at 241.5 to 249.9 ps, and the
rate-model loop had 38 to 43 ps of skew against it.

The tree step now hangs the ten level gates and a buffer for the
scheduler's 51 own flops (``scheduler_gate``) on one parent buffer
(``level_parent``) before the tree is built, so the tree builder grows all
eleven branches from one point and balances them together
(``flow/cts.tcl``). The clock report judges the spread of the ten gate
outputs at 20 ps and reports the scheduler's registers beside it. The
scheduler's buffer is no gate, and it drives a deeper branch than a level
gate, so its output is not compared with the gates'.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Trial, tree
     - Parent, tree
     - Release, routed
   * - level gate outputs, spread
     - 184.3 to 196.6 (12.3), with the scheduler's leaves 65.6
     - 201.9 to 214.4 (12.5)
     - 14.4
   * - registers of the ten models and the scheduler, spread
     - not measured
     - 255.6 to 272.7 (17.1)
     - 19.2
   * - skew against the loop's worst path
     - 43
     - 37
     - 38

The loop's worst path still sees 38 ps of skew, because its launch
(``g_model[1].limit``) and capture (``fullness``) registers are those at
the two ends of the branch of one model, not of different gates.

Vt through repair (P3)
----------------------

The trial's repair log shows the step::

    [INFO RSZ-0051] Resized 10858 instances: 2383 up, 0 up match, 1638 down, 6837 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area,
    whichever ends fail: most of these are on paths that met. -few_cells changes cells of
    failing paths alone.

Setup repair at the tree stage sized the whole design for area, swapped the
Vt of 6,837 cells, took the SLVT share from 14.29% to 11.63%, and raised the
hold misses that followed from 1,877 to 3,766 endpoints. The second setup
repair, after hold repair, swapped 6,323 more (9.88%).

Setup repair at the tree and at global route now touches failing paths only
(``-few_cells``). The first repair then resized 25 cells, but the second,
after the hold cells, still ended with a whole-design sizing (3,450 cells,
1,723 of them to another Vt), which took cells of three classes' cones out
of SLVT:

.. list-table::
   :header-rows: 1

   * - Cone (cells, SLVT share)
     - Tree
     - Repaired, release
     - Routed, release
     - Repaired, Vt kept
   * - rate-model loop (5,030)
     - 53.6%
     - 53.9%
     - 53.9%
     - 53.5%
   * - packetizer byte count (1,451)
     - 37.1%
     - 33.7%
     - 33.8%
     - 37.1%
   * - entry-end crossing (1,131)
     - 34.2%
     - 31.1%
     - 31.1%
     - 34.2%
   * - Reed-Solomon update (923)
     - 14.0%
     - 4.8%
     - 4.8%
     - 14.0%
   * - whole design
     - 14.90%
     - 13.21%
     - 13.20%
     - 14.29%

The last column is a third run with ``-skip_vt_swap`` on the second setup
repair. It kept every cone as the tree had it, with +29.0 ps at the repaired
stage against +18.1, and routed with +44.6 ps against +44.9. It took 1,008
hold buffers, over the 1,000 of the release, because slower cells on short
paths had saved hold cells. The release keeps the layout without it, within
the hold bar, and P3 is met for the loop and not in full for the other three
classes, whose cones lost 3 to 9 points of SLVT share in the second repair.
All four classes still end with more than 44 ps in hand (below).

Hold buffers (P2)
-----------------

``make hold-trace`` (``scripts/hold_trace.tcl``) traced the trial's write
data and scan enable pins at FF on the tree stage, against the 1.125 GHz
layout. The data paths were the same in both (an LVT SDFHx1 and an LVT INVx1,
about 48 ps), and no SLVT cell lay on any hold-critical path into a chunk_ram.
The difference was the capture clock. The grade's dp tree was two levels
deeper for the same 2,993 sinks, so the write gates of banks 0, 1 and 4 to 9
could not rise above net 3 of 5 without leaving the window 12 ps ahead of the
earliest register (198.3 ps at SS). Their write clocks then arrived level
with their launch registers (135.9 to 142.9 ps against 140.1 to 141.7 ps at
FF), and 432 write data pins had less than 5 ps of hold, against 81. The
scan enable's growth came from the setup repair's Vt swaps after the hold
repair (949 new hold misses), and from the crossing bounds on scan_en, which
the flow times against every tree, leaving 208 ps of setup room at SS against
305 ps.

.. list-table::
   :header-rows: 1

   * - Run, at the stage after the tree's repair
     - All
     - Register-file inputs
     - chunk_ram write data
     - scan_en
   * - trial
     - 1,840
     - 1,183
     - 827
     - 267
   * - shared parent
     - 1,737 (hold step)
     - not counted
     - not counted
     - not counted
   * - and repair on failing paths
     - 1,603
     - 1,035
     - 708
     - 198
   * - and the macro windows, release (tree stage)
     - 973
     - 709
     - 430
     - 49
   * - release, routed
     - 992
     - 702
     - 430
     - 51

The macro windows (``flow/macro_clocks.tcl``) let the dp tree's write clocks
lead its registers by 24 ps instead of 12. The release layout has 992 hold
buffers in all, 702 of them on register-file inputs, against release 1.1's
300 (485 there). Most of these are one delay cell on each write data pin of
13 chunk_ram banks.

Skew (P1, P5)
-------------

On ``0467d1f`` the core skew of 82.0 ps was set by
``u_chunk_buffer.bank[6].u_ram.u_macro/rclk`` at 218.0 ps against
``u_chunk_buffer.bank[5].read_address_q[1]`` at 300.1 ps, a read clock hung
early for hold against a read address branch delayed for the same reason,
both inside the 76 ps window of the tree step. The routed wires added the
rest. The scan_clk skew of 82.0 ps over all trees was the same pair through
the core root. The trial had 100.0 ps of scan_clk skew at the tree.

Two changes and one correction followed:

- The core tree's window for macro pins and launch branches is 66 ps, so
  14 ps of the 80 ps limit stay for the routed wires.
- After the mean balance of the scan legs, the root whose earliest sink
  leads all others takes another delay buffer while that narrows the window
  of all trees together (``flow/scan_clock.tcl``). Without it the first
  routed layout had 80.3 ps of scan_clk skew.
- The clock report missed the register files' write clocks: the timer lists
  only read clocks among the register clock pins, so the dp figures of every
  earlier release left out the 16 write clocks, which are its earliest sinks.
  Every macro clock pin now counts.

.. list-table::
   :header-rows: 1

   * - Skew (ps), own clock report
     - ``0467d1f``
     - trial, tree
     - first routed 2.0 layout
     - release
   * - core_fast
     - 82.0
     - 71.0
     - 62.1
     - 64.3
   * - dp_clk (with write clocks from the first 2.0 layout on)
     - 61.2
     - 41.7
     - 71.5
     - 71.4
   * - phy_clk
     - 51.3
     - 62.4
     - 65.9
     - 66.8
   * - scan_clk, all trees
     - 82.0
     - 100.0
     - 80.3
     - 76.3

On the release layout the core's ends are ``bank[13].u_ram.u_macro/rclk`` at
199.7 ps and ``g_model[3].u_model.limit_ready`` at 264.0 ps. scan_clk runs
from 284.3 ps (a PHY lane register) to 360.7 ps (the same model register
through the core root), and each tree apart is within 72.3 ps.

Timing by class
---------------

No class failed at any stage, so no RTL change was made, and the RTL is as at
``59909a7``. Worst setup path
of each class, func48 SS, release flow:

.. list-table::
   :header-rows: 1

   * - Class
     - Trial: placed, tree, repaired
     - Placed
     - Tree
     - Repaired
     - Routed (flow)
   * - rate-model loop
     - -5.3, -34.6, +21.5
     - +27.8
     - +14.2
     - +18.1
     - +44.9 (24 of 24 cells SLVT)
   * - packetizer byte count
     - +55.2, +45.5, +17.7
     - +64.2
     - +56.9
     - +34.7
     - +45.1 (14 of 22)
   * - entry-end crossing
     - +68.6, +66.0, +27.5
     - +77.0
     - +76.3
     - +54.3
     - +62.6 (8 of 19)
   * - Reed-Solomon update
     - +62.0, +38.5, +37.4
     - +107.5
     - +100.3
     - +56.2
     - +77.6 (2 of 10)

Sign-off's slack check gave +48.2 ps at 800 ps and +134.4 ps at 888.9 ps on
the rate-model loop (``g_model[1].limit[18]`` to ``fullness[11]``), and
+2.8 ps of hold at FF in every mode (``bank[14].write_enable_q`` into its
chunk_ram), so the 1.125 GHz grade keeps 15% of its period in hand.

Spare cells
-----------

480 spare cells in 20 clusters, placed after the second global placement
(``flow/spares.tcl``). ``make spare-report`` on the release layout::

    check_spares: 480 spares, 48835 logic cells, share 0.98% (from 0.8% to 1.5%)
    check_spares: greatest distance to a cluster 28.1 um (limit 30), from input6262 (HB2xp67_ASAP7_75t_L) to cluster 14
    check_spares: PASS

Each cluster's centre lies within 0.6 um of its planned grid point. The tie
repair left the 20 dont_touch tie nets whole (51 pins each). The floorplan
check lists the 40 spare flops outside the chains, and CI's equivalence
check proved the global placement's netlist, spares included, equal to the
RTL.

Sign-off
--------

The one layout is judged by ``signoff/itchen_frl.toml`` against the 1.125 GHz
limits and by ``signoff/itchen_frl_1250.toml`` against the grade's. Both
configurations include ``signoff/itchen_frl.common.toml``, so they read the
same database, netlist and GDS, and the constraints take the grade from
``SPEED_GRADE``.

Whole runs with ``--record`` on the release layout (``make signoff
SIGNOFF_FLAGS=--record``, on ``053fdaf`` with the working tree's build
copied, 107 minutes with the own checks):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``signoff/itchen_frl.toml``
     - 30 passed; record failed only on its two stale pending rows
     - setup +134.4 ps, hold +2.8 ps, 58.69 mW (9.87 mW logic), IR 1.29% and
       1.07%, mutants 30 of 30 and 19 of 20, faults 14 of 14
   * - ``signoff/itchen_frl_1250.toml``
     - 29 passed; slack failed only on its stale pending row
     - setup +48.2 ps, hold +2.8 ps, 59.01 mW (10.20 mW logic), IR 1.29% and
       1.07%, faults 4 of 4 (the release-only fault not run)

The pending rows were removed and the record committed at ``4fa53c3``.

Release run
-----------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of ``4fa53c3`` (112 minutes), rebuilt the layout with the same final DEF hash
and gave **SIGNOFF PASS** for both configurations: 31 checks passed each
(frozen, antenna and levels not applicable), record 17 of 17, faults 15 of 15
at 1.125 GHz and 5 of 5 at 1.25 GHz. Every own check passed on that build:
the mode switch, clock report and model arcs at both grades, the four-state
reset on RTL and netlist, the scan shift, the macro clocks, the counters'
saturation, the pins against release 1.2 and the spare cells. Release 2.0 is
signed off. What stays open are targets reported rather than met in full,
and weaknesses carried from earlier releases, which the record "Open items
and weak points" gives with their causes.

Release run on a replaced machine
---------------------------------

The build machine was replaced after ``9ce9aa4``. ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of ``9ce9aa4`` there (173
minutes, with a CI run beside it for its first 21 minutes) rebuilt a final
DEF with the same sha256 (``3105a148...``) and gave the same figures:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``signoff/itchen_frl.toml``
     - SIGNOFF PASS, 30 passed
     - setup +134.4 ps, hold +2.8 ps, 58.685 mW, coverage PASS with no line
       or branch uncovered, mutants 30 of 30 (mutant 9, whose run hung, among
       those caught) and 19 of 20 (survivor 97), faults 15 of 15, record 17 of 17
   * - ``signoff/itchen_frl_1250.toml``
     - SIGNOFF PASS, 30 passed
     - setup +48.2 ps, hold +2.8 ps, 59.012 mW, coverage PASS with no line
       or branch uncovered, mutants 29 of 30 (survivor 8) and 19 of 20
       (survivor 97), faults 5 of 5, record 17 of 17

The clone stood where sign-off finds no lock to compare, so lock was not
applicable in this run. ``signoff run --only lock`` passed for both
configurations on the checkout of ``9ce9aa4``. Every own check passed on the
same build, with the figures above: the mode switch and clock report at both
grades, the 48 model arcs of each grade, the four-state reset on the RTL and
netlist, the scan shift, the macro clocks, the counters' saturation, the
pins and the spare cells.

The README before this run said that the 1.25 GHz configuration runs no
coverage or mutants. That was wrong: sign-off runs both in every whole run
of either configuration. At 1.25 GHz, sign-off's mutant 8 survives. It
inverts the clock into the fraction accumulator's clock gate of rate model
5 (``u_core.u_scheduler.g_model[5].u_model.u_fraction_gate.u_icg``), so
that model's fraction registers load at the falling edge and lead the rest
of the model by one core cycle. At 1.125 GHz the same mutant is caught by
the run ``counters_traffic,rate_model`` (two threshold errors of slice 5, at
97,917 ns and 105,676 ns). A copy of the mutant, planted in the RTL by hand
for this record (a parameter that inverts that clock in model 5 alone) and
run in the four-state simulator, gave the same: the run
``counters_traffic,rate_model`` fails at 1.125 GHz and passes at 1.25 GHz,
and ``workload48``, ``workload24``, ``rate_model``, ``counters_traffic``,
``capacity`` and ``seeds`` with seeds 3 to 8 all pass at 1.25 GHz. The
locked bench holds no test that sees a one-cycle lead of one model's drain
at the grade's clocks, so the mutant stays listed as a survivor at that
grade.

On the same machine a CI run on a fresh clone of ``3589c78`` with an empty
HOME, alone on the machine, passed its 6 steps in 706 s (11 min 46 s):
function 525 s beside grade-function 131 s, flow 53 s, equivalence 24 s,
early 273 s and grade-early 225 s. The same steps one after another had
taken 1,082 s there on ``9ce9aa4``.

What failed or went unchecked
-----------------------------

- Sign-off's mutant 8 survives at 1.25 GHz (above), and the locked bench
  has no test for it at that grade.

- P3 is met in full only for the rate-model loop (above).
- The register-file inputs take 702 hold buffers against release 1.1's 300.
- The packetizer's byte count got no shared parent of its own, since it met
  timing with 45 ps in hand. Its worst path sees 43 ps of skew.
- The hold trace covered func48 only, not func24.
- The experiment with LVT input port buffers (to spare dp_data hold cells)
  changed the placement and took 1,532 hold cells at the tree stage; it was
  dropped.
- The trial's numbers for the scheduler's registers at the tree were not
  measured, so the loop's skew is compared through its worst path.
