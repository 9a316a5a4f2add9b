Itchen-FRL
==========

Itchen-FRL is the DisplayPort-to-HDMI FRL compressed-stream transcoder of the
PCON bridge. It takes DSC-compressed video words from the DisplayPort receive
link layer, stores each slice's chunks in a pool of 16 register files, and
sends the same bytes out as fixed-size HDMI FRL packets with Reed-Solomon
parity, four characters a core cycle, on four lanes to the TX PHY. A register
ring sets the slice layout, the rates and a per-slice model of the sink's
rate buffer. The block is built in ASAP7 at SS with 5% OCV, hold also at FF,
in three modes (func48, func24, shift) on one layout, with ten slices tracked
at once.

Main hands off release 2.2: register map version 03, in which a write to
`APPLY` while an apply is pending is refused and `ID` reads version 03, and
in which a word or chunk start after the last line of a frame sets
`line_error`, as the interface's table asks. It is made as a change of the
metal masks alone on the routed database of main's RTL: five spare gates of
clusters c06 and c09 are connected by new wires on M1 to M3, no cell is
added, moved, removed or resized, and every layer from V3 up is that of the
database. Main's RTL is register map version 02, without the `line_error`
change, laid out with the constraints of the 1.25 GHz grade, in the outline
and with the pins of release 1.2, and `make final` rebuilds its database
byte for byte. The ECO in `eco/version_03` patches a copy of the RTL and
bench, both changes of version 03 among the patches, and edits a copy of that
database. Release 2.2 is release 2.1 with three spare gates more, so its
base layers and every layer from V3 up are 2.1's.

![layout](doc/layout.png)

The picture is the block's database under releases 2.1 and 2.2 (`make
picture`, the same at `ea29baf` and at `ad8184f`), whose cells and upper
layers the ECO keeps. The two windows of the change are drawn in
`doc/layout_eco_v03.png` (`make eco-picture`).

Release 3.0 adds a compact derivative beside the block for the cost-reduced
bridge, whose slot is at most 19,150 um^2 of die (the block's is 22,483.5
um^2). It is release 2.2's function, the version 03 RTL synthesized with the
block's own script, laid out a second time in a core of 155.088 x 119.61 um
(die 19,148.1 um^2, 61.9% starting utilization) with the 1.25 GHz grade's
constraints, and judged by two configurations of its own,
`itchen_frl_compact` and `itchen_frl_compact_1250`. The same flow scripts
build both layouts, each with its settings file in `flow/layouts`, and the
derivative's pins keep 2.1's names, layers, sides and order on its own
edges. Its first layout and closure are in the record [Compact
derivative](runs/compact_derivative.rst), and the layout with the
`line_error` change, which is release 3.0, in [Ingest mend: both layouts
made again](runs/ingest_mend.rst); its views are in `views/compact`.

Releases
--------

| Release | Rebuilt from | Sign-off record | Release run | Headline figures |
|---|---|---|---|---|
| 1.0 | `7b217bf` | `b804a58`: SIGNOFF PASS, 30 checks | on `b804a58`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +50.3 ps, hold +4.1 ps, 51,604 cells, 67.70 mW (18.89 mW logic), 3,009 hold buffers |
| 1.1 | `0e854bf` | `371c807`: SIGNOFF PASS, 30 checks | on `371c807`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +53.5 ps, hold +4.6 ps, 47,234 cells, 58.35 mW (9.54 mW logic), 763 hold buffers |
| 1.1, bench of 1.2 | `0e854bf` (same database) | `3cafaa6`: SIGNOFF PASS, 30 checks | on `3cafaa6`: SIGNOFF PASS, 31 checks, 8 faults caught | as 1.1; mutants 30 of 30 and 19 of 20, branches 100% with 2 excluded |
| 1.2 | `d45de3e` (the ECO flow of `80aaa4f` on the 1.1 database) | `86eb09b`: SIGNOFF PASS, 31 checks | on `f9300d3`, and on `4c31ed4` with `signoff/pending`: SIGNOFF PASS, 32 checks, 5 faults caught; own equivalence check open | setup +53.5 ps, hold +4.6 ps, 47,431 cells (197 added, 0 removed or moved), 58.36 mW (9.55 mW logic), 551 nets rerouted |
| 2.0 | `4fa53c3` | `4fa53c3`: both configurations, all checks passed but the stale pending rows (below) | on `4fa53c3` from a clean clone, with `--release`: SIGNOFF PASS at both grades, 31 checks each, 15 and 5 faults caught; every own check passed | 1.25 GHz: setup +48.2 ps, hold +2.8 ps, 10.20 mW logic; 1.125 GHz: setup +134.4 ps, 9.87 mW logic; 49,315 cells with 480 spares, 992 hold buffers |
| 2.0, bench of 2.1 | `4fa53c3` (same database) | `5e111fc`: bench, coverage and mutants of both configurations, `--only` | not run | as 2.0; mutants 30 of 30 and 19 of 20 at both grades, lines and branches 100% |
| 2.1 | `40d426d` (`make final`, then `make eco`) | `1bb55b7`: SIGNOFF PASS at both grades, 31 checks each | on `40d426d` from a clean clone, with `--release`: SIGNOFF PASS at both grades, 32 checks each (lock and record judged), 11 and 5 faults caught; every own check passed | as 2.0 at both grades; 0 cells added, removed, moved or resized, 7 nets rerouted, V3 and up unchanged |
| 2.2, first layout, on the 2.0 database built again with the `line_error` change in main's RTL (not released) | `0257f17` (`make final`, then `make eco`) | `0257f17`: SIGNOFF PASS at both grades, 31 checks each, 11 and 5 faults caught; every own check passed but the level-gate spread (21.1 ps) | not run | 1.25 GHz: setup +25.1 ps, hold +5.1 ps, 10.36 mW logic; 1.125 GHz: setup +111.3 ps, 10.01 mW logic; 50,437 cells, 1,557 hold buffers; 0 cells added, removed, moved or resized, 8 nets rerouted, V3 and up unchanged |
| 2.2 | `ad8184f` (`make final`, then `make eco`) | `ad8184f`: SIGNOFF PASS at both grades, 31 checks each, 11 and 5 faults caught; every own check passed | on `ad8184f` from a clean clone, with `--release` (`make signoff`, 126 min): SIGNOFF PASS at both grades, 32 checks each (lock and record judged), 11 and 5 faults caught; every own check passed | as 2.1 at both grades (1.25 GHz: setup +48.2 ps, hold +2.8 ps, 10.20 mW logic; 1.125 GHz: setup +134.4 ps, 9.87 mW logic); 49,315 cells, 992 hold buffers; 0 cells added, removed, moved or resized, 17 nets rerouted, V3 and up unchanged |
| 3.0, first layout, before the `line_error` change (not released) | `0ebcb04` (`make compact`) | `0ebcb04`: SIGNOFF PASS at both grades, 30 checks each, 9 and 7 faults caught, every own check passed | not run | 1.25 GHz: setup +38.9 ps, hold +1.2 ps; 1.125 GHz: setup +125.1 ps, hold +1.2 ps; die 19,148.1 um^2, 50,212 cells, 1,122 hold buffers |
| 3.0, compact derivative | `17b2450` (`make compact`) | `17b2450`: SIGNOFF PASS at both grades, 30 checks each, 9 and 7 faults caught, every own check passed | on `ad8184f` from a clean clone, with `--release` (the same `make signoff`): SIGNOFF PASS at both grades, 31 checks each (lock and record judged), 9 and 7 faults caught; every own check passed | 1.25 GHz: setup +48.3 ps, hold +3.8 ps; 1.125 GHz: setup +134.5 ps, hold +3.8 ps; die 19,148.1 um^2, 49,332 cells, 925 hold buffers |

Release 3.0, the compact derivative with the `line_error` change, passed
sign-off at both grades in the whole runs of both compact configurations
with `--record` at `17b2450`: 30 checks each, 9 and 7 faults caught, and
every own check on the compact layout passed in the same run (69 min). The
release run of `ad8184f` below rebuilt the same layout and gave SIGNOFF
PASS for both compact configurations, 31 checks each with lock and record
judged, and every own check passed (Ingest mend in version 03, section
"Release run").

Release 2.2 passed sign-off at both grades in the whole runs of both ECO
configurations with `--record` on the layout of `ad8184f`, side by side (35
and 36 min): 31 checks each, 11 and 5 faults caught, with 0 cells added,
removed, moved or resized, 17 nets rerouted and every layer from V3 up
unchanged against the 2.0 database, and every own check on the ECO layout
passed. The release run, `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of `ad8184f` placed where the lock is found, rebuilt the 2.0
DEF, the ECO DEF and the compact DEF with the same sha256 (`3105a148...`,
`0a0e8a8a...`, `f696ac7b...`) and gave SIGNOFF PASS for all four
configurations, 32 checks each for the ECO and 31 for the compact layout,
with lock and record judged, and every own check on both layouts passed, in
126 minutes. The mend and its runs are in the record [Ingest
mend in version 03](runs/version_03_mend.rst).

Release 2.1 was signed off before the `line_error` change. The whole runs of both ECO configurations with
`--record` at `1bb55b7` gave SIGNOFF PASS (31 checks each, 11 and 5 faults
caught, every own check passed on the ECO layout, in 2 h 50 min). The
release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
`40d426d` placed where the lock is found, rebuilt the 2.0 DEF and the ECO
DEF with the same sha256 (`3105a148...`, `7898291c...`) and gave SIGNOFF PASS
for both configurations, 32 checks each with lock and record judged, every
figure equal to the record's, and every own check passed, in 187 minutes
(Version 03 as a metal-only ECO, "Release run"). The bench of 2.1 adds a
test that catches sign-off's mutant 8 at both grades, and the 2.0
configurations were run again with it (row "2.0, bench of 2.1").

Release 2.0 is signed off. The whole runs with `--record` on `053fdaf`
passed every check but one stale pending row each, which were then removed,
and the release run from a clean clone of `4fa53c3`
gave SIGNOFF PASS for both configurations and every own check passed, and
the same run on a replaced build machine rebuilt the same final DEF with the
same figures (Closure at 1.25 GHz, sections "Sign-off", "Release run" and
"Release run on a replaced machine"). What 1.1 and 1.2 changed from the
release before is in Power of release 1.1, section "Release 1.1 against
1.0", and in Version 02 event counters, an ECO on the 1.1 database, section
"Release 1.2 against 1.1".

Targets and results
-------------------

Release 3.0 at each grade: the whole sign-off runs of both compact
configurations with `--record` at `17b2450` (`make signoff-compact
SIGNOFF_FLAGS=--record`), and the own checks on the compact layout in the
same run, in Ingest mend: both layouts made again. Release 2.2 at each
grade: the whole sign-off runs of both ECO configurations with `--record` on
the layout of `ad8184f`, `make eco-own-checks` and `make hold-buffers` on the
same layout, in Ingest mend in version 03.

| Target (specification) | Limit | 3.0 compact at 1.25 GHz | 3.0 compact at 1.125 GHz | 2.2 at 1.25 GHz | 2.2 at 1.125 GHz | Source |
|---|---|---|---|---|---|---|
| die | 19,150 um^2 for 3.0, 22,484 um^2 for 2.2 | 19,148.1 um^2 (157.248 x 121.77 um) | the same layout | 22,483.5 um^2 | the same | sign-off goal |
| placed utilization | 71% for 3.0, 70% for 2.2; starting utilization reported | 69.54% (61.9% at the start) | the same | 59.31% (52.6% at the start) | the same | own floorplan check, clock report |
| metal-only change | 2.2 only: no cell added, removed, moved or resized; V3 and up unchanged; at most 20 nets rerouted | not a metal-only change | | 0, 0, 0, 0; 0 changes from V3 up; 17 nets | the same | sign-off frozen and goals |
| own equivalence, final netlist against the version 03 RTL | an answer: equal | equal | the same netlist | equal (13 s) | the same netlist | `make compact-equivalence`, `make eco-equivalence` |
| core clock, func48 at SS with 5% OCV | 800 ps, or 888.9 ps | setup +48.3 ps | +134.5 ps | +48.2 ps | +134.4 ps | sign-off slack |
| 24G core clock, func24 at SS | 1600 ps, or 1777.8 ps | +306.4 ps | +348.2 ps | +304.1 ps | +316.4 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps | +3.8 ps at FF, +18.0 ps at SS | +3.8 ps at FF, +18.0 ps at SS | +2.8 ps at FF, +16.9 ps at SS | the same | sign-off slack |
| core insertion, both functional modes | 380 ps | 305.6 ps (func48), 318.4 ps (func24) | the same tree | 264.0 ps (func48), 277.3 ps (func24) | the same tree | own clock report at each grade |
| phy_clk insertion | 350 ps | 174.1 ps | the same | 176.2 ps | the same | own clock report |
| skew in each domain and scan_clk, register file clocks included | 80 ps | core 74.9, dp 76.8, phy 52.6, ring 8.3; scan_clk 79.6 over all trees | the same | core 64.3, dp 71.4, phy 66.8, ring 10.7; scan_clk 76.3 | the same | own clock report at each grade |
| level-gate spread, gate output to gate output | 20 ps | 5.2 ps (scheduler's registers 17.3 ps, not judged) | the same | 14.4 ps (scheduler's registers 19.2 ps, not judged) | the same | own clock report |
| SLVT share of cells | 25% | 15.60% | the same | 13.20% | the same | own clock report |
| static IR drop per rail | 3% | VDD 1.14%, VSS 1.30% (estimate) | VDD 1.14%, VSS 1.30% (estimate) | VDD 1.29%, VSS 1.07% (estimate) | the same | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.000 (payload 3.781) at 0.8 ns | 4.000 (payload 3.778) | 4.000 (payload 3.781) at 0.8 ns | 4.000 (payload 3.778) | sign-off bench and goal |
| logic power at the 48G workload | 15.0 mW | 10.07 mW (58.89 mW in all, estimate) | 9.75 mW (58.57 mW in all, estimate) | 10.20 mW (59.01 mW in all, estimate) | 9.87 mW (58.69 mW in all, estimate) | sign-off power |
| hold buffers, on register-file inputs | 1,000 in all; 300 on register-file inputs, reported | 925, 620 | the same layout | 992, 702 | the same layout | `make hold-buffers` |
| spare cells | 0.8% to 1.5% of logic cells, 30 um reach | 480 (0.98% of 48,852), 28.4 um | the same | 480 (0.98% of 48,835), 28.1 um; 5 used by the ECO | the same | own spare report |
| core clock switch, RTL and final netlist | 8 core_slow cycles; no phase under 400 ps (1.25 GHz) or 444 ps | 4.25 cycles, 400.0 ps | 4.25 cycles, 444.4 ps | 4.25 cycles, 400.0 ps | 4.25 cycles, 444.4 ps | own mode-switch test at each grade |
| pins | 3.0: 2.1's names, layers, sides and order; 2.2: release 1.2's pins | 257 pins, names, layers, sides and order as 2.1's | the same | 257 pins as in 1.2's LEF | the same | `make compact-lef-order`, `make lef-pins` |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | the same | 0 (RTL and final netlist) | the same | own four-state simulation |
| scan shift through every chain | all 8 chains | 9,454 flops, 40 spare flops outside the chains | the same | 9,454 flops, 40 spare flops outside the chains | the same | own scan shift simulation |
| cells | 100,000 ceiling | 49,332 placed cells with the 480 spares, 42,881 synthesized | the same | 49,315 placed cells with the 480 spares, 42,881 synthesized | the same | flow log, sign-off size |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | the same | sign-off coverage, mutants |
| hand-off views | equal to a rebuild | LEF and grade views equal (10 of 10); 48 arcs a grade within 0.8 ps | LEF and grade views equal (10 of 10) | LEF and grade views equal (10 of 10); 48 arcs a grade within 1.6 ps | the same | sign-off rebuilt, `make check-views` |
| DRC, LVS, routing | no violation | 0 markers, LVS clean, 0 router violations | 0 markers, LVS clean, 0 router violations | 0 markers, LVS clean, 0 router violations | the same | sign-off drc, lvs, routing |

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power. The own clock report of releases before
2.0 left the register files' write clocks out of its skew figures, because
the timer lists only read clocks among the register clock pins; its dp
figures then were too low.

What stays open
---------------

Release 2.2 is argued in the record [Ingest mend in version
03](runs/version_03_mend.rst) and release 3.0 in [Ingest mend: both layouts
made again](runs/ingest_mend.rst), in the section named:

- Release 3.0's scan_clk skew is 79.6 ps against 80, and its hold at FF is
  +3.8 ps ("Compact layout, laid out again").
- The own equivalence check gave no answer (exit 2), not a difference, on
  the two netlists with one half of the tracker's mend left out. It fails on
  them, but does not name the register that differs ("What failed or went
  unchecked").
- CI runs main's bench, which is version 02, so the four cases of the
  `line_error` change run only in the sign-off of the ECO and compact
  configurations ("What failed or went unchecked").
- Logic power at the 24G workload is not reported for either layout, because
  every configuration takes the 48G workload from the shared settings and
  none runs the 24G one.
- CI leaves out the early sign-off of `itchen_frl_compact` (see How to build
  and test).

The items below are carried from release 2.1. Each is argued, with its cause,
in the record [Open items and weak points](runs/open_items.rst), in the
section named.

- Register-file hold buffers stay over the target of 300 in every layout,
  because a macro clock pin's lead is bounded by the skew limit at SS while
  hold binds at FF ("Hold").
- The routed repair pads only ends that miss, since a wider margin costs
  buffers, so hold at FF stays within a few picoseconds of 0 ("Hold").
- The hold trace covers func48 only, not func24 ("Hold").
- P3 is met for the rate-model loop only, because keeping the other three
  cones' Vt through repair took 1,008 hold buffers ("Timing and clocks").
- The packetizer's byte count has no shared clock parent, since it met timing
  with 45 ps in hand ("Timing and clocks").
- The false path on scan flop D inputs in shift rests on the cells' function
  and the scan shift simulation, not a proof ("Timing and clocks").
- Mutant 97 survives: its extra loads of the derived layout registers write
  the values they hold, which is argued, not proved, to change nothing at the
  ports ("Mutant 97").
- The own mode-switch fault that only the 1.25 GHz bound catches is a
  bench-configuration fault, the 1.125 GHz phase bound given to the 1.25 GHz
  run ("Mutants and coverage").
- Two unreachable `else` branches are excluded from coverage, the inverted
  chunk_ram write clock is caught only by an own check, and one `long_line`
  check has never failed on a planted fault ("Mutants and coverage").
- The counters' saturation is checked only by the own check, because 65,535
  events run past sign-off's 25 s a run ("Testbench").
- A clear of `UNDERRUNS` in the cycle of an underrun is checked only loosely,
  because the ports can't place the 32-cycle event slot ("Testbench").
- The bench takes 89 s and 114 s against the 40 s that sign-off advises, the
  counter tests must lead the runs they share, and two gate-level runs were
  not made ("Testbench").
- Antenna is not applicable, since sign-off reports that the kit has no
  antenna rules ("Checks that sample or give no answer").
- The DRC deck ran on 51 of the die's 252 windows, as sign-off samples them
  ("Checks that sample or give no answer").
- 64 register next states of the Reed-Solomon parity rest on 64 random runs in
  sign-off's RTL check, not a proof ("Checks that sample or give no answer").
- The own equivalence check of release 1.2's ECO netlist gave no answer, most
  likely because the patched synthesis's hints do not match the 1.1 netlist,
  which no run has settled ("Checks that sample or give no answer").
- The ECO's LEF lists the supply pins first, where 2.0's lists them last,
  since its database is read from the DEF; pins and shapes are the same
  (Version 03 as a metal-only ECO, "What failed or went unchecked").
- Power at 24G and in shift was not run, and slices 8 and 9 keep their account
  gates open ("Power").

How to build and test
---------------------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench and mutant checks, the grade's lock, design and bench, the flow through global placement with its constraint, grid and floorplan checks, the equivalence of that netlist to the RTL, and the early sign-off of both configurations on the placed DEF; in a third lane the lock of all six configurations and the compact derivative through global placement with its checks, its equivalence to the version 03 RTL and the early sign-off of `itchen_frl_compact_1250` |
| `make` | synthesis, floorplan, pins, scan, placement, spare cells, clock tree, routing and the GDS, with the 1.25 GHz grade's constraints, a database and DEF saved after each stage, every stage on eight threads |
| `make handoff` | the hand-off views: GDS, LEF, netlist and SPEF, and for each grade the Liberty of each mode at the slow and fast corners and a standalone SDC of each mode; `make views` copies the text views into `views/` and `views/grade_1125`, `views/grade_1250` |
| `make own-checks` | the project's own checks on the final layout: mode switch, clock report and model arcs at both grades, then four-state reset, scan shift, macro clocks, the counters' saturation, the pins against release 1.2 (`make lef-pins`) and the spare cells (`make spare-report`) |
| `make analysis` | the exception, worst-path and hold-buffer tables of the final layout (`make class-cones` and `make hold-trace` apart); `ANALYSIS_DB` names another database, and `ANALYSIS_PLACED=1` (with `ANALYSIS_TREE=1` once the tree is built) times one from before routing on estimated wires |
| `make design_1250.json` | the grade's design JSON, from `design.json` |
| `make eco` | release 2.2: the version 03 patches applied to a copy, the patched synthesis, and the metal-only ECO on a copy of the 2.0 database, with its DEF, database, netlist and GDS in `build/eco_version_03`; `make eco-handoff`, `eco-views`, `eco-own-checks` and `eco-picture` as for 2.0 |
| `make compact` | release 3.0's layout: the version 03 netlist, synthesized from the ECO's patched copy with the block's script, laid out with the settings of `flow/layouts/compact.tcl` in `build/compact`; `make compact-handoff`, `compact-views` (into `views/compact`), `compact-own-checks`, `compact-equivalence` and `compact-picture` as for the block, and `make compact-do-RULE` runs any rule of the flow or the own checks on it |
| `make compact-pins` | the derivative's pin commands (`flow/layouts/compact_pins.tcl`), generated from 2.1's LEF and the settings; `make compact-pins-check` fails if the committed file differs |
| `make signoff` | both layouts from a clean checkout: release 2.2 (the 2.0 database, the ECO, its views, each ECO configuration and the own checks on the ECO layout), then release 3.0 (the compact layout, its views, each compact configuration and its own checks), every configuration one after the other (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-eco`, `make signoff-compact` | release 2.2 alone, or release 3.0 alone |
| `make signoff-2.0` | the same for release 2.0, with its two configurations on the 2.0 database |

Each release is rebuilt at the commit of its row: 3.0 by `make compact`
(the patched sources, their synthesis and the compact layout, about 5
minutes in the runs of Ingest mend: both layouts made again), 2.2 and 2.1 by
`make final` and then `make eco` (about 5 minutes, and 1 minute more), 2.0 by `make final` (every stage runs
on eight threads), 1.0 and 1.1 by `make THREADS=8 final`
(about 4 minutes), and 1.2 by `make THREADS=8 final` and then `make
THREADS=8 eco` (about 1.5 minutes more) at `d45de3e`, for the reason given
in Version 02 event counters, an ECO on the 1.1 database, section "Rebuilt
from its commit". Every stage is deterministic at a fixed thread count. The
first layout of 2.2, which was not released, is rebuilt by `make final` and
`make eco` at `a8ecc7e`. Its change table stays in
`eco/version_03/changes_mended_rtl.txt`, outside the build, and ran there as
`changes.txt`. The repository carries no tags.

Each release has two configurations, one for each grade, which judge the
same layout, GDS and netlist. CI runs three lanes side by side. The first
runs sign-off's lock, design, bench, coverage and mutant checks of the 1.125
GHz configuration. The second runs, in order, the grade's lock, design and
bench with the check that every design JSON is current, the block's flow
through global placement, its equivalence to the RTL, and the early sign-off
of both grades. The third runs the lock of all six configurations, the
compact derivative through global placement with its floorplan, spare and
generated-pin checks, its placed netlist against the version 03 RTL, and the
early sign-off of `itchen_frl_compact_1250`, the grade it is laid out for.
Where the clone does not stand beside the lock, the lock step says for each
configuration that it was not compared. CI leaves out the layouts past global
placement, the grade's coverage and mutants, the ECO, the early sign-off of
`itchen_frl_compact` (the same placed DEF as the 1.25 GHz one, whose constraints
are the tighter), the compact configurations' RTL checks (the same version 03
RTL and bench as the ECO's), and sign-off's gate-level, layout and timing
checks. A fresh clone of `5299c41` with an empty HOME passed its 10 steps in 345 s (the function step taking 299 s); its lock step reported each configuration as not compared, since the clone stood apart from the lock.

The machine's `signoff` command is the project's sign-off and must be
installed; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools that each step uses, and their versions, are
listed in [tools/README.rst](tools/README.rst).

Documents
---------

- [Itchen-FRL design specification](doc/specification.rst): the design, its
  clocking, resets, floorplan and budgets.
- [Itchen-FRL interface](doc/interface.rst): ports, formats, register map and
  the outcome of every request that can meet another.
- [Itchen-FRL design review](doc/design_review.rst): the review findings and
  what covers each.
- [Itchen-FRL integration notes](doc/integration.rst): what the chip must
  provide, and the firmware sequences.
- [Runs](runs/index.rst): the runs table and the record of each run, with
  [Open items and weak points](runs/open_items.rst).
