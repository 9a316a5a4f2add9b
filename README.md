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

Main builds register map version 02, with the event counters of release 1.2,
from its RTL, at the 1.125 GHz grade. Release 2.0 is in preparation: one
layout signed off at 1.125 GHz and at a new 1.25 GHz grade, in the same
outline with the same pins, and with spare cells. This state is its first
part: version 02 in the RTL, the grade's specification, bench, constraints
and sign-off configuration, and a trial layout at 1.25 GHz. Release 2.0 is
not closed, and no figure below is a 2.0 result.

![layout](doc/layout.png)

The picture is the version 02 layout at 1.125 GHz that main builds (commit
`0467d1f`, `make THREADS=8 final`).

Releases
--------

| Release | Rebuilt from | Sign-off record | Release run | Headline figures |
|---|---|---|---|---|
| 1.0 | `7b217bf` | `b804a58`: SIGNOFF PASS, 30 checks | on `b804a58`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +50.3 ps, hold +4.1 ps, 51,604 cells, 67.70 mW (18.89 mW logic), 3,009 hold buffers |
| 1.1 | `0e854bf` | `371c807`: SIGNOFF PASS, 30 checks | on `371c807`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +53.5 ps, hold +4.6 ps, 47,234 cells, 58.35 mW (9.54 mW logic), 763 hold buffers |
| 1.1, bench of 1.2 | `0e854bf` (same database) | `3cafaa6`: SIGNOFF PASS, 30 checks | on `3cafaa6`: SIGNOFF PASS, 31 checks, 8 faults caught | as 1.1; mutants 30 of 30 and 19 of 20, branches 100% with 2 excluded |
| 1.2 | `d45de3e` (the ECO flow of `80aaa4f` on the 1.1 database) | `86eb09b`: SIGNOFF PASS, 31 checks | on `f9300d3`, and on `4c31ed4` with `signoff/pending`: SIGNOFF PASS, 32 checks, 5 faults caught; own equivalence check open | setup +53.5 ps, hold +4.6 ps, 47,431 cells (197 added, 0 removed or moved), 58.36 mW (9.55 mW logic), 551 nets rerouted |

The repository carries no tags. Releases 1.0 and 1.1 are rebuilt by checking
out the commit named and running `make THREADS=8 final` (about 4 minutes),
and 1.2 by `make THREADS=8 final` and then `make THREADS=8 eco` (about 1.5
minutes more) at `d45de3e`. Every stage is deterministic at a fixed thread
count. `80aaa4f`, where the ECO flow was finished, lacks the bench patch that
its make include applies, so `make eco` stops there. Release 1.2 was rebuilt
from `80aaa4f` with that file added and again from `d45de3e`: the DEF,
netlist, patched synthesis and GDS (its dates set aside) have the same hashes
both times, and the ten views equal those committed with 1.2
(`runs/eco_event_counters.rst`, section "Rebuilt from its commit").

Version 02 in the RTL
---------------------

The RTL changed twice after its freeze at `4df2b51`: the register clock gates
of 1.1 (`bc1f690`), made for the power table of 1.0, and version 02, whose
reason is release 1.2. The RTL patch of 1.2 now stands in
`rtl/itchen_ring.sv` and `rtl/itchen_frl_pkg.sv`, and its bench and model
patch in `tb/` and `model/`. The ECO's patches, change module, flow, make
include, sign-off configuration and views left main at `41cb59e`; they stand
at `d45de3e`, and `runs/eco_event_counters.rst` is their record. The outline,
pins and pin order have not changed since RTL freeze.

Release 1.2
-----------

Version 02 adds `DROPPED_LINES` (06) and `UNDERRUNS` (07) to the register
ring: 16-bit counters of the events that set the `overflow` and `underrun`
flags, saturating at `FFFF`, cleared by a write or the ring reset, and `ID`
reads version 02 (Itchen-FRL interface, sections "Register map" and "Event
counters"). Nothing changes at the pins.

Release 1.2 made it the way a late change is made to a block already handed
off: a functional ECO on the routed 1.1 database, with the RTL and bench
changes as patches applied to a copy and a sign-off configuration of its own
with a `[frozen]` table. The whole run with `--record` on the ECO layout
(record commit `86eb09b`) gave **SIGNOFF PASS**: 31 checks passed, with
frozen, equiv against the patched synthesis, rtl against the patched RTL, 6
of 6 goals and 5 of 5 faults, and the `--release` run on `f9300d3` gave
SIGNOFF PASS, 32 checks. The own checks passed on the same layout, except the
own equivalence check of the ECO's final netlist against the patched RTL,
which gave no answer (exit 2) in three tries. Release 1.2 is therefore not
signed off in full. One more run traced it in this state: the eight
unpartnered registers are an unread byte of the aligner, unpartnered in the
passing 1.1 check too, and the check's hints from the patched synthesis did
not reach a netlist that the 1.1 synthesis made. No run has settled it, so the
row stands (`runs/eco_event_counters.rst`, section "The own equivalence
check, traced").

| ECO target | Limit | Result | Source |
|---|---|---|---|
| start cells moved | 0 | 0 | sign-off frozen |
| logic cells added | 400 | 197 (194 of the change, leaf buffer, scan-enable buffer, one delay cell) | sign-off frozen, ECO log |
| logic cells removed | 50 | 0 (0 resized) | sign-off frozen |
| nets rerouted | 2,000 | 551 (the ECO routed 247; the router redrew neighbours' wires for the rest) | sign-off frozen |
| fill, counted apart | | 3,557 cells taken out of rows 90 to 111, 2,724 put back | ECO log |
| ECO netlist against the patched synthesis and RTL | equal | equal (equiv; rtl with 64 points on random runs, as 1.1) | sign-off equiv, rtl |

What 1.2 changed from 1.1
-------------------------

| Figure | 1.1 | 1.2 | Source |
|---|---|---|---|
| `ID` version | 01 | 02 | bench, `counters_map` |
| placed logic cells, cell area | 47,234, 7,115.0 um^2 | 47,431, 7,141.6 um^2 | ECO log, sign-off placement |
| synthesized cells (patched RTL) | 41,609 | 42,325 | sign-off size |
| flops of the ring clock (scan chain 6), all flops in chains | 1,097, 9,422 | 1,129, 9,454 | own scan shift simulation |
| ring clock insertion, skew | 174.0 ps, 9.4 ps | 176.4 ps, 11.4 ps | own clock report |
| core insertion func48, func24 | 287.6 ps, 299.5 ps | 288.7 ps, 300.5 ps | own clock report |
| scan_clk skew over all trees | 76.2 ps | 75.0 ps | own clock report |
| setup func48 SS, hold FF | +53.5 ps, +4.6 ps | +53.5 ps, +4.6 ps | sign-off slack |
| total power, logic share | 58.35 mW, 9.54 mW | 58.36 mW, 9.55 mW | sign-off power |

Release 1.1 is release 1.0 with register clock gating, a macro clock lead
judged at FF and a setup ECO. Its layout was rebuilt from the committed files
of `0e854bf`; the whole sign-off with `--record` gave **SIGNOFF PASS** (30
checks passed; frozen, antenna, levels and record not applicable), and the
own checks passed on the same layout.

What 1.1 changed from 1.0
-------------------------

| Figure | 1.0 | 1.1 | Source |
|---|---|---|---|
| logic power at the 48G workload (total less the macros' share) | 18.89 mW | 9.54 mW | sign-off power, `runs/power.rst` |
| total power, macros' share (estimate) | 67.70 mW, 48.81 mW | 58.35 mW, 48.81 mW | sign-off power |
| flops behind register clock gates | 0 | 6,646 of 9,436, 137 gates | `runs/power.rst` |
| hold buffers, on register-file inputs | 3,009, 2,294 | 763, 485 | `make analysis`, `runs/hold_buffers.rst` |
| placed cells, cell area | 51,604, 7,431.9 um^2 | 47,234, 7,115.0 um^2 | sign-off placement |
| synthesized cells | 43,914 | 41,609 | sign-off size |
| setup, func48 SS | +50.3 ps | +53.5 ps | sign-off slack |
| hold at FF, every mode | +4.1 ps | +4.6 ps | sign-off slack |
| static IR drop, VDD and VSS (estimate) | 1.47%, 1.26% | 1.29%, 1.12% | sign-off ir, `runs/ir_drop.rst` |

Release 2.0, first part
-----------------------

| Item | Run | Result |
|---|---|---|
| grade's locked limits, configuration and design JSON | `signoff lock`; `signoff/itchen_frl_1250.toml` with `design_1250.json`, written by `scripts/grade_design.py` | LOCK PASS |
| grade's lock, design and bench | `signoff run signoff/itchen_frl_1250.toml --only lock,design,bench` on `32a92c6` | PASS: lock 2 of 2, design 14 of 14, bench 20 of 20 at 0.7993 ns (runs 114 s in all); `chars_per_cycle` 4.000 (payload 3.781) with the PHY at 1.398775 ns |
| 1.125 GHz lock, design, bench, coverage and mutants with the grade's bench changes | `signoff run signoff/itchen_frl.toml --only lock,design,bench,coverage,mutants` on `32a92c6` | PASS: bench 20 of 20 (runs 89 s), lines and branches 100%, mutants 30 of 30 and 19 of 20; `chars_per_cycle` 4.000 (payload 3.778) |
| whole sign-off of the 1.125 GHz configuration on the version 02 layout ("however dirty") | `signoff run signoff/itchen_frl.toml` on `0467d1f` | SIGNOFF FAIL: 30 checks passed, record failed (below); frozen, antenna and levels not applicable |
| own checks on that layout | `make own-checks` on `0467d1f` | all pass but the clock report: core skew 82.0 ps and scan_clk skew 82.0 ps against 80 |
| grade's early sign-off on the trial placement | `signoff run signoff/itchen_frl_1250.toml --early build/itchen_frl_1250/3_1_global.def` on `0467d1f` | SIGNOFF PARTIAL, 5 checks passed (lock, placement, constrained, sdc, exceptions) |
| trial layout at 1.25 GHz | `make BUILD=build/itchen_frl_1250 SPEED_GRADE=1250 THREADS=8 final`, `make worst-paths` at three stages, `runs/grade_1250_trial.rst` | every class positive after the tree's repair (worst +17.7 ps, estimated wires); sign-off slack, clocks and electrical of the grade on its routed layout pass, setup +51.1 ps, hold +4.0 ps; 1,840 hold buffers at the tree stage, over the plan's 1,000 |

`signoff/pending` lists what `make signoff` misses on main's layout, each
with its figure: the two record items below, the grade's setup on the layout
built for 1.125 GHz (-36.6 ps at 800 ps, 479 endpoints, from `signoff run
signoff/itchen_frl_1250.toml --only slack` on `0467d1f`; release 2.0 builds
one layout for both grades), and the own clock report's 82.0 ps of skew.

The record check of the whole run compares with the figures that 1.1 recorded
in `runs/signoff.csv`: the excepted endpoints rose by 32 (16,370, the new
counter flops, as in 1.2) and the wire length by 3.5% (373,725 um against
361,180), both past its 2%. The record is rewritten only for a release.

The plan's estimate that the line-time fields would cover 58.3 us at 1.125
GHz and 52.4 us at 1.25 GHz does not hold for this design. The fields count
beats, and beats follow the link once the lane FIFOs are full (1.5 ns at 48G,
3.0 ns at 24G), so 65,535 beats are 98.3 us at 48G at either grade, and 720p24
and 720p25 fit both (Itchen-FRL design specification, section "Scheduler and
rate-buffer model"; integration notes, section "Line timing"). The bench's `long_line`
test runs lines at the 65,535-beat limit at both grades.

Targets and results
-------------------

Two columns of results: main's version 02 layout at 1.125 GHz (commit
`0467d1f`, whole sign-off and own checks of this state), and the last release,
1.2 (record commit `86eb09b` and the own checks on the ECO layout of
`80aaa4f`), with 1.1's figure in brackets where it differs.

| Target (specification) | Limit | Main, version 02 (`0467d1f`) | Release 1.2 [1.1] | Source |
|---|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 888.9 ps, 5% in hand (44.4 ps) | setup slack +49.6 ps | +53.5 ps | sign-off slack |
| 24G core clock, func24 at SS | 1777.8 ps | +370.8 ps | +344.3 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps, 4 ps in hand | +5.0 ps at FF, +21.4 ps at SS | +4.6 ps at FF, +22.2 ps at SS | sign-off slack |
| shift at SS | 10 ns | setup +6.1 ns, hold +5.7 ps (FF) | setup +6.1 ns, hold +4.6 ps (FF) | sign-off slack |
| core insertion, pin to flop through the mux | 380 ps | 300.1 ps (func48), 312.5 ps (func24) | 288.7 ps, 300.5 ps [287.6, 299.5] | own clock report |
| phy_clk insertion | 350 ps | 180.1 ps | 174.5 ps | own clock report |
| skew in each domain | 80 ps | core 82.0 ps (missed), dp 61.2, phy 51.3, ring 7.7; scan_clk 82.0 ps over all trees (missed); sign-off `clock_skew_ns` 68.3 ps | core 64.1 ps, dp 45.5, phy 64.5, ring 11.4; scan_clk 75.0 ps [core 64.2, ring 9.4, scan_clk 76.2]; sign-off 42.9 ps | own clock report, sign-off clocks |
| SLVT share of cells | 25% | 10.75% | 10.05% [10.07%] | own clock report |
| static IR drop per rail | 3% | 1.29% (estimate) | VDD 1.29%, VSS 1.13% [1.12%] (estimate) | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.000 (payload 3.778) with the exact-period bench of `32a92c6`; 4.004 at `0467d1f` | 4.004 (payload 3.787), with the bench's core clock at 888 ps | bench, sign-off goal |
| cells, planned about 50,000 | 100,000 ceiling | 48,709 placed (no fill, tap, decap), 42,325 synthesized | 47,431 [47,234], 42,325 [41,609] | flow log, sign-off size |
| die area at RTL freeze | 22,484 um^2 | 22,483.5 um^2, 58.7% | 22,483.5 um^2 (core 168.48 x 129.60 um), 58.3% [58.2%] | sign-off, own clock report |
| logic power at the 48G workload | 15.0 mW | 9.51 mW (58.32 mW in all) | 9.55 mW [9.54] | sign-off power |
| hold buffers on register-file inputs, all | 300, 1,000 | 559 (missed), 956 | 485 (missed), 764: 1.1's 763 and the ECO's one delay cell | `make analysis` |
| core clock switch | 8 core_slow cycles, no phase under 444 ps | 4.25 cycles, 444.4 ps (RTL and final netlist) | 4.25 cycles, 444.4 ps | own mode-switch test |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | 0 | own four-state simulation |
| scan shift through every chain | all 8 chains | 8 chains, 9,454 flops, no error | 9,454 [9,422] | own scan shift simulation |
| coverage | 90% lines and branches | 100% and 100%, two unreachable branches excluded (`0467d1f` and `32a92c6`) | 100% and 100%, two unreachable branches excluded | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (`0467d1f` and `32a92c6`) | 30 of 30, 19 of 20 | sign-off mutants |
| hand-off views | equal to a rebuild | 10 of 10 equal (views of this layout, committed at `0467d1f`); 48 model arcs within 2 ps or 1% | 10 of 10; 48 arcs | sign-off rebuilt, own check-views |
| DRC, LVS, routing | no violation | 0 markers judged, LVS clean, 0 router violations | the same | sign-off drc, lvs, routing |

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power. The capacity figures of 1.2 and before
came from a bench whose core clock ran at 888 ps, since each half period was
rounded to 1 ps; the bench now keeps exact periods on average.

Mutant 97
---------

Sign-off's mutant 97 holds `layout_settled` at 1 in
`rtl/itchen_ingest_config.sv`, so the clock gate of the derived layout
registers (`chunk_words`, `last_line`, `region_limit`, 146 flops) stays open.
The derived registers are computed from the layout registers, which load only
in a dp_clk cycle after `layout_load` was high. Take an edge t at which the
layout registers load:

- at t+1 both designs load the derived registers from the new layout, with
  `region_limit` still using the old `chunk_words`;
- at t+2 both load them again, now with the new `chunk_words`;
- from t+3 until the next layout load, the real design holds them, while the
  mutant reloads them in every cycle from the same layout registers and the
  same `chunk_words`, so each reload writes the value already held;
- at the next load edge the mutant's extra load again reads the old layout,
  which is the value held.

Every reset holds `layout_load` high, so this holds from the third dp_clk edge
after the first reset, long before the ingest takes a word. With `scan_en`
high both gates are open and the two designs load on the same edges. The
mutant differs only from a start with no reset at all, which no port behaviour
depends on. No own check sees it; only the power figure would rise a little,
as the 146 flops are clocked in every cycle, as in 1.0. It stays listed as a
survivor.

What stays open or is known weak:

- Release 2.0 is not closed. The trial at 1.25 GHz met timing after repair,
  but its hold repair took 1,840 buffers at the tree stage against the plan's
  1,000, the shared parent of the rate models' level gates is not built
  (spread 65.6 ps against a goal of 20), and the spare cells are not in. The
  plan for the second part is in `runs/grade_1250_trial.rst`.
- The version 02 layout at 1.125 GHz misses the own clock report's 80 ps
  skew in the core (82.0 ps, from a register file's early read clock to a
  read address register) and for scan_clk over all trees (82.0 ps). Sign-off's
  clocks check passes (68.3 ps by its measure). The 1.1 layout had 64.1 ps.
- The whole run on that layout fails only its record, which holds 1.1's
  figures (see above).
- Register-file hold buffers were 485 against the target of 300 in 1.1
  (2,294 in 1.0). The lead of a macro clock pin over its launch registers is
  bounded by the 80 ps skew limit at SS, while hold binds at FF, where a delay
  buffer gives half its SS delay. Five attempts are recorded in
  `runs/hold_buffers.rst`.
- Mutant 97 (`layout_settled` stuck at 1 in `rtl/itchen_ingest_config.sv`)
  survives, and is argued to change nothing at the ports; see "Mutant 97"
  above.
- The two `else` branches of the 1.1 gating logic
  (`rtl/itchen_rate_model.sv`, `rtl/itchen_slice_reader.sv`) are excluded from
  coverage as unreachable: each register group's clock gate is enabled by
  exactly the conditions of its `if`, so with `scan_en` low the `else` never
  runs. The exclusion matches the source line, so the taken arm on that line
  is left out with it.
- The counters' saturation is reached only by the own check `make
  counter-saturation` (65,535 events take 27 s and 218 s in Verilator, beyond
  sign-off's 25 s a run), and on the netlist only through equivalence.
- A clear of `UNDERRUNS` in the cycle of an underrun is checked only as 0 or
  1 followed by one more count, since an underrun's step waits for a
  free-running 32-cycle slot that the ports can't place. A fault that loses
  that event is not caught; the same fault on `DROPPED_LINES` is.
- Each counter test must lead the existing test it shares a run with: after
  `rate_model` or `resets` the bench's own record of past underruns or its
  watchdog is not reset for it. Sign-off takes at most 12 runs, so the counter
  tests share them.
- The bench's runs take 89 s at 1.125 GHz and 114 s at 1.25 GHz in all in Verilator, over the 40 s that
  sign-off advises, which makes gatesim and mutants slow.
- The check in `long_line` that a slice sends no packet before its decode
  starts has never been seen to fail on a planted fault, only once on a bench
  defect during its writing.
- The own equivalence check of release 1.2's ECO netlist has no answer (see
  "Release 1.2").
- Slices 8 and 9, unused by the workload, keep their account gates open most
  of the time, since the gate opens for any slice beyond `slices_per_line`.
- The inverted chunk_ram write-clock input is caught only by the own check
  `make macro-clocks`, since sign-off's bench may not reach inside the design.
- Gate-level simulation of the seeds run with seed 5 and of the combined
  four-state run `workload48,rate_model,seeds` was not done.
- Antenna is not applicable: sign-off reports that the kit has no antenna
  rules. The DRC deck ran on 51 of the die's 252 windows, as sign-off samples
  them.
- 64 of the register next states in sign-off's RTL check (the Reed-Solomon
  parity) rest on 64 random runs of 20,000 cycles rather than a proof.
- The false path on scan flop D inputs in shift is justified by the cells'
  function and the scan shift simulation, not by a formal proof.
- Power at the 24G workload and in shift was not run.

How to build and test
---------------------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench and mutant checks, the grade's lock, design and bench, the flow through global placement with its constraint, grid and floorplan checks, the equivalence of that netlist to the RTL, and the early sign-off of both configurations on the placed DEF |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing and the GDS at 1.125 GHz, a database and DEF saved after each stage |
| `make BUILD=build/itchen_frl_1250 SPEED_GRADE=1250` | the same flow with the 1.25 GHz grade's constraints, in its own folder |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for each mode at the slow and fast corners, netlist, SPEF and a standalone SDC for each mode; `make views` copies the text views into `views/` |
| `make own-checks` | the project's own checks on the final layout: mode switch, four-state reset, scan shift, macro clocks, clock report, the model arcs and the counters' saturation |
| `make analysis` | the exception, worst-path and hold-buffer tables of the final layout; `ANALYSIS_DB` names another database, and `ANALYSIS_PLACED=1` (with `ANALYSIS_TREE=1` once the tree is built) times one from before routing on estimated wires |
| `make design_1250.json` | the grade's design JSON, from `design.json` |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command with each configuration, one after the other, and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |

The grade's configuration, `signoff/itchen_frl_1250.toml`, judges the same
layout, GDS and netlist as `signoff/itchen_frl.toml`; both include
`signoff/itchen_frl.common.toml`, and the constraints take the grade from
`SPEED_GRADE`. Until release 2.0 closes the grade, `make signoff` builds the
1.125 GHz layout, which the grade's configuration is expected to fail on
setup at 800 ps (the trial's layout at 1.25 GHz is built apart). CI leaves out the layout past global placement,
the grade's coverage and mutants, and sign-off's coverage, gate-level, layout
and timing checks of either configuration. A CI run on a fresh clone of
`61e04a1` with an empty HOME passed its 6 steps in 754 s: function 345 s,
grade-function 79 s, flow 26 s, equivalence 11 s, early 154 s and
grade-early 139 s.

The machine's `signoff` command is the project's sign-off and must be
installed; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools that each step uses, and their versions, are
listed in [tools/README.rst](tools/README.rst).

Documents
---------

- [doc/specification.rst](doc/specification.rst): the design, its clocking,
  resets, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, register map and the
  outcome of every request that can meet another.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each.
- [doc/integration.rst](doc/integration.rst): what the chip must provide, and
  the firmware sequences.
- [runs/index.rst](runs/index.rst): the runs table and the record of each run;
  [runs/eco_event_counters.rst](runs/eco_event_counters.rst) is the record of
  the version 02 ECO of release 1.2, and
  [runs/grade_1250_trial.rst](runs/grade_1250_trial.rst) that of the trial
  layout at 1.25 GHz, and [runs/bench_grade_1250.rst](runs/bench_grade_1250.rst)
  that of the testbench at the grade's clocks.
