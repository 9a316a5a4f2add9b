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
ten slices tracked at once.

![layout](doc/layout.png)

Releases
--------

| Release | Layout built from | Sign-off record | Release run | Headline figures |
|---|---|---|---|---|
| 1.0 | `7b217bf` | `b804a58`: SIGNOFF PASS, 30 checks | on `b804a58`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +50.3 ps, hold +4.1 ps, 51,604 cells, 67.70 mW (18.89 mW logic), 3,009 hold buffers |
| 1.1 | `0e854bf` | `371c807`: SIGNOFF PASS, 30 checks | on `371c807`: SIGNOFF PASS, 31 checks, 8 faults caught | setup +53.5 ps, hold +4.6 ps, 47,234 cells, 58.35 mW (9.54 mW logic), 763 hold buffers |

The repository carries no tags. A release is rebuilt by checking out the
commit of its layout and running `make final` (about 5 minutes on 8
threads); every stage is deterministic at a fixed thread count
(`THREADS=8`). The RTL has changed once since its freeze at `4df2b51`: the
register clock gates of 1.1 (`bc1f690`), made for the power table of 1.0
(`runs/baseline_1_0.rst`). The outline has not changed since RTL freeze.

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

Figures of release 1.1, from the sign-off run with `--record` and the own
checks on the layout of `0e854bf`.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 888.9 ps, 5% in hand (44.4 ps) | setup slack +53.5 ps | sign-off slack |
| 24G core clock, func24 at SS | 1777.8 ps | setup slack +344.3 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps, 4 ps in hand | +4.6 ps worst (FF, a scan hop into `bank[6]`), +22.2 ps at SS | sign-off slack |
| shift at SS | 10 ns | setup +6.1 ns, hold +4.6 ps (FF) | sign-off slack |
| core insertion, pin to flop through the mux | 380 ps | 287.6 ps (func48), 299.5 ps (func24) | own clock report, final layout |
| phy_clk insertion | 350 ps | 174.5 ps | own clock report |
| skew in each domain | 80 ps | core 64.2 ps, dp 45.5, phy 64.5, ring 9.4; scan_clk 76.2 ps over all trees; sign-off `clock_skew_ns` 43.0 ps | own clock report, sign-off clocks |
| SLVT share of cells | 25% | 10.07% | own clock report |
| static IR drop per rail | 3% | VDD 1.29%, VSS 1.12% (estimate: typical macro views) | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.004 (payload 3.787) | bench, sign-off goal |
| cells, planned about 50,000 | 100,000 ceiling | 47,234 placed (no fill, tap, decap), 41,609 synthesized | sign-off placement, size |
| die area at RTL freeze | 22,484 um^2 | 22,483.5 um^2 (core 168.48 x 129.60 um), 58.2% final | sign-off goal, floorplan check |
| logic power at the 48G workload | 15.0 mW | 9.54 mW | sign-off power |
| hold buffers on register-file inputs, all | 300, 1,000 | 485 (missed), 763 | `make analysis` |
| core clock switch | 8 core_slow cycles, no phase under 444 ps | 4.25 cycles, 444.4 ps (RTL and final netlist) | own mode-switch test |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | own four-state simulation |
| scan shift through every chain | all 8 chains | 8 chains, 9,422 flops, no error | own scan shift simulation |
| coverage | 90% lines and branches | 100% and 99.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off mutants |
| hand-off views | equal to a rebuild | 10 of 10 equal; 48 model arcs within 2 ps or 1% | sign-off rebuilt, own check-views |
| DRC, LVS, routing | no violation | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |

Timing through the register files rests on their typical-only views with a
10% derate, so every figure that includes a macro path is an estimate, and so
is the macros' share of the power.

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
- Two new mutants survive in the gating logic: `layout_settled` stuck at 1
  (the derived configuration then loads every cycle, as in 1.0) and a rate
  model's `lines_left` compare against 0 instead of 1 (seen only if
  `lines_per_frame` changes while a model waits). The bench does not reach
  either; they are listed for a later change of the bench, which is locked
  now.
- Branch coverage fell from 100% to 99.5% with the new gating logic: the
  `else` branches at `rtl/itchen_rate_model.sv` line 84 and
  `rtl/itchen_slice_reader.sv` line 152 are not reached.
- Slices 8 and 9, unused by the workload, keep their account gates open most
  of the time, since the gate opens for any slice beyond `slices_per_line`.
- 97 hold buffers sit between the lanes' pair and write data registers,
  whose gated branches arrive apart at FF.
- The inverted chunk_ram write-clock input is caught only by the own check
  `make macro-clocks`, since sign-off's bench may not reach inside the design.
- The seeds run with seed 5 fails in the four-state simulator, whose random
  draws differ from sign-off's, and a combined four-state run of
  `workload48,rate_model,seeds` with seed 1 fails the same way on 1.0 and 1.1
  (a slice held for good, as the specification allows, while the bench waits).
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
| `make ci` | the landing checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench and mutant checks, the flow through global placement with its constraint, grid and floorplan checks, the equivalence of that netlist to the RTL, and the early sign-off on the placed DEF |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing and the GDS, a database and DEF saved after each stage |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for each mode at the slow and fast corners, netlist, SPEF and a standalone SDC for each mode; `make views` copies the text views into `views/` |
| `make own-checks` | the project's own checks on the final layout: mode switch, four-state reset, scan shift, macro clocks, clock report and the model arcs |
| `make analysis` | the exception, worst-path and hold-buffer tables of the final layout |
| `make signoff` | everything from a clean checkout to GDS and the views, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars) |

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
- [runs/index.rst](runs/index.rst): the runs table and the record of each run.
