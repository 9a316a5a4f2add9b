Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV
and the locked uncertainty, setup and hold in picoseconds, worst over the
modes unless a mode is named. Figures that rest on the typical-only macro
views are estimates. The record of each run gives its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um^2)
     - Record
   * - first placement, 8 slices
     - detailed placement, ideal clocks
     - +35.2 (func48)
     - 0
     - -8.2
     - not routed
     - not run
     - 11,710 cells and macros
     - ``first_placement.rst``
   * - first routed layout, 10 slices
     - GDS, whole sign-off
     - +59 (func48 SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0 after the M6 cap (77 before)
     - 22,427 die, 7,463 cells
     - ``first_signoff.rst``
   * - power grid over the chunk buffer
     - GDS, partial sign-off
     - +29 (func48 SS)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 22,427 die, 7,495 cells
     - ``power_grid.rst``
   * - rebuilt layout, whole sign-off
     - GDS, SIGNOFF PASS
     - +29.4 (func48 SS)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 22,484 die, 7,495 cells
     - ``signoff_pass.rst``
   * - ECO trial, global-route hold repair taken out
     - GDS, flow timer only
     - +7.0 after the ECO (func48 SS)
     - 0
     - +2.1 after (FF), -25.5 before
     - 0
     - not run
     - not recorded
     - ``eco.rst``
   * - closure rebuild of ``7b217bf``, release 1.0
     - GDS, SIGNOFF PASS, release run PASS
     - +50.3 (func48 SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 22,484 die, 7,432 cells
     - ``closure.rst``
   * - earlier macro clocks, trial
     - GDS, flow timer only
     - +29.3 (func48 SS)
     - 0
     - +4.2 (FF)
     - 0
     - not run
     - 7,463 cells
     - ``hold_buffers.rst``
   * - register clock gating and FF-judged macro lead, 1.1 RTL before the setup ECO (``708076d``)
     - GDS, whole sign-off FAIL (a fault patch no longer applied)
     - +43.3 (func48 SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 22,484 die, 7,115 cells
     - ``hold_buffers.rst``
   * - release 1.1, setup ECO (``0e854bf``)
     - GDS, SIGNOFF PASS with ``--record``, release run PASS (8 faults caught)
     - +53.5 (func48 SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 22,484 die, 7,115 cells, 58.35 mW
     - ``power.rst``, ``hold_buffers.rst``, ``ir_drop.rst``
   * - release 1.1 database with the bench of 1.2 (``3cafaa6``)
     - GDS, SIGNOFF PASS with ``--record``, release run PASS (8 faults caught)
     - +53.5 (func48 SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 22,484 die, 7,115 cells, 58.35 mW
     - ``open_items.rst``, "Mutant 97"
   * - version 02 ECO, first insert (window centred on every register read)
     - insert step failed in legalization (DPL-0036)
     - not timed
     - 
     - 
     - 
     - 
     - 505 rows of fill taken out
     - ``eco_event_counters.rst``
   * - version 02 ECO, change outputs not connected
     - GDS; partial sign-off FAIL (structure, 17 undriven D pins)
     - not judged
     - 
     - not judged
     - 0
     - not run
     - 196 cells added
     - ``eco_event_counters.rst``
   * - version 02 ECO, scan enable on an old buffer
     - GDS; partial sign-off FAIL (electrical, 31 pins over slew)
     - +53.5 (func48 SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 196 cells added, 580 nets rerouted
     - ``eco_event_counters.rst``
   * - release 1.2, version 02 ECO (``80aaa4f``)
     - GDS, SIGNOFF PASS with ``--record``, release run PASS (5 faults caught)
     - +53.5 (func48 SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 22,484 die, 7,142 cells, 197 added
     - ``eco_event_counters.rst``
   * - release 1.2 rebuilt from ``80aaa4f`` (with the bench patch) and ``d45de3e``
     - GDS and views; hashes and figures compared, no sign-off run
     - as recorded
     - 
     - as recorded
     - 
     - 
     - the same hashes both times
     - ``eco_event_counters.rst``
   * - version 02 in the RTL at 1.125 GHz (``0467d1f``)
     - GDS, whole sign-off FAIL on record only (30 passed); own clock report FAIL (core and scan_clk skew 82.0 ps)
     - +49.6 (func48 SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 22,484 die, 7,231 cells, 58.32 mW
     - ``grade_1250_trial.rst``, "The first part of release 2.0"
   * - trial at 1.25 GHz, version 02 (``0467d1f``)
     - placement and tree analysed; routed, sign-off slack, clocks, electrical PASS at 800 ps
     - -34.6 at the tree, +17.7 repaired (estimates); +51.1 routed (sign-off)
     - 0 repaired
     - +6.0 repaired, +4.0 routed (FF)
     - 0
     - 0
     - 7,345 cells at the tree stage, 1,840 hold buffers
     - ``grade_1250_trial.rst``
   * - testbench at the 1.25 GHz grade (``32a92c6``)
     - lock, design, bench, coverage and mutants PASS at 1.125 GHz; lock, design and bench PASS at 1.25 GHz
     - 
     - 
     - 
     - 
     - 
     - 4.000 characters a cycle at both grades
     - ``bench_grade_1250.rst``
   * - release 2.0 layout, built at 1.25 GHz (``053fdaf``)
     - GDS, whole sign-off of both grades
     - +48.2 at 800 ps, +134.4 at 888.9 ps (func48 SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 22,484 die, 7,368 cells, 992 hold buffers, 480 spare cells
     - ``grade_1250.rst``
   * - release run of 2.0 on a replaced machine (clean clone of ``9ce9aa4``)
     - GDS, ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS at both grades, every own check
     - +48.2 at 800 ps, +134.4 at 888.9 ps (func48 SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - the same final DEF (sha256 ``3105a148...``); mutant 8 survives at 1.25 GHz
     - ``grade_1250.rst``, "Release run on a replaced machine"
   * - 2.0 with the bench of 2.1 (``5e111fc``), bench, coverage and mutants only
     - RTL, both grades
     - 
     - 
     - 
     - 
     - 
     - mutants 30 of 30 and 19 of 20 at both grades; mutant 8 caught
     - ``eco_version_03.rst``, "Release 2.0 with the bench of 2.1"
   * - release 2.1, version 03 as a metal-only ECO on the 2.0 database (``1bb55b7``)
     - GDS, whole sign-off of both ECO configurations with ``--record``
     - +48.2 at 800 ps, +134.4 at 888.9 ps (func48 SS), as 2.0
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 7 nets rerouted on M1 to M3
     - ``eco_version_03.rst``
   * - release run of 2.1 (clean clone of ``40d426d`` placed where the lock is found)
     - GDS, ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS at both grades with lock judged, every own check
     - +48.2 at 800 ps, +134.4 at 888.9 ps (func48 SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - the same 2.0 and ECO DEFs (sha256 ``3105a148...``, ``7898291c...``); 187 minutes
     - ``eco_version_03.rst``, "Release run"
   * - compact derivative, first trial (settings of ``dfafae9``)
     - GDS, flow timer and ``make analysis``
     - +38.1 at 800 ps (func48 SS, flow)
     - 0
     - 0.0 (FF, flow)
     - 3,197 tracks first, 1 left after repair
     - 0 router violations
     - 19,148.1 die, 7,375.1 cells; 1,496 hold buffers
     - ``compact_derivative.rst``, "First trial"
   * - compact derivative, trials 2 to 5 (pins, tree windows, read mux region)
     - GDS, flow timer and ``make analysis``
     - +30.5, +29.1, +31.1, +10.1 (func48 SS, flow)
     - 0
     - +4.2, +3.4, +2.7, +2.9 (FF, flow)
     - 1 track left after repair
     - 0 router violations
     - 1,289, 1,140, 1,122 and 1,217 hold buffers; trial 4 taken
     - ``compact_derivative.rst``, "Closure steps"
   * - release 3.0, compact derivative, whole sign-off of both compact configurations with ``--record`` (``0ebcb04``)
     - GDS, SIGNOFF PASS at both grades, own checks
     - +38.9 at 800 ps, +125.1 at 888.9 ps (func48 SS)
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 19,148.1 die, 7,387.7 cells; 1,122 hold buffers
     - ``compact_derivative.rst``, "Sign-off"
   * - 2.0 database built again with the ``line_error`` change (``6a7b878``)
     - GDS, flow timer and ``make analysis``
     - +22.7 at 800 ps (func48 SS, flow)
     - 0
     - +5.3 (FF, flow)
     - 0
     - 0 router violations
     - 22,483.5 die, 7,436.2 cells; 1,557 hold buffers
     - ``ingest_mend.rst``, "Release 2.0 database, built again"
   * - block, tree trials and south-strip regions for the scheduler
     - tree stage, and one to GDS, in scratch folders
     - -124.5 and -100.1 at the tree stage, -81.0 final (func48 SS, flow)
     - 
     - 
     - 
     - 
     - 1,543 and 1,508 hold buffers at the tree stage (trees unchanged), 871 and 912 (regions); none taken
     - ``ingest_mend.rst``, "Hold buffers of the block"
   * - compact layout with the ``line_error`` change, tree windows of 76, 72 and 74 ps
     - GDS, ``signoff --only slack`` at 1.25 GHz, own clock report
     - +49.8, +51.3, +48.3 at 800 ps (func48 SS)
     - 0
     - +1.8, +6.2, +3.8 (FF)
     - 0
     - 0 router violations
     - 844, 1,220 and 925 hold buffers; skew of 80.3 and 82.1 ps at 76 ps; 74 ps taken
     - ``ingest_mend.rst``, "Compact layout, laid out again"
   * - release 3.0, compact layout with the ``line_error`` change, whole sign-off of both compact configurations with ``--record`` (``17b2450``)
     - GDS, SIGNOFF PASS at both grades, own checks
     - +48.3 at 800 ps, +134.5 at 888.9 ps (func48 SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 19,148.1 die, 7,328.1 cells; 925 hold buffers
     - ``ingest_mend.rst``, "Sign-off of the compact layout"
   * - release 2.2, version 03 ECO on the 2.0 database built again, whole sign-off of both ECO configurations with ``--record`` (layout of ``0257f17``)
     - GDS, SIGNOFF PASS at both grades; own clock report FAIL (level-gate spread 21.1 ps)
     - +25.1 at 800 ps, +111.3 at 888.9 ps (func48 SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 22,483.5 die, 0 cells added, 8 nets rerouted; 1,557 hold buffers
     - ``ingest_mend.rst``, "Sign-off of release 2.2"
   * - 2.0 database rebuilt from main's RTL without the ``line_error`` change (``46aba0c``)
     - GDS, own clock report and ``make hold-buffers`` on the ECO layout
     - +48.2 at 800 ps (func48 SS, sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 router violations
     - 22,483.5 die, 7,368.2 cells; DEF ``3105a148...`` as 2.1's; 992 hold buffers
     - ``version_03_mend.rst``, "The database"
   * - release 2.2, version 03 ECO with the ``line_error`` change on cluster c09, whole sign-off of both ECO configurations with ``--record`` (``ad8184f``)
     - GDS, SIGNOFF PASS at both grades, own checks
     - +48.2 at 800 ps, +134.4 at 888.9 ps (func48 SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 22,483.5 die, 0 cells added, 17 nets rerouted; 992 hold buffers
     - ``version_03_mend.rst``, "Sign-off"
   * - release run of 2.2 and 3.0 (clean clone of ``ad8184f`` placed where the lock is found)
     - GDS, ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS for all four configurations with lock and record judged, every own check
     - +48.2 and +48.3 at 800 ps, +134.4 and +134.5 at 888.9 ps (func48 SS, ECO and compact)
     - 0
     - +2.8 and +3.8 (FF)
     - 0
     - 0
     - the same 2.0, ECO and compact DEFs (``3105a148...``, ``0a0e8a8a...``, ``f696ac7b...``); 126 minutes
     - ``version_03_mend.rst``, "Release run"

One record gathers what stays open across the runs, with the cause of each:
``open_items.rst`` (Open items and weak points). The records of releases 1.1
and 1.2 also compare each release with the one before, in ``power.rst``
(section "Release 1.1 against 1.0") and ``eco_event_counters.rst`` (section
"Release 1.2 against 1.1").
