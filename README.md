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

Release 1.0 is commit `b804a58`, tagged `v1.0`. Its layout is the one
rebuilt from the committed files of `7b217bf`, whose flow, constraints and RTL
it keeps unchanged (ECO stage, scan clock balance).
Its whole sign-off run with `--record` gave **SIGNOFF PASS** (30 checks
passed; frozen, antenna, levels and record not applicable), and the own
checks passed beside it. Its figures are in `runs/signoff.csv` and
`runs/closure.rst`. Later commits change the bench's reference model, the
records and the documents, not the layout. The RTL has been frozen since
commit `4df2b51`, and the outline since RTL freeze. A `--release` run on `b804a58`
(same layout) also gave SIGNOFF PASS, 31 checks with the planted faults caught.

Targets and results
-------------------

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| core clock, func48 at SS with 5% OCV | 888.9 ps | setup slack +50.3 ps | sign-off slack |
| 24G core clock, func24 at SS | 1777.8 ps | setup slack +338 ps | sign-off slack |
| hold, every mode at FF (and SS, TT) | 0 ps | +4.1 ps worst (FF, `ring_in` port), +21.9 ps at SS | sign-off slack |
| shift at SS | 10 ns | setup +6.1 ns, hold +4.3 ps (FF) | sign-off slack |
| core insertion, pin to flop through the mux | 380 ps | 278.5 ps (func48), 290.6 ps (func24) | own clock report, final layout |
| phy_clk insertion | 350 ps | 181.4 ps | own clock report |
| skew in each domain | 80 ps | core 52.4 ps, dp 10.1, phy 22.8, ring 5.5; scan_clk 55.9 ps over all trees; sign-off `clock_skew_ns` 66.3 ps | own clock report, sign-off clocks |
| SLVT share of cells | 25% | 9.18% | own clock report |
| static IR drop per rail | 3% | VDD 1.47%, VSS 1.26% (estimate: typical macro views) | sign-off ir |
| characters a core cycle, capacity run | at least 4.0 | 4.004 (payload 3.787) | bench, sign-off goal |
| cells, planned about 50,000 | 100,000 ceiling | 51,604 placed (no fill, tap, decap), 43,914 synthesized | sign-off placement, size |
| die area at RTL freeze | 22,484 um^2 | 22,483.5 um^2 (core 168.48 x 129.60 um, die 170.64 x 131.76 um), 59.6% final | sign-off goal, floorplan check |
| core clock switch | 8 core_slow cycles, no phase under 444 ps | 4.25 cycles, 444.4 ps (RTL and final netlist) | own mode-switch test |
| control outputs known after reset | 0 unknown | 0 (RTL and final netlist) | own four-state simulation |
| scan shift through every chain | all 8 chains | 8 chains, 9,399 flops, no error | own scan shift simulation |
| coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| hand-off views | equal to a rebuild | 10 of 10 equal; 48 model arcs within 2 ps or 1% | sign-off rebuilt, own check-views |
| power at the 48G workload | | 67.70 mW, of which 48.81 mW the macros (estimate: typical macro views) | sign-off power |
| DRC, LVS, routing | no violation | 0 markers judged, LVS clean, 0 router violations | sign-off drc, lvs, routing |

Figures from the sign-off run and the own checks of the layout of commit
`7b217bf`. Timing through the register files rests on their typical-only
views with a 10% derate, so every figure that includes a macro path is an
estimate.

What stays open or is known weak:

- Hold at FF is +4.1 ps, below the +5.7 ps of the previous layout, on the
  `ring_in` port paths. The flow repairs hold with a 5 ps margin on
  placement estimates, and the routed layout lost 1.6 ps there.
- IR drop rose from 1.29% / 1.08% to 1.47% / 1.26% with the rebuilt
  placement; it stays within the 3% limit, and the cause was not looked into.
- About 3,000 hold buffers remain, 2,294 on register-file inputs, whose
  clock pins arrive only about 19 ps early at FF. A trial with earlier macro
  clocks did not reduce them (`runs/hold_buffers.rst`).
- Two mutants survive sign-off's bench. The inverted chunk_ram write-clock
  input is caught only by the own check `make macro-clocks`, since sign-off's
  bench may not reach inside the design. The slice reader's issue condition
  changes only the chunk_ram read address while its read clock is gated; no
  test sees it and it is not proved equal.
- The seeds run with seed 5 fails in the four-state simulator, whose random
  draws differ from sign-off's: its random thresholds can hold a slice for
  good, as the specification allows, and the bench then waits for a drain
  that never comes. The runs that sign-off makes pass.
- Sign-off's `clock_skew_ns` (66.3 ps) counts register clock pins at FF; the
  own report counts register and macro pins at SS with the late derate
  (52.4 ps core). Both are under 80 ps; the two methods differ.
- Antenna is not applicable: sign-off reports that the kit has no antenna
  rules.
- The DRC deck ran on 51 of the die's 252 windows, as sign-off samples them
  (its `--seed` draws others).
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
