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

**The block is not signed off.** The last whole sign-off run gave SIGNOFF
FAIL; what is open stands in `signoff/pending` and in the table below.

Targets and results
-------------------

FIGURES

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
