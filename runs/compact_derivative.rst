Compact derivative
==================

Release 3.0 lays release 2.1's function (register map version 03) out a
second time, in the compact slot of at most 19,150 um^2 of die, beside the
block. The netlist is the version 03 RTL that ``make eco`` patches,
synthesized with the block's own script: ``build/compact/1_synth.v`` has the
same sha256 (``fb5c2f02...``) as the ECO's reference netlist. The outline,
regions, pins, spare grid and tree windows of the derivative stand in
``flow/layouts/compact.tcl``, and the same flow scripts build it in
``build/compact`` with the 1.25 GHz grade's constraints (``make compact``).
The trial figures below are the flow's own timing (``timing:`` lines of each
stage's log) and ``make analysis`` tables. The sign-off figures are in
section "Sign-off".

.. image:: ../doc/layout_compact.png

The picture is the final layout of the fourth trial (``make
compact-picture``). The chunk buffer's facing pairs stand at the same x as
in the block. East of them is the read mux region (dark) and then the core
datapath, and the lane column and the PHY strip are at the east edge.

Release 2.1 unchanged
---------------------

The block's settings moved from the floorplan, placement and spare scripts
into ``flow/layouts/block.tcl``, and the tree step took two changes (below).
After each change the affected stages of the block were run again, and the
DEFs came out equal:

.. list-table::
   :header-rows: 1

   * - Change
     - Stages run again
     - ``build/itchen_frl/6_final.def``
     - ``build/eco_version_03/6_final.def``
   * - settings file (``7b03421``)
     - floorplan, global placement (both DEFs equal, later stages not run)
     - ``3105a148...``
     - not run
   * - launch delay guard (``4de4c92``)
     - tree stage to GDS, in a scratch folder
     - ``3105a148...``
     - not run
   * - window from the earliest pin (``a9da4dc``)
     - tree stage to GDS, in a scratch folder
     - ``3105a148...``
     - not run
   * - tree windows as a setting, ``eco_def.py`` help (``e0339ce``, ``a03bdad``)
     - floorplan, global placement and tree stage, then ``make eco``
     - ``3105a148...``
     - ``7898291c...``
   * - routed repair routes every net left without wires (``b0ad37d``)
     - final stage to GDS, in a scratch folder
     - ``3105a148...``
     - not run, its input is unchanged

Outline and starting point
--------------------------

The largest core on whole rows and sites at an aspect of 1.3, within 0.02,
whose die is at most 19,150 um^2 is 443 rows of 2,872 sites: 155.088 x
119.61 um, in a die of 157.248 x 121.77 um (19,148.1 um^2). The version 03
netlist starts at 61.9% there (``2_floorplan.log``: cells 6,048.9 um^2,
macros 5,430.7 um^2; effective utilization 0.619). The design review gave
155.41 x 119.34 um, which is 3.2 um^2 smaller. The own floorplan check
derives the outline from the slot by itself and holds the settings to it.

First trial
-----------

The first trial (settings of ``dfafae9``, pins moved only with the chunk
buffer and the lanes) was judged at global placement and global route before
its detailed routing was looked at.

Density. ``scripts/density_map.py`` on ``3_2_detail.def`` gave 55% to 66% of
the row area in every 10 um bin beside the macros, with a peak of 66% in the
south strip east of the read mux. The exception was the read mux region
(10 x 30 um east of the chunk buffer), at 0% to 24%, because only its 64
read data flops may stand there. Global placement ended with 0.0998 overflow
at a target density of 0.72, and placed utilization was 68.1% at global
placement.

Congestion. The first routes overflowed 3,197 tracks on 2,196 gcell edges,
and the router's own iterations took that to 0. The tightest area was (30.8,
66.1) to (33.1, 68.4) um, in the channel of chunk_ram pairs 0 and 1 at
mid-height, at 120% of what detailed routing can fill, and 3.3% of the die
was above 100%. Usage was 21% on M2, 29% on M3, 38% on M4, 16% on M5, 34% on
M6 and 16% on M7. After the repair at global route, 1 track on 1 edge stayed
over, and the detailed route ended with no violation.

Worst paths by class, func48 at SS, on the placed database with estimated
wires and ideal clocks (``make analysis``, worst-paths table, on the placement
of the later trials, which differs from the first only by the moved pins):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Depth
   * - rate-model loop
     - +1.9
     - 25 cells, all SLVT
   * - lane read credit (``u_core.u_lanes``)
     - +4.4
     - 15
   * - packetizer byte count
     - +37.9
     - 23
   * - crossing bound, entry-end select
     - +73.4
     - 22
   * - Reed-Solomon
     - +87.2
     - 11
   * - chunk buffer read
     - +117.5
     - 10

The flow's timing ended at +38.1 ps setup (func48 SS) and 0.0 ps hold (func48
FF), with 50,071 cells and 7,375.1 um^2 (69.8% placed). Two things failed:

- The own floorplan check put the core domain's centre of gravity at x =
  93.2 um, 8.8 um east of ``core_fast_clk`` (84.4 um), where 5 um is allowed.
  The ring's command, address and read registers stood round x = 85 um, 11 um
  west of the ring pins.
- ``make analysis`` counted 1,496 hold buffers, against 1,000:

.. list-table::
   :header-rows: 1

   * - Class
     - Trial 1
     - 2.0 block
   * - register-file inputs
     - 1,019 (chunk_ram write data 679)
     - 702 (430)
   * - scan
     - 169
     - 129
   * - ports
     - 208 (PHY outputs in shift 136)
     - 160 (16)
   * - register to register
     - 100 (lane write data 99)
     - 1
   * - all
     - 1,496
     - 992

Closure steps
-------------

Every step was judged on the full flow, since the hold buffers are counted
after routing. Each trial ran from the stage that its change touches.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ps)
     - Hold FF (ps)
     - Hold buffers (RF)
     - Cells, um^2
   * - 1
     - first plan
     - +38.1
     - 0.0
     - 1,496 (1,019)
     - 50,071, 7,375.1
   * - 2
     - south pins +8.784 um, ring pins -10.56 um; launch delay guard
     - +30.5
     - 4.2
     - 1,289 (1,076)
     - 50,197, 7,392.4
   * - 3
     - launch window counted from the earliest pin
     - +29.1
     - 3.4
     - 1,140 (935)
     - 50,032, 7,383.8
   * - 4
     - core tree window 76 ps
     - +31.1
     - 2.7
     - 1,122 (912)
     - 50,212, 7,387.7
   * - 5, not taken
     - read mux region 10 x 10 um
     - +10.1
     - 2.9
     - 1,217 (1,006)
     - 49,891, 7,359.7

Pins (trial 2). The south group moved +8.784 um (183 tracks), which put
``core_fast_clk`` at 93.18 um, 0.1 um from the core domain's centre of
gravity, and the ring pins moved -10.56 um to centre on x = 85 um. With the
core clock root nearer its domain, the PHY outputs in shift needed 18 hold
buffers, not 136.

Launch delay guard (trial 2). The tree step had put a delay buffer in front
of the lane write data's own register gate, to lead the lane_ram write clocks.
That delayed the capture of ``u_core.u_lanes.write_data`` too, whose inputs
from the RS encoder had 5.9 ps of hold at FF, and 99 of them took hold
buffers, while the lane_ram data pins still took 139. A launch branch now
takes a delay only while its flops' own data inputs keep at least one step of
hold (``4de4c92``). Register-to-register buffers fell from 100 to 8.

Window from the earliest pin (trial 3). The chunk_ram write branches stopped
one delay short of the dp window's ceiling, 278.8 ps, which counted the 76 ps
span from the window's floor (202.8 ps) though the earliest macro pin stood at
206.4 ps. Counting from the earliest pin that stands in the tree gave 282.4
ps, and banks 12 and 13 took a third delay (``a9da4dc``). Chunk_ram write data
buffers fell from 710 to 582.

Core tree window (trial 4). On trial 2 the routed core skew came out 66.3 ps
in its 66 ps window, so the 14 ps that the block's core tree keeps for the
routed wires were not used here. The compact settings give the core tree a
76 ps span like the dp and phy trees (``e0339ce``). The read address branches
took more delay, and chunk_ram read address buffers fell from 95 to 71.

Read mux region (trial 5, not taken). A 10 x 10 um region, which its 64 flops
would fill to 23%, would free about 200 um^2 of rows beside the core datapath.
It cost 21 ps of setup and 95 hold buffers, so the layout keeps the region of
2.0.

Open nets after the routed repair
---------------------------------

The first whole sign-off run on trial 4 failed LVS with 32 open nets, all
without any wire in ``6_final.def``, though the router had reported no
violation. The final stage repairs setup on the routed database in rounds.
In its second round the repair tried cells on those 32 nets, took every
try back, and still removed their wires (``GRT-1347 This repair removed the
detailed wires of 32 net(s)``). No cell or pin had changed, so the round
counted nothing to route and the stage stopped before the detailed route.
The stage now routes again every net whose wires are gone, whether or not its
pins changed, and fails if a signal net with two pins or more has no wires
when the database is written (``b0ad37d``). Rerun, its second and third
rounds routed 32 and 30 such nets with no router violation, and sign-off's
LVS then passed, 7 of 7 items (``--only lvs,routing`` on ``0ebcb04``). The
cells did not change, so the hold buffer figures of trial 4 stand.

Hold buffers stay over the target
---------------------------------

The final layout has 1,122 hold buffers against the target of 1,000, and 912
on register-file inputs against the 300 that are reported. The three changes
above were made for them, and each is a cause found in the paths:

.. list-table::
   :header-rows: 1

   * - Class (trial 4)
     - Buffers
     - Reason
   * - chunk_ram write data
     - 583
     - write clock lead bounded by the dp skew
   * - lane_ram write data
     - 135
     - its launch flops' inputs have 5.9 ps of hold at FF, so their branch
       takes no delay
   * - chunk_ram read and write address and enables
     - 163
     - as the write data
   * - lane_ram address and enables
     - 31
     -
   * - scan
     - 110
     - chain heads and scan enable
   * - ports
     - 92
     - 64 on ``dp_data``
   * - register to register
     - 8
     -

Each register file input needs its macro clock pin some 25 ps ahead of its
launch flop at FF. The compact trees are one level shallower than the
block's: the highest net that a chunk_ram write clock gate can hang on
reaches the pin at 206.4 ps at SS, where the block's reaches it at 190.8 ps,
while the earliest dp registers sit at 228.7 ps against 241.8 ps
(``4_1_tree.log``, after the gates are hung). The tree alone gives the write
clocks a lead of 22 ps here and 51 ps in the block, so the rest has to come
from delay buffers in front of the launch branches. Those are bounded by the 80
ps skew that the specification counts over the macro pins too. The routed dp
skew of trial 2 was 75.3 ps, so no span is left there. The model in the hold
table puts the register-file buffers at 447 if the macro clocks could come 10
ps earlier at FF, so the target would need a deeper or a differently shaped
dp tree. The item stays in ``signoff/pending`` as a project row with its
figure.

Rebuilt from a clean clone
--------------------------

``make compact`` in the fresh clone of ``c66edf0`` that CI's trial used
(its synthesis and global placement from the CI run, the rest built there)
gave ``6_final.def`` with sha256 ``e2c13869...``, equal to the working
tree's, on which the sign-off runs below were made.

Sign-off
--------

``make signoff-compact SIGNOFF_FLAGS=--record`` at ``0ebcb04`` ran both
compact configurations, one after the other, and then the own checks on the
compact layout. The first run, on the layout before ``b0ad37d``, was stopped
when its LVS failed, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``itchen_frl_compact`` (1.125 GHz)
     - ``itchen_frl_compact_1250``
   * - verdict
     - SIGNOFF PASS, 30 checks; frozen, antenna, levels and record N/A
     - SIGNOFF PASS, 30 checks; frozen, antenna, levels and record N/A
   * - faults caught
     - 9 of 9
     - 7 of 7
   * - setup, func48 at SS
     - +125.1 ps at 888.9 ps
     - +38.9 ps at 800 ps
   * - setup, func24 at SS
     - +323.6 ps
     - +281.8 ps
   * - hold at FF, SS and TT
     - +1.2, +11.0 and +3.9 ps
     - +1.2, +11.0 and +3.9 ps
   * - power at the 48G workload
     - 58.76 mW, 9.94 mW without the register files (estimate)
     - 59.08 mW, 10.27 mW without the register files (estimate)
   * - static IR drop
     - VDD 1.20%, VSS 1.34% (estimate)
     - VDD 1.28%, VSS 1.43% (estimate)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - chars_per_cycle
     - 4.000 (payload 3.778)
     - 4.000 (payload 3.781)
   * - coverage, mutants
     - lines and branches 100%; 30 of 30, 19 of 20 (97 survives)
     - lines and branches 100%; 30 of 30, 19 of 20 (97 survives)
   * - placed cells, utilization
     - 50,212 cells, 7,387.7 um^2, 69.86%
     - the same layout

From ``build/signoff/itchen_frl_compact/report.json``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1922 s
   PASS  ir           2 of 2 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 3958 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 68 s
   figures: ... die_area_um2=19148 ... setup_slack_ns=0.12508 hold_slack_ns=0.001178 ...
   SIGNOFF PASS itchen_frl_compact: 30 passed; not applicable: frozen, antenna, levels, record

The own checks ran on the compact layout after both configurations, in the
same ``make signoff-compact`` (3 h 0 min in all), and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mode switch, RTL and final netlist, at both grades
     - 4.25 core_slow cycles; shortest phase 444.4 ps at 1.125 GHz, 400.0
       ps at 1.25 GHz; 0 unknown edges
   * - clock report, at both grades (one tree)
     - insertion core 296.1 ps (func48) and 309.3 ps (func24), dp 281.9,
       phy 173.6, ring 169.5 ps; skew core 70.2, dp 75.2, phy 63.0, ring
       6.9 ps, scan_clk 79.6 ps over all trees; level-gate spread 17.5 ps;
       SLVT 17.44%; utilization 69.86%, aspect 1.297
   * - model arcs (``make check-views``), each grade
     - 48 of 48 within 2.2 ps of the layout's own timing
   * - four-state reset, RTL and final netlist
     - 0 unknown bits in 797 samples
   * - scan shift
     - 8 chains, 9,454 flops, 40 spare flops outside the chains, 0 errors
   * - macro clocks, counter saturation
     - BENCH PASS
   * - spare report
     - 480 spares, 0.97% of 49,732 logic cells; 28.5 um at most to a cluster
   * - floorplan check of the final layout
     - passed: starting utilization 0.619, placed 0.699 of the 0.71 ceiling,
       core domain's centre of gravity at x = 93.3 um
   * - pins against 2.1's LEF (``make compact-lef-order``)
     - names, layers, sides and order match
   * - own equivalence, final netlist against the version 03 RTL
     - equal

The scan_clk skew of 79.6 ps over all trees is within 0.4 ps of the limit,
and hold at FF is +1.2 ps at sign-off, so neither leaves room for a change
that would lengthen one tree. The hold buffer figures are those of ``make
analysis`` on trial 4, whose cells the final stage's extra routing left as
they were.

What failed or went unchecked
-----------------------------

- Hold buffers, 1,122 of 1,000, as above. ``signoff/pending`` carries it as
  a project row; a lock check took the row, but no whole run has read it yet.
- The fifth trial's read mux region was worse and was not taken.
- The first whole run stopped at an LVS failure (32 nets without wires),
  found by sign-off and not by the flow, which now fails on such a net.
- The worst-paths table at placement was made on the later trials'
  placement, not on the first trial's, which was not kept. The two differ
  only in the south and north pins.
- Logic power at the 24G workload was not run, for this layout or for 2.1.
  Every configuration takes the 48G workload from the settings that all of
  them share, which an included file cannot override, and no configuration
  of the 24G workload was made.
- The release run (``make signoff SIGNOFF_FLAGS=--release`` from a clean
  clone beside the lock) has not been made. The figures here come from the
  ``--record`` runs in the working tree.
- CI runs the early sign-off of ``itchen_frl_compact_1250`` only, not of
  ``itchen_frl_compact`` on the same placed DEF, to stay within 20 minutes.
