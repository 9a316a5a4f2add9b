Trial layout at 1.25 GHz
========================

This run measures what binds at the 1.25 GHz grade before any work for it.
The version 02 RTL of commit ``0467d1f`` was synthesized and laid out with the
grade's constraints (``SPEED_GRADE=1250``: core_fast 800 ps, core_slow
1600 ps, setup uncertainty 3% of each) on the floorplan, flow and clock-tree
settings of release 1.1, unchanged::

    make BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 THREADS=8 cts
    make -j4 worst-paths BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 \
      ANALYSIS_DB=build/itchen_frl_1250/STAGE.odb ANALYSIS_PLACED=1 [ANALYSIS_TREE=1]

The worst-path tables come from ``scripts/timing_worst_paths.tcl`` and
``scripts/timing_worst_table.py``, one session a mode and corner, with wires
estimated from the placement. At detailed placement the clocks are ideal.
From the tree on they are propagated. The same tables were made for the
version 02 layout at 1.125 GHz (``build/itchen_frl``, same commit) at the tree
stage, for a like-for-like comparison. All slacks are in ps at func48 SS with
5% OCV.

Synthesis at 800 ps gave 42,562 cells against 42,345 at 888.9 ps, with 9,468
registers in both. Its own estimate put the worst path at the rate-model loop
with 4 ps in hand.

Worst path of each class
------------------------

The four classes of the plan, and every other class that came within 40 ps of
failing, at three points of the flow. "Tree" is the clock tree before timing
repair, "repaired" is the database after setup and hold repair
(``4_cts.odb``). Skew is the part of the clock arrivals that works against the
path.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - Tree
     - Repaired
     - 1.125 GHz, tree
     - Depth, skew (repaired)
     - Cells that take most of the delay (repaired)
   * - rate-model loop
     - -5.3
     - -34.6
     - +21.5
     - +24.9
     - 25 cells, 38 ps
     - AO331x1, OA331x1, AOI211x1, OA21x2 (35 to 36 ps each), 25 of 25 SLVT
   * - packetizer byte count
     - +55.2
     - +45.5
     - +17.7
     - +50.3
     - 23 cells, 39 ps
     - AO331x1, AO33x2, AO32x1 (43 to 47 ps each), 12 of 23 SLVT
   * - crossing bound, entry-end select
     - +68.6
     - +66.0
     - +27.5
     - +87.1
     - 21 cells, latency ignored
     - AO32x1 55, INVx1 49, AO33x2 48, 6 of 21 SLVT
   * - Reed-Solomon update
     - +62.0
     - +38.5
     - +37.4
     - +121.7
     - 10 cells, 41 ps
     - FAx1 88, FAx1 86, XNOR2x2 78, 4 of 10 SLVT
   * - lane credit (``u_lanes.credit``)
     - +61.0
     - +43.4
     - +39.7
     - +93.5
     - 15 cells, 34 ps
     - XOR2x2 53, FAx1 48, FAx1 44
   * - packetizer reader (``u_reader.address``)
     -
     - +37.2
     - above +40
     -
     - 19 cells, 37 ps at the tree
     - OA222x2 62, BUFx3 43, 18 of 19 SLVT

At the tree the rate-model loop is the only class that fails. Its worst path
runs from ``u_config.slices_per_line[0]`` to ``g_model[1].headroom[10]``, 22
cells, all of them SLVT already, with 43 ps of skew against it. The same
class had +24.9 at 1.125 GHz at the same stage, so it lost 59.5 ps, less than
the 86 ps that the period alone takes, because synthesis at 800 ps built a
faster loop. Repair then brought every class above +17 ps. The packetizer's
byte count lost the most in repair (+45.5 to +17.7) while its cone went from
21 of 22 SLVT cells to 12 of 23, and the SLVT cells over the whole design
fell from 6,833 (14.29%) at the tree to 4,920 (9.88%) after repair, while
repair added about 2,000 LVT cells. So repair replaced SLVT cells too. Which of
its steps did so was not traced. The
crossing bound and the Reed-Solomon update are well clear of the plan's
estimates (-20 and +2): synthesis at 800 ps and the estimated wires of a
placed database give them more room than the routed 1.1 figures suggested.
Routed wires will take some of that back.

Clocks, Vt mix and hold
-----------------------

The own clock report on ``4_cts.odb`` (``make clock-report
BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 CLOCK_STAGE=4_cts``):

.. csv-table::
   :header: Figure, Value
   :delim: |

   level gate outputs of the ten rate models (arrival at SS) | 184.3 to 196.6 ps
   leaf buffers of the scheduler's own flops (10) | 241.5 to 249.9 ps
   spread over both, against the plan's goal of 20 ps | 65.6 ps
   core_fast insertion and skew | 284.0 ps, 71.0 ps
   dp_clk, phy_clk, ring_clk skew | 41.7, 62.4, 5.2 ps
   scan_clk skew over all trees in shift | 100.0 ps (limit 80, the report fails)
   SLVT share | 9.88%

The level gates hang higher in the core tree than the scheduler's leaves, so
the launch and capture of the loop sit on branches of different depth. This is
what the shared parent of the plan is for.

Hold at FF after repair is +6.0 ps in every mode. Hold repair took 1,840
buffers, 1,183 of them on register-file inputs, against 872 and 543 for the
1.125 GHz layout at the same stage (``make hold-buffers`` on both
``4_cts.odb``). The difference is mostly the chunk_ram write data (827
buffers against 332) and the scan enable (267 against 16). The register-file
clock pins lead their launch registers at FF by 21.6 ps on average, against
22.6 ps at 1.125 GHz, so the mean lead does not explain it. The cause was not
traced. The plan's bar of 1,000 hold buffers in all is missed by the repair as
it stands.

Early sign-off of the grade
---------------------------

``signoff run signoff/itchen_frl_1250.toml --early
build/itchen_frl_1250/3_1_global.def`` gave SIGNOFF PARTIAL with 5 checks
passed: lock 2 of 2, placement (taps) 2 of 2, constrained 26 of 26, sdc 34 of
34 and exceptions 3 of 3, with 52,705 timed endpoints, 51 exceptions covering
16,370 endpoints and a longest set_max_delay of 21.4 ns. Only taps were
judged in placement, on 45,095 of 45,359 cells.

Beyond placement
----------------

Since no class failed after repair, the trial went on through routing
(``make BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 THREADS=8 final``):
global route left no overflow, detailed route no violation, and the flow's
final count was +41.3 ps setup at func48 SS and +4.0 ps hold at FF. Sign-off's
slack, electrical and clocks checks of the grade's configuration
(``signoff run signoff/itchen_frl_1250.toml --only slack,clocks,electrical``)
were run on that layout from a separate checkout whose ``build/itchen_frl`` points at the
trial build. Slack passed 63 of 63 items and electrical 19 of 19. The worst
setup path at func48 SS is the rate-model loop (``g_model[1].limit[17]`` to
``headroom[10]``) at +51.1 ps, and hold at FF is +4.0 ps in every mode (func48:
``u_phy.read_enable`` into a lane_ram). Clocks passed 27 of 27 items (clock
skew 42.6 ps by sign-off's measure), and the constraint checks that the run
takes with them passed too (sdc 34 of 34, constrained 26 of 26, exceptions 3
of 3). The verdict was SIGNOFF PARTIAL, as for any run with ``--only``.

This layout is not the release. Its hold buffers are over the bar, the scan
clock skew at the tree was over its limit, the shared parent and the spare
cells are not in, and no whole sign-off was run on it.

Plan for part 2
---------------

Ranked by what each needs, from the reports above.

1. Hold buffers, 1,840 against 1,000. The chunk_ram write data and the scan
   enable take most of the growth, and the first step is to find why, pin by
   pin, since the macro clocks' mean lead is unchanged. The macro clock leads
   (``flow/macro_clocks.tcl``) and the scan enable's buffering are the
   likely places. No RTL change.
2. The shared parent for the ten level gates and the scheduler's leaves
   (spread 65.6 ps against 20). It takes 38 to 43 ps of skew off the
   rate-model loop, the class that fails at the tree. Flow only.
3. The packetizer's byte count and the crossing's select kept in SLVT through
   repair, since repair took the byte count's cone from 21 of 22 SLVT cells to
   12 of 23. Flow only, within the 25% cap.
4. RTL, only if the loop still misses once 2 and 3 are in. The loop is
   all-SLVT already, so the precomputed threshold compare would be the next
   means. The crossing (+27.5 repaired, +68.6 placed) needs no change of the
   entry-end capture on these figures. No RTL change is planned.
5. The scan clock skew (100 ps at the tree) is judged again on the routed
   layout of part 2.

What was not run
----------------

The tables rest on estimated wires. No whole sign-off was run on the trial
layout, the own checks other than the clock report were not run on it, and
its power and IR drop were not measured. Paths through the register files use
their typical-only views and are estimates.

The first part of release 2.0
-----------------------------

Release 2.0 was made in two parts. The first put version 02 into the RTL and
brought the grade's specification, bench, constraints and sign-off
configuration, with the trial layout above. Main then still built the
version 02 layout at 1.125 GHz (``0467d1f``). The runs of that state:

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Result
   * - grade's locked limits, configuration and design JSON
     - ``signoff lock``; ``signoff/itchen_frl_1250.toml`` with
       ``design_1250.json``, written by ``scripts/grade_design.py``
     - LOCK PASS
   * - grade's lock, design and bench
     - ``signoff run signoff/itchen_frl_1250.toml --only lock,design,bench``
       on ``32a92c6``
     - PASS: lock 2 of 2, design 14 of 14, bench 20 of 20 at 0.7993 ns (runs
       114 s in all); ``chars_per_cycle`` 4.000 (payload 3.781) with the PHY
       at 1.398775 ns
   * - 1.125 GHz lock, design, bench, coverage and mutants with the grade's
       bench changes
     - ``signoff run signoff/itchen_frl.toml --only
       lock,design,bench,coverage,mutants`` on ``32a92c6``
     - PASS: bench 20 of 20 (runs 89 s), lines and branches 100%, mutants 30
       of 30 and 19 of 20; ``chars_per_cycle`` 4.000 (payload 3.778)
   * - whole sign-off of the 1.125 GHz configuration on the version 02 layout
     - ``signoff run signoff/itchen_frl.toml`` on ``0467d1f``
     - SIGNOFF FAIL: 30 checks passed, record failed (below); frozen, antenna
       and levels not applicable
   * - own checks on that layout
     - ``make own-checks`` on ``0467d1f``
     - all pass but the clock report: core skew 82.0 ps and scan_clk skew 82.0
       ps against 80
   * - grade's early sign-off on the trial placement
     - ``signoff run signoff/itchen_frl_1250.toml --early
       build/itchen_frl_1250/3_1_global.def`` on ``0467d1f``
     - SIGNOFF PARTIAL, 5 checks passed (lock, placement, constrained, sdc,
       exceptions)
   * - trial layout at 1.25 GHz
     - ``make BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 THREADS=8 final``,
       ``make worst-paths`` at three stages, ``runs/grade_1250_trial.rst``
     - every class positive after the tree's repair (worst +17.7 ps, estimated
       wires); sign-off slack, clocks and electrical of the grade on its
       routed layout pass, setup +51.1 ps, hold +4.0 ps; 1,840 hold buffers at
       the tree stage, over the plan's 1,000

``signoff/pending`` listed what ``make signoff`` missed on main's layout then,
each with its figure: the two record items below, the grade's setup on the
layout built for 1.125 GHz (-36.6 ps at 800 ps, 479 endpoints, from
``signoff run signoff/itchen_frl_1250.toml --only slack`` on ``0467d1f``;
release 2.0 builds one layout for both grades), and the own clock report's
82.0 ps of skew.

The record check of the whole run compares with the figures that 1.1 recorded
in ``runs/signoff.csv``: the excepted endpoints rose by 32 (16,370, the new
counter flops, as in 1.2) and the wire length by 3.5% (373,725 um against
361,180), both past its 2%. The record is rewritten only for a release.

The plan's estimate that the line-time fields would cover 58.3 us at 1.125
GHz and 52.4 us at 1.25 GHz does not hold for this design. The fields count
beats, and beats follow the link once the lane FIFOs are full (1.5 ns at 48G,
3.0 ns at 24G), so 65,535 beats are 98.3 us at 48G at either grade, and 720p24
and 720p25 fit both (Itchen-FRL design specification, section "Scheduler and
rate-buffer model"; integration notes, section "Line timing"). The bench's
``long_line`` test runs lines at the 65,535-beat limit at both grades.

Against its targets, main's version 02 layout at 1.125 GHz (``0467d1f``,
whole sign-off and own checks of that state) stood as follows, beside release
1.2 (record commit ``86eb09b`` and the own checks on the ECO layout of
``80aaa4f``), with 1.1's figure in brackets where it differs.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Main, version 02 (``0467d1f``)
     - Release 1.2 [1.1]
     - Source
   * - core clock, func48 at SS with 5% OCV
     - 888.9 ps, 5% in hand (44.4 ps)
     - setup slack +49.6 ps
     - +53.5 ps
     - sign-off slack
   * - 24G core clock, func24 at SS
     - 1777.8 ps
     - +370.8 ps
     - +344.3 ps
     - sign-off slack
   * - hold, every mode at FF (and SS, TT)
     - 0 ps, 4 ps in hand
     - +5.0 ps at FF, +21.4 ps at SS
     - +4.6 ps at FF, +22.2 ps at SS
     - sign-off slack
   * - shift at SS
     - 10 ns
     - setup +6.1 ns, hold +5.7 ps (FF)
     - setup +6.1 ns, hold +4.6 ps (FF)
     - sign-off slack
   * - core insertion, pin to flop through the mux
     - 380 ps
     - 300.1 ps (func48), 312.5 ps (func24)
     - 288.7 ps, 300.5 ps [287.6, 299.5]
     - own clock report
   * - phy_clk insertion
     - 350 ps
     - 180.1 ps
     - 174.5 ps
     - own clock report
   * - skew in each domain
     - 80 ps
     - core 82.0 ps (missed), dp 61.2, phy 51.3, ring 7.7; scan_clk 82.0 ps
       over all trees (missed); sign-off ``clock_skew_ns`` 68.3 ps
     - core 64.1 ps, dp 45.5, phy 64.5, ring 11.4; scan_clk 75.0 ps [core
       64.2, ring 9.4, scan_clk 76.2]; sign-off 42.9 ps
     - own clock report, sign-off clocks
   * - SLVT share of cells
     - 25%
     - 10.75%
     - 10.05% [10.07%]
     - own clock report
   * - static IR drop per rail
     - 3%
     - 1.29% (estimate)
     - VDD 1.29%, VSS 1.13% [1.12%] (estimate)
     - sign-off ir
   * - characters a core cycle, capacity run
     - at least 4.0
     - 4.000 (payload 3.778) with the exact-period bench of ``32a92c6``; 4.004
       at ``0467d1f``
     - 4.004 (payload 3.787), with the bench's core clock at 888 ps
     - bench, sign-off goal
   * - cells, planned about 50,000
     - 100,000 ceiling
     - 48,709 placed (no fill, tap, decap), 42,325 synthesized
     - 47,431 [47,234], 42,325 [41,609]
     - flow log, sign-off size
   * - die area at RTL freeze
     - 22,484 um^2
     - 22,483.5 um^2, 58.7%
     - 22,483.5 um^2 (core 168.48 x 129.60 um), 58.3% [58.2%]
     - sign-off, own clock report
   * - logic power at the 48G workload
     - 15.0 mW
     - 9.51 mW (58.32 mW in all)
     - 9.55 mW [9.54]
     - sign-off power
   * - hold buffers on register-file inputs, all
     - 300, 1,000
     - 559 (missed), 956
     - 485 (missed), 764: 1.1's 763 and the ECO's one delay cell
     - ``make analysis``
   * - core clock switch
     - 8 core_slow cycles, no phase under 444 ps
     - 4.25 cycles, 444.4 ps (RTL and final netlist)
     - 4.25 cycles, 444.4 ps
     - own mode-switch test
   * - control outputs known after reset
     - 0 unknown
     - 0 (RTL and final netlist)
     - 0
     - own four-state simulation
   * - scan shift through every chain
     - all 8 chains
     - 8 chains, 9,454 flops, no error
     - 9,454 [9,422]
     - own scan shift simulation
   * - coverage
     - 90% lines and branches
     - 100% and 100%, two unreachable branches excluded (``0467d1f`` and
       ``32a92c6``)
     - 100% and 100%, two unreachable branches excluded
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20 (``0467d1f`` and ``32a92c6``)
     - 30 of 30, 19 of 20
     - sign-off mutants
   * - hand-off views
     - equal to a rebuild
     - 10 of 10 equal (views of this layout, committed at ``0467d1f``); 48
       model arcs within 2 ps or 1%
     - 10 of 10; 48 arcs
     - sign-off rebuilt, own check-views
   * - DRC, LVS, routing
     - no violation
     - 0 markers judged, LVS clean, 0 router violations
     - the same
     - sign-off drc, lvs, routing

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power. The capacity figures of 1.2 and before
came from a bench whose core clock ran at 888 ps, since each half period was
rounded to 1 ps. The bench now keeps exact periods on average.
