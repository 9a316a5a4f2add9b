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

Main builds release 2.0: register map version 02, with the event counters of
release 1.2, from its RTL, laid out once with the constraints of the 1.25 GHz
grade and signed off against the limits of both grades, 1.125 GHz and
1.25 GHz, in the outline and with the pins of release 1.2, and with 480 spare
cells. The figures below come from the layout of commit `053fdaf` (record
commit `4fa53c3`), which a clean checkout rebuilds byte for byte with `make
final`.

![layout](doc/layout.png)

The picture is the release 2.0 layout (`make picture` at `4fa53c3`).

Releases
--------

| Release | Rebuilt from | Sign-off record | Release run | Headline figures |
|---|---|---|---|---|
| 1.0 | `7b217bf` | `b804a58`: SIGNOFF PASS, 30 checks | on `b804a58`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +50.3 ps, hold +4.1 ps, 51,604 cells, 67.70 mW (18.89 mW logic), 3,009 hold buffers |
| 1.1 | `0e854bf` | `371c807`: SIGNOFF PASS, 30 checks | on `371c807`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +53.5 ps, hold +4.6 ps, 47,234 cells, 58.35 mW (9.54 mW logic), 763 hold buffers |
| 1.1, bench of 1.2 | `0e854bf` (same database) | `3cafaa6`: SIGNOFF PASS, 30 checks | on `3cafaa6`: SIGNOFF PASS, 31 checks, 8 faults caught | as 1.1; mutants 30 of 30 and 19 of 20, branches 100% with 2 excluded |
| 1.2 | `d45de3e` (the ECO flow of `80aaa4f` on the 1.1 database) | `86eb09b`: SIGNOFF PASS, 31 checks | on `f9300d3`, and on `4c31ed4` with `signoff/pending`: SIGNOFF PASS, 32 checks, 5 faults caught; own equivalence check open | setup +53.5 ps, hold +4.6 ps, 47,431 cells (197 added, 0 removed or moved), 58.36 mW (9.55 mW logic), 551 nets rerouted |
| 2.0 | `4fa53c3` | `4fa53c3`: both configurations, all checks passed but the stale pending rows (below) | on `4fa53c3` from a clean clone, with `--release`: SIGNOFF PASS at both grades, 31 checks each, 15 and 5 faults caught; every own check passed | 1.25 GHz: setup +48.2 ps, hold +2.8 ps, 10.20 mW logic; 1.125 GHz: setup +134.4 ps, 9.87 mW logic; 49,315 cells with 480 spares, 992 hold buffers |

The repository carries no tags. Release 2.0 is rebuilt by `make final` at
its commit (every stage runs on eight threads). Releases 1.0 and 1.1 are
rebuilt by checking out the commit named and running `make THREADS=8 final`
(about 4 minutes),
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
at `d45de3e`, and `runs/eco_event_counters.rst` is their record. The outline
has not changed since RTL freeze. The version 02 layout of `0467d1f` had let
the pin placer move 238 of the 255 signal pins along their edges; release 2.0
places every pin where release 1.2's LEF has it.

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

Release 2.0
-----------

One layout, built with the 1.25 GHz grade's constraints, is judged by
`signoff/itchen_frl.toml` against the 1.125 GHz limits and by
`signoff/itchen_frl_1250.toml` against the grade's. Both configurations
include `signoff/itchen_frl.common.toml`, so they read the same database,
netlist and GDS, and the constraints take the grade from `SPEED_GRADE`. The
closure is recorded in `runs/grade_1250.rst`: the shared parent of the level
gates, setup repair on failing paths only, the macro clock windows of each
tree, the scan legs' window, the pins of release 1.2 and the spare cells. No
class of path failed at any stage, so the RTL is as at `59909a7`.

The whole run of each configuration with `--record` (on `053fdaf`, 107
minutes with the own checks) passed every check but one stale pending row
each, which were then removed. The release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of `4fa53c3` (112 minutes),
rebuilt the layout with the same final DEF hash and gave **SIGNOFF PASS** for
both configurations: 31 checks passed each (frozen, antenna and levels not
applicable), record 17 of 17, faults 15 of 15 at 1.125 GHz and 5 of 5 at
1.25 GHz. Every own check passed on that build: the mode switch, clock
report and model arcs at both grades, the four-state reset on RTL and
netlist, the scan shift, the macro clocks, the counters' saturation, the
pins against release 1.2 and the spare cells. Release 2.0 is signed off; what
stays open below are targets reported rather than met in full, and weaknesses
carried from earlier releases.

The build machine was replaced after `9ce9aa4`. The same release run from a
clean clone of `9ce9aa4` on the new machine (173 minutes, with a CI run
beside it for its first 21 minutes) rebuilt the same final DEF and gave
SIGNOFF PASS at both grades with the same figures, and every own check
passed. Its clone stood where sign-off finds no lock, so lock was not
applicable there (30 checks passed each); `signoff run --only lock` passed
for both configurations on the checkout of `9ce9aa4`. Its mutant figures are
in the table below; `runs/grade_1250.rst`, "Release run on a replaced
machine", has the run.

Targets and results
-------------------

Release 2.0 at each grade (sign-off of `053fdaf`'s layout, own checks on the
same), against release 1.2 (record commit `86eb09b`, with 1.1's figure in
brackets where it differs).

| Target (specification) | Limit | 2.0 at 1.25 GHz | 2.0 at 1.125 GHz | Release 1.2 [1.1] | Source |
|---|---|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 800 ps, or 888.9 ps | setup +48.2 ps | +134.4 ps | +53.5 ps at 888.9 ps | sign-off slack |
| 24G core clock, func24 at SS | 1600 ps, or 1777.8 ps | +304.1 ps | +316.4 ps | +344.3 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps | +2.8 ps at FF, +16.9 ps at SS | the same | +4.6 ps at FF, +22.2 ps at SS | sign-off slack |
| core insertion, both functional modes | 380 ps | 264.0 ps (func48), 277.3 ps (func24) | the same tree | 288.7 ps, 300.5 ps | own clock report at each grade |
| phy_clk insertion | 350 ps | 176.2 ps | the same | 174.5 ps | own clock report |
| skew in each domain and scan_clk, register file clocks included | 80 ps | core 64.3, dp 71.4, phy 66.8, ring 10.7; scan_clk 76.3 over all trees, 72.3 in one tree at most | the same | core 64.1, dp 45.5 (read clocks only), phy 64.5; scan_clk 75.0 | own clock report at each grade |
| level-gate spread, gate output to gate output | 20 ps | 14.4 ps (scheduler's registers 19.2 ps, not judged) | the same | no shared parent | own clock report |
| SLVT share of cells | 25% | 13.20% | the same | 10.05% [10.07%] | own clock report |
| static IR drop per rail | 3% | VDD 1.29%, VSS 1.07% (estimate) | the same | 1.29%, 1.13% | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.000 (payload 3.781) at 0.7993 ns | 4.000 (payload 3.778) | 4.004, bench clock at 888 ps | sign-off bench and goal |
| logic power at the 48G workload | 15.0 mW | 10.20 mW (59.01 mW in all, estimate) | 9.87 mW (58.69 mW) | 9.55 mW [9.54] | sign-off power, `make power-table` |
| hold buffers, on register-file inputs | 1,000 in all; 300 on register-file inputs, reported | 992, 702 | the same layout | 764, 485 | `make hold-buffers` |
| spare cells | 0.8% to 1.5% of logic cells, 30 um reach | 480 (0.98% of 48,835), 28.1 um | the same | none | own spare report |
| core clock switch, RTL and final netlist | 8 core_slow cycles; no phase under 400 ps (1.25 GHz) or 444 ps | 4.25 cycles, 6.80 ns, 400.0 ps | 4.25 cycles, 7.55 ns, 444.4 ps | 4.25 cycles, 444.4 ps | own mode-switch test at each grade |
| outline and pins | die 22,484 um^2, release 1.2's pins | 22,483.5 um^2, 257 pins as in 1.2's LEF | the same | the same | sign-off goal, `make lef-pins` |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | the same | 0 | own four-state simulation |
| scan shift through every chain | all 8 chains | 9,454 flops, 40 spare flops outside the chains | the same | 9,454 [9,422] | own scan shift simulation |
| cells | 100,000 ceiling | 49,315 placed logic cells with the 480 spares, 42,542 synthesized | the same | 47,431, 42,325 | flow log, sign-off size |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30 (mutant 8 survives), 19 of 20 | 100% lines and branches; 30 of 30, 19 of 20 | the same | sign-off coverage, mutants (release run on `9ce9aa4`) |
| hand-off views | equal to a rebuild | LEF and grade views equal; 48 arcs within 2 ps or 1% | the same | 10 of 10; 48 arcs | sign-off rebuilt, `make check-views` |
| DRC, LVS, routing | no violation | 0 markers, LVS clean, 0 router violations | the same | the same | sign-off drc, lvs, routing |

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power. The own clock report of releases before
2.0 left the register files' write clocks out of its skew figures, because
the timer lists only read clocks among the register clock pins; its dp
figures then were too low.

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

- The layout keeps SLVT through repair on the rate-model loop's cone, but the
  setup repair after the hold cells took the packetizer's byte count, the
  entry-end crossing and the Reed-Solomon cones from 37.1%, 34.2% and 14.0%
  SLVT to 33.7%, 31.1% and 4.8%. Keeping their Vt as well gave 1,008 hold
  buffers, over the bar of 1,000, so it was not taken
  (`runs/grade_1250.rst`, section "Vt through repair"). Every class ends
  with more than 44 ps in hand at 800 ps.
- Hold buffers stand at 992 against the bar of 1,000, so little is in hand.
- The packetizer's byte count got no shared clock parent of its own.
- Register-file hold buffers are 702 against the target of 300 (485 in 1.1,
  2,294 in 1.0), most of them one delay cell on each write data pin of 13
  chunk_ram banks. The lead of a macro clock pin over its launch registers is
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
- Sign-off's mutant 8 survives at 1.25 GHz: the clock into rate model 5's
  fraction gate inverted, so that model's drain leads by one core cycle. The
  1.125 GHz configuration catches it (`counters_traffic,rate_model`, two
  threshold errors of slice 5), and a copy planted by hand fails that run at
  1.125 GHz and passes it and 11 other runs of the locked bench at 1.25 GHz
  (`runs/grade_1250.rst`, "Release run on a replaced machine"). The locked
  bench has no test that sees it at the grade's clocks. Earlier versions of
  this README said that the grade's configuration runs no coverage or
  mutants, which was wrong: sign-off runs both in every whole run of either
  configuration.
- Slices 8 and 9, unused by the workload, keep their account gates open most
  of the time, since the gate opens for any slice beyond `slices_per_line`.
- The own mode-switch fault at 1.25 GHz that only that grade's bound can
  catch is a bench-configuration fault (the 1.125 GHz phase bound given to
  the 1.25 GHz run); no design fault fails one grade's bound and passes the
  other's.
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
| `make` | synthesis, floorplan, pins, scan, placement, spare cells, clock tree, routing and the GDS, with the 1.25 GHz grade's constraints, a database and DEF saved after each stage, every stage on eight threads |
| `make handoff` | the hand-off views: GDS, LEF, netlist and SPEF, and for each grade the Liberty of each mode at the slow and fast corners and a standalone SDC of each mode; `make views` copies the text views into `views/` and `views/grade_1125`, `views/grade_1250` |
| `make own-checks` | the project's own checks on the final layout: mode switch, clock report and model arcs at both grades, then four-state reset, scan shift, macro clocks, the counters' saturation, the pins against release 1.2 (`make lef-pins`) and the spare cells (`make spare-report`) |
| `make analysis` | the exception, worst-path and hold-buffer tables of the final layout (`make class-cones` and `make hold-trace` apart); `ANALYSIS_DB` names another database, and `ANALYSIS_PLACED=1` (with `ANALYSIS_TREE=1` once the tree is built) times one from before routing on estimated wires |
| `make design_1250.json` | the grade's design JSON, from `design.json` |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command with each configuration, one after the other, and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |

The two configurations judge the same layout, GDS and netlist. CI leaves out
the layout past global placement, the grade's coverage and mutants, and
sign-off's coverage, gate-level, layout and timing checks of either
configuration. CI runs the 1.125 GHz configuration's function step beside
the other five, which run in order. On the replaced build machine a CI run
on a fresh clone of `3589c78` with an empty HOME, alone on the machine,
passed its 6 steps in 706 s (11 min 46 s): function 525 s beside
grade-function 131 s, flow 53 s, equivalence 24 s, early 273 s and
grade-early 225 s. The same steps one after another had taken 1,082 s there
on `9ce9aa4`.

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
  layout at 1.25 GHz, [runs/bench_grade_1250.rst](runs/bench_grade_1250.rst)
  that of the testbench at the grade's clocks, and
  [runs/grade_1250.rst](runs/grade_1250.rst) that of the release 2.0 layout.
