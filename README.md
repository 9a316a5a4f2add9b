Itchen-FRL
==========

Itchen-FRL is the DisplayPort-to-HDMI FRL compressed-stream transcoder of the
PCON bridge. It takes DSC-compressed video words from the DisplayPort receive
link layer, stores each slice's chunks in a pool of 16 register files, and
sends the same bytes out as fixed-size HDMI FRL packets with Reed-Solomon
parity, four characters a core cycle, on four lanes to the TX PHY. A register
ring sets the slice layout, the rates and a per-slice model of the sink's
rate buffer. The block is built in ASAP7 for 1.125 GHz at SS with 5% OCV,
hold also at FF, in three modes (func48, func24, shift) on one layout, with
ten slices tracked at once. Release 1.2 adds two event counters to the ring,
register map version 02, as a functional ECO on the routed database of 1.1.

![layout](doc/layout.png)

Releases
--------

| Release | Layout built from | Sign-off record | Release run | Headline figures |
|---|---|---|---|---|
| 1.0 | `7b217bf` | `b804a58`: SIGNOFF PASS, 30 checks | on `b804a58`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +50.3 ps, hold +4.1 ps, 51,604 cells, 67.70 mW (18.89 mW logic), 3,009 hold buffers |
| 1.1 | `0e854bf` | `371c807`: SIGNOFF PASS, 30 checks | on `371c807`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +53.5 ps, hold +4.6 ps, 47,234 cells, 58.35 mW (9.54 mW logic), 763 hold buffers |
| 1.1, bench of 1.2 | `0e854bf` (same database) | `3cafaa6`: SIGNOFF PASS, 30 checks | on `3cafaa6`: SIGNOFF PASS, 31 checks, 8 faults caught | as 1.1; mutants 30 of 30 and 19 of 20, branches 100% with 2 excluded |
| 1.2 | ECO `80aaa4f` on the 1.1 database | `86eb09b`: SIGNOFF PASS, 31 checks | on `f9300d3`, and on `4c31ed4` with `signoff/pending`: SIGNOFF PASS, 32 checks, 5 faults caught; own equivalence check open | setup +53.5 ps, hold +4.6 ps, 47,431 cells (197 added, 0 removed or moved), 58.36 mW (9.55 mW logic), 551 nets rerouted |

The repository carries no tags. A release is rebuilt by checking out the
commit of its layout and running `make final` (about 5 minutes on 8
threads), and 1.2 by `make eco` on top (about 3 minutes more); every stage is
deterministic at a fixed thread count (`THREADS=8`). The RTL has changed once
since its freeze at `4df2b51`: the register clock gates of 1.1 (`bc1f690`),
made for the power table of 1.0 (`runs/baseline_1_0.rst`). Version 02 leaves
`rtl/` as it is and stands as a patch in `eco/event_counters/`. The outline
has not changed since RTL freeze.

Release 1.2
-----------

Version 02 adds `DROPPED_LINES` (06) and `UNDERRUNS` (07) to the register
ring: 16-bit counters of the events that set the `overflow` and `underrun`
flags, saturating at `FFFF`, cleared by a write or the ring reset, and `ID`
reads version 02 (Itchen-FRL interface, sections "Register map" and "Event
counters"). Nothing changes at the pins, and no port arc of the timing
models moves by more than 2.2 ps (Itchen-FRL integration notes, section
"Version 02").

It was made the way a late change is made to a block already handed off. The
1.1 RTL, bench, scripts and layout stay as they are, and `make final` still
rebuilds the 1.1 database. `eco/event_counters/` holds the RTL patch, the
bench and model patch, and the change module: only the logic that version 02
adds, written at the points that change (the counters, the decode of 00, 06
and 07, and new terms OR'ed in ahead of the read data and acceptance
registers). `make eco` applies the patches to a copy, synthesizes the patched
RTL with the block's own script (the reference for equivalence), and runs
`flow/eco_event_counters.tcl` on the 1.1 database: the change's 194 cells, a
leaf buffer and a scan-enable buffer go into a 40 um window of 22 rows beside
the ring's read data registers with every start cell locked, the 32 new flops
join scan chain 6, the new nets are routed, every end under target in every
mode and corner is repaired (one delay cell), and fill goes back into the
window. `runs/eco_event_counters.rst` is the record, with a picture of the
window.

The ECO has its own sign-off configuration, `signoff/itchen_frl_eco.toml`,
which includes the same locked limits. Its reference netlist is the patched
synthesis, its bench and model are the patched copies, and its `[frozen]`
table starts from the 1.1 layout and keeps ports, pins, pin order, outline
and placement. The whole run with `--record` on the ECO layout of `80aaa4f`
(record commit `86eb09b`) gave **SIGNOFF PASS**: 31 checks passed (antenna,
levels and record not applicable), with frozen, equiv against the patched
synthesis, rtl against the patched RTL, 6 of 6 goals and 5 of 5 faults. The
own checks passed on the same layout (`make eco-own-checks`: mode switch on
the patched RTL and the ECO netlist, four-state reset on both, scan shift
through every chain at its new length, macro clocks, clock report, model
arcs, and the counters' saturation). The own equivalence check of the ECO's
final netlist against the patched RTL gave no answer (exit 2) in three tries,
and stands in `signoff/pending` (see below). Release 1.2 is therefore not
signed off in full: the command gives SIGNOFF PASS and every other own check
passes. The
`--release` run on `f9300d3` gave SIGNOFF PASS, 32 checks, with 5 of 5 faults
caught and the record within 2%. The 1.1 layout, with the bench of this
release, passed its own whole run again (`3cafaa6`), and its `--release` run
on the same commit (31 checks, 8 of 8 faults).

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

Targets and results
-------------------

Figures of release 1.2, from the whole sign-off run with `--record` of the
ECO configuration (`86eb09b`) and the own checks (`make eco-own-checks`) on
the ECO layout of `80aaa4f`. Where 1.1 differs, its figure from the run of
`3cafaa6` follows in brackets.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 888.9 ps, 5% in hand (44.4 ps) | setup slack +53.5 ps | sign-off slack |
| 24G core clock, func24 at SS | 1777.8 ps | setup slack +344.3 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps, 4 ps in hand | +4.6 ps worst at FF (a scan hop into `bank[6]`, as in 1.1), +22.2 ps at SS | sign-off slack |
| shift at SS | 10 ns | setup +6.1 ns, hold +4.6 ps (FF) | sign-off slack |
| core insertion, pin to flop through the mux | 380 ps | 288.7 ps (func48), 300.5 ps (func24) [287.6, 299.5] | own clock report |
| phy_clk insertion | 350 ps | 174.5 ps | own clock report |
| skew in each domain | 80 ps | core 64.1 ps, dp 45.5, phy 64.5, ring 11.4; scan_clk 75.0 ps over all trees [core 64.2, ring 9.4, scan_clk 76.2]; sign-off `clock_skew_ns` 42.9 ps | own clock report, sign-off clocks |
| SLVT share of cells | 25% | 10.05% [10.07%] | own clock report |
| static IR drop per rail | 3% | VDD 1.29%, VSS 1.13% [1.12%] (estimate: typical macro views) | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.004 (payload 3.787) | bench, sign-off goal |
| cells, planned about 50,000 | 100,000 ceiling | 47,431 placed (no fill, tap, decap) [47,234], 42,325 synthesized [41,609] | sign-off placement, size |
| die area at RTL freeze | 22,484 um^2 | 22,483.5 um^2 (core 168.48 x 129.60 um), 58.3% final [58.2%] | sign-off, own clock report |
| logic power at the 48G workload | 15.0 mW | 9.55 mW [9.54] | sign-off power |
| hold buffers on register-file inputs, all | 300, 1,000 | 485 (missed), 764: 1.1's 763 and the ECO's one delay cell; `make analysis` was not run again on the ECO layout | `make analysis` on 1.1, ECO log |
| core clock switch | 8 core_slow cycles, no phase under 444 ps | 4.25 cycles, 444.4 ps (patched RTL and ECO netlist) | own mode-switch test |
| control outputs known after reset | 0 unknown | 0 (patched RTL and ECO netlist) | own four-state simulation |
| scan shift through every chain | all 8 chains | 8 chains, 9,454 flops [9,422], no error | own scan shift simulation |
| coverage | 90% lines and branches | 100% and 100%, two unreachable branches excluded [100%, 100%; 1.1 as released: 99.5%] | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 [30 of 30, 19 of 20; 1.1 as released: 18 of 20] | sign-off mutants |
| hand-off views | equal to a rebuild | 10 of 10 equal; 48 model arcs within 2 ps or 1% | sign-off rebuilt, own check-views |
| DRC, LVS, routing | no violation | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power.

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

- Register-file hold buffers: 485 against the target of 300 (2,294 in 1.0).
  The lead of a macro clock pin over its launch registers is bounded by the
  80 ps skew limit at SS, while hold binds at FF, where a delay buffer gives
  half its SS delay. Four chunk_ram write ports and the lane_ram write data
  still take one delay cell a pin. Five attempts are recorded in
  `runs/hold_buffers.rst`; by its model, 10 ps more lead would leave about 250.
- The macro pins' arrivals at the tree step read earlier than routed, so the
  skew windows that bound the lead are conservative (routed skew 64.2 ps in
  the core, 45.5 ps in dp); scan_clk over all trees in shift is 76.2 ps, the
  closest to its 80 ps limit.
- Mutant 97 (`layout_settled` stuck at 1 in `rtl/itchen_ingest_config.sv`)
  survives, and is argued to change nothing at the ports; see "Mutant 97"
  below. Mutant 108 (a rate model's `lines_left` compared against 0) is now
  caught by the run `frame_length`.
- The two `else` branches of the 1.1 gating logic
  (`rtl/itchen_rate_model.sv` line 84, `rtl/itchen_slice_reader.sv` line 152)
  are excluded from coverage as unreachable: each register group's clock gate
  is enabled by exactly the conditions of its `if`, so with `scan_en` low the
  `else` never runs. The exclusion matches the source line, so the taken arm
  on that line is left out with it (lines 1,025 of 1,025, branches 404 of
  404).
- The counters' saturation is reached only by the own check `make
  eco-check-counter-saturation` (65,535 events take 27 s and 218 s in
  Verilator, beyond sign-off's 25 s a run), and on the netlist only through
  the equivalence to the patched RTL.
- A clear of `UNDERRUNS` in the cycle of an underrun is checked only as 0 or
  1 followed by one more count, since an underrun's step waits for a
  free-running 32-cycle slot that the ports can't place. A fault that loses
  that event is not caught; the same fault on `DROPPED_LINES` is.
- Each counter run of the ECO bench must lead the existing test it shares a
  run with: after `rate_model` or `resets` the bench's own record of past
  underruns or its watchdog is not reset for it. Sign-off takes at most 12
  runs, so the counter runs share them.
- The ECO bench's runs take 81 to 94 s in all in Verilator, over the 40 s that
  sign-off advises, which makes gatesim and mutants slow.
- The own equivalence check (`make eco-equivalence`) on the ECO's final
  netlist against the patched RTL ended without an answer (exit 2, "no
  relation between the registers was found", 13 minutes). Two more tries
  gave the same: with the four resets named, and with the 1.1 synthesis's
  hints in place of the patched synthesis's. The diagnosis names the chunk
  buffer's macro pins and eight golden registers without a partner, far from
  the change. The same check proves the 1.1 final netlist equal to the 1.1
  RTL in about a minute, so the cause lies in the pairing of the patched
  golden with a netlist that 1.1's synthesis made; it was not traced further.
  Sign-off's equiv (against the patched synthesis) and rtl (against the
  patched RTL) both pass, and `make signoff` reports the own check as
  failed.
- The `[frozen]` table of the ECO lists no fill under `except`: sign-off's
  frozen check compares logic cells alone and sees no change of fill, and an
  `except` name that matches no change fails. The fill taken out and put back
  is counted in `runs/eco_event_counters.rst`, by row.
- Slices 8 and 9, unused by the workload, keep their account gates open most
  of the time, since the gate opens for any slice beyond `slices_per_line`.
- 97 hold buffers sit between the lanes' pair and write data registers,
  whose gated branches arrive apart at FF.
- The inverted chunk_ram write-clock input is caught only by the own check
  `make macro-clocks`, since sign-off's bench may not reach inside the design.
- The seeds run with seed 5 and a combined four-state run of
  `workload48,rate_model,seeds` with seed 1 now end and pass. The bench waits
  only for slices that are not held for good, checks that held ones send
  nothing and that `drained` stays low, then releases them. The combined run
  had a different cause, a model that called a kept line broken. Gate-level
  simulation of these two runs was not done.
- Antenna is not applicable: sign-off reports that the kit has no antenna
  rules. The DRC deck ran on 51 of the die's 252 windows, as sign-off samples
  them.
- 64 of 9,476 register next states in sign-off's RTL check (the
  Reed-Solomon parity) rest on 64 random runs of 20,000 cycles rather than a
  proof.
- The false path on scan flop D inputs in shift is justified by the cells'
  function and the scan shift simulation, not by a formal proof.
- Power at the 24G workload and in shift was not run.

How to build and test
---------------------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench and mutant checks, the lock, design and bench of the version 02 configuration on the patched copy, the flow through global placement with its constraint, grid and floorplan checks, the equivalence of that netlist to the RTL, and the early sign-off on the placed DEF |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing and the GDS, a database and DEF saved after each stage |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for each mode at the slow and fast corners, netlist, SPEF and a standalone SDC for each mode; `make views` copies the text views into `views/` |
| `make own-checks` | the project's own checks on the final layout: mode switch, four-state reset, scan shift, macro clocks, clock report and the model arcs |
| `make analysis` | the exception, worst-path and hold-buffer tables of the final layout |
| `make eco` | version 02: the patched copy, its synthesis, the change module, and the ECO steps `insert`, `route` and `finish` on the 1.1 database, each saving a database, then the GDS |
| `make eco-handoff`, `make eco-views` | the hand-off views of version 02; `eco-views` copies the text views into `views/v02/` |
| `make eco-own-checks` | the own checks on the ECO layout and the patched RTL and bench, with the counters' saturation runs and the own equivalence check of the ECO netlist |
| `make signoff` | everything from a clean checkout to GDS and the views, for 1.1 and then for the ECO on its database, and the sign-off command and the own checks on both (`SIGNOFF_FLAGS=--release` for the release bars) |

CI leaves out the layout past global placement, the ECO's synthesis and
layout, the mutants of the version 02 configuration, and sign-off's coverage,
gate-level, layout and timing checks of either configuration; `make signoff`
runs them, outside CI.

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
  the version 02 ECO.
