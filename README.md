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

The whole sign-off run of commit `a48261c` (layout rebuilt from that
commit's files) gave **SIGNOFF PASS** in all three modes at the slow, typical
and fast corners, with the project's own checks passing beside it. Its
figures are recorded in `runs/signoff.csv`; the record is
`runs/signoff_pass.rst`. The RTL has been frozen since commit `4df2b51`: a
change to it now needs a reason from a report, a review or a failing test.

Targets and results
-------------------

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 888.9 ps | setup slack +29.4 ps | sign-off slack |
| 24G core clock, func24 at SS | 1777.8 ps | setup slack +331 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps | +5.7 ps worst (FF), +21.7 ps at SS | sign-off slack |
| shift at SS | 10 ns | setup +5.9 ns, hold +5.7 ps (FF) | sign-off slack |
| core insertion, pin to flop through the mux | 380 ps | 290.6 ps (func48), 304.0 ps (func24) | own clock report |
| phy_clk insertion | 350 ps | 189.6 ps | own clock report |
| skew in each domain | 80 ps | 74.9 ps worst (core); sign-off's `clock_skew_ns` reads 82.5 ps, see below | own clock report |
| SLVT share of cells | 25% | 7.28% | own clock report |
| static IR drop per rail | 3% | VDD 1.29%, VSS 1.08% (estimate: typical macro views) | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.004 (payload 3.787) | bench, sign-off goal |
| cells, planned about 50,000 | 100,000 ceiling | 51,990 placed (no fill, tap, decap), 43,914 synthesized | sign-off placement, size |
| outline at 53% start, aspect 1.3:1 | | core 168.48 x 129.60 um, die 170.64 x 131.76 um (22,484 um^2), 59.9% final | sign-off placement, own check |
| core clock switch | 8 core_slow cycles, no phase under 444 ps | 4.25 cycles, 444.4 ps (RTL and final netlist) | own mode-switch test |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | own four-state simulation |
| scan shift through every chain | all 8 chains | 8 chains, 9,399 flops, no error | own scan shift simulation |
| coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (28 of 30 in the recorded run, before the ring test below) | sign-off mutants (CI run of `f72f2c3`) |
| power at the 48G workload | | 68.17 mW, of which 48.81 mW the macros (estimate: typical macro views) | sign-off power |
| DRC, LVS, routing | no violation | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |

Figures from the sign-off run and the own checks of commit `a48261c`. Timing
through the register files rests on their typical-only views with a 10%
derate, so every figure that includes a macro path is an estimate.

What stays open or is known weak:

- Sign-off's `clock_skew_ns` figure reads 82.5 ps, over the specification's
  80 ps, while its clocks check passes and the own clock report gives 74.9 ps
  in the core domain (latest minus earliest arrival at register and macro
  clock pins, late derate on both). The two measures differ, and the
  difference has not been looked into.
- Three mutants survive: an inverted write-clock gate input, the scan
  gating of the slow clock enable in the core mux, and the slice reader's
  issue condition. They were judged unobservable at the ports in functional
  simulation, which is not proved. A fourth, a case match in the ring's
  `DELAY_s` write path, is now caught by the ring run, which writes and reads
  every field of every slice with distinct values.
- The DRC deck ran on 51 of the die's 252 windows.
- 64 of 31,335 compare points of sign-off's RTL check (the Reed-Solomon
  parity) rest on 20,000 random cycles rather than a proof.
- The false path on scan flop D inputs in shift is justified by the cells'
  function and the scan shift simulation, not by a formal proof.

How to build and test
---------------------

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (`.ci/run` calls it): sign-off's lock, design, bench and mutant checks, the flow through global placement with its constraint, grid and floorplan checks, the equivalence of that netlist to the RTL, and the early sign-off on the placed DEF |
| `make` | synthesis, floorplan, scan, placement, clock tree, routing and the GDS, a database and DEF saved after each stage |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and an SDC for each mode |
| `make signoff` | everything from a clean checkout to GDS and the views, then the sign-off command and the project's own checks |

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
