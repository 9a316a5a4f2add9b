Version 02 event counters, an ECO on the 1.1 database
=====================================================

Version 02 adds ``DROPPED_LINES`` (06) and ``UNDERRUNS`` (07) to the ring
node, 16-bit counters of the events that set the ``overflow`` and
``underrun`` flags, and sets the ID version to 02. It was made as a functional
ECO on the routed database of release 1.1, which make still rebuilds from the
unchanged ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and flow scripts.

``make eco`` applies ``eco/event_counters/rtl.patch`` and ``bench.patch`` to a
copy in ``build/eco_event_counters/src``, synthesizes the patched RTL with the
block's own script and settings (``1_synth.v``, the reference for
equivalence), synthesizes the change module
``eco/event_counters/itchen_ring_eco.sv`` alone, and runs
``flow/eco_event_counters.tcl`` on ``build/itchen_frl/6_final.odb`` in three
steps, each saving a database: ``insert`` (``7_1_insert.odb``), ``route``
(``7_2_route.odb``) and ``finish`` (``6_final.odb``, ``.def``, ``.v``), then
the GDS. The whole ECO takes about three minutes on 8 threads. Figures below
come from the layout built from commit ``80aaa4f`` unless a run is named.

Version 02 has since moved into the RTL, and the ECO's patches, change module,
flow script, make include, sign-off configuration and views left main with it.
They stand at ``d45de3e``, from which release 1.2 is rebuilt (see "Rebuilt from
its commit" below).

The patch
---------

No tool computes a functional patch, and copying the changed registers' cones
from the patched synthesis would have replaced the ring's read mux. The change
module holds only what version 02 adds, written at the points that change:

.. list-table::
   :header-rows: 1

   * - Group
     - What it does
   * - registers
     - ``dropped_lines`` and ``underruns``, 32 flops
   * - counting
     - increment, saturation at ``FFFF``, clear by a write (the event of that
       cycle counted after it) and by the ring reset
   * - decode
     - ``00``, ``06`` and ``07`` in the address cycle (``pipe1_in_frame``
       and ``pipe1_position`` 2), and the clearing write strobe (position 6)
   * - read data
     - counters OR'ed into ``read_value[15:0]`` ahead of its load, since the
       1.1 mux reads zero at 06 and 07; ID bits 0 and 1 changed to version 02
   * - acceptance
     - reads and writes at 06 and 07 OR'ed into ``accepted``

Synthesis merges the groups' gates, so only the registers are counted apart.
The ring's flops give only QN, so the module takes complements, and its own
counter flops need an inverter each.

Synthesized alone it is 194 cells: 32 DFFHQNx1, 57 INVx1, 23 AND2x2, 17
OA211x2, 15 AO221x1, 12 AO33x2, 7 OR5x1 and 31 others (``make eco``,
``build/eco_event_counters/change``). The ECO step makes the flops scan flops
(SDFHx1), gives them the names that the patched synthesis gives them
(``u_ring.dropped_lines[0]$_SDFFE_PN0P_``), takes its inputs from the QN nets
of the ring registers and from the old D nets of ``read_value[15:0]`` and
``accepted``, and drives those D pins. Sign-off's equiv then proves the ECO
netlist equal to the patched synthesis, and its rtl check proves it equal to
the patched RTL.

Placement
---------

The new cells go beside the registers whose D pins they drive, at (78.0,
28.3) um in the logic band south of the chunk buffer. The 1.1 database is
filled, so fill comes out of a window 40 um wide, a row at a time from that
point out, until the free pieces hold three times the new cells' width, and
twice the flops' width in pieces a flop fits in: 22 rows (90 to 111), 3,557
fill cells, 370 um of free row for 120 um of cells. Every start cell is
LOCKED while the new ones are legalized. Fill goes back only there, after
routing.

.. list-table:: Fill and new cells by row (``6_final.log``)
   :header-rows: 1

   * - Rows
     - Fill taken out
     - Fill put back
     - New logic cells
   * - 90 to 99
     - 1,814
     - 1,457
     - 89
   * - 100 to 108
     - 1,648
     - 1,212
     - 93
   * - 109 to 111
     - 95
     - 55
     - 15
   * - all
     - 3,557
     - 2,724
     - 197

Of the fill names, 943 are gone and 110 are new; the rest are put back under
the same name. Fill, tap and decap are no logic cells. Sign-off's frozen check
compares logic cells alone and sees no change of fill, and a name under
``except`` that matches no change fails, so the ``[frozen]`` table lists no
fill and gives the reason instead.

.. image:: ../doc/layout_eco.png

The picture (``make eco-picture``) shows the window, 60 by 20 um, with the
new cells in magenta, below the chunk buffer's register files.

Clocks and scan
---------------

The new flops get a leaf buffer of their own, a BUFx12f_ASAP7_75t_SL like the
neighbouring ring leaf ``clkbuf_leaf_26__010703_``, driven from that leaf's
parent ``clknet_3_3__f__010703_``, so no old flop's leaf changes load. Their
scan enable gets a buffer of its own too (BUFx3_ASAP7_75t_L beside
``rebuffer1282``). They are stitched, in the order of their places, into
chain 6 ahead of ``u_ring.read_value[11]``, the ring flop nearest the leaf
buffer, which takes chain 6 from 1,097 to 1,129 flops.

.. list-table:: Clocks before and after (own clock report, ``make clock-report`` on the 1.1 layout and ``make eco-own-checks``)
   :header-rows: 1

   * - Figure
     - 1.1
     - ECO
   * - ring_clk insertion, skew
     - 174.0 ps, 9.4 ps
     - 176.4 ps, 11.4 ps
   * - core_fast insertion (func48), skew
     - 287.6 ps, 64.2 ps
     - 288.7 ps, 64.1 ps
   * - core_slow insertion (func24)
     - 299.5 ps
     - 300.5 ps
   * - dp_clk insertion, skew
     - 261.9 ps, 45.5 ps
     - 262.0 ps, 45.5 ps
   * - phy_clk insertion, skew
     - 174.5 ps, 64.5 ps
     - 174.5 ps, 64.5 ps
   * - scan_clk over all trees, insertion and skew
     - 356.0 ps, 76.2 ps
     - 356.0 ps, 75.0 ps

The ring's insertion and skew rose by 2.4 and 2.0 ps with the new leaf on its
parent. The core tree's figures moved by about 1 ps although no core clock
cell moved or changed size (sign-off frozen). Neighbouring wires that the
router redrew are the likely cause; this was not traced further.

Repair
------

After the new nets were routed, every mode was timed at SS and FF on the
extracted wires, and every end under target was counted: setup under 44.4
ps, hold under 5.5 ps (sign-off read the 1.1 layout's hold 1.0 ps below this
flow), and any pin over a slew, capacitance or fanout limit. One end missed::

   eco: routed func48 fast setup 247.5 ps 0 ends under target, hold 3.4 ps 1 ends, 0 pins over slew, capacitance or fanout limits

It is the scan hop ``u_ring.pipe1_byte[0]`` to ``u_ring.pipe1_byte[2]/SI``,
whose capture leaf hangs on the same parent as the new leaf buffer. The
buffer's input made that parent 2.4 ps slower at FF, which is review finding
E4 in a smaller measure. One delay cell (HB1xp67) in front of the SI pin
mended it, and the next count found nothing::

   eco: round1 func48 fast setup 247.5 ps 0 ends under target, hold 5.6 ps 0 ends, 0 pins over slew, capacitance or fanout limits

The worst paths through the change's gates, from a timing session on the
ECO's ``6_final.odb`` with this flow's extraction: setup at SS in func48
from ``u_ring.in_byte[4]`` through the decode and an AO221 to
``u_ring.read_value[12]/D``, 1,206 ps of a 10 ns ring period, slack +8,632.7
ps; hold at FF from ``u_ring.underruns[10]`` to its own D, +42.7 ps. No scan
shift path goes through them. The worst hold of the whole layout is the 1.1
scan hop into ``bank[6]``, +4.6 ps at sign-off, as before.

Sign-off figures
----------------

Whole sign-off of ``signoff/itchen_frl_eco.toml`` with ``--record`` (record
commit ``86eb09b``): SIGNOFF PASS, 31 checks passed, antenna, levels and
record not applicable. From its report::

   PASS  frozen       5 of 5 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 1427 s
   PASS  rtl          7 of 7 items passed, 805 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 185 s
   SIGNOFF PASS itchen_frl-eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO target or limit
     - Result
   * - cells_moved
     - 0
     - 0
   * - cells_added
     - 400
     - 197
   * - cells_removed
     - 50
     - 0
   * - cells_resized
     - 
     - 0
   * - nets_rerouted
     - 2,000
     - 551
   * - setup, func48 SS
     - +44.4 ps
     - +53.5 ps
   * - hold, FF, every mode
     - +4.0 ps
     - +4.6 ps
   * - static IR drop, VDD and VSS
     - 3%
     - 1.29%, 1.13% (estimate)
   * - power, logic share
     - 15.0 mW logic
     - 58.36 mW, 9.55 mW (estimate: macro share)

Sign-off's frozen figures count logic cells alone. The ECO's own log gives the
same logic count (197 added, 0 removed or resized) and counts the fill apart,
above. ``nets_rerouted`` counts 551 nets where this flow routed 247: the
router redrew the wires of neighbours to fit the new ones.

What failed on the way
----------------------

- The first insert put the window's centre at the mean of every ring
  register that the change reads, which lies in the chunk buffer's macro
  column. Its rows had almost no fill, the window grew to 505 rows, and
  legalization failed. The centre is now the mean of the registers that the
  change drives.
- The first netlist left the change's output gates unconnected, so the D pins
  of ``read_value[15:0]`` and ``accepted`` were undriven. Sign-off's structure
  check failed on the 17 pins, and the flow now stops if an output has no
  driver.
- Hold repair over the whole design with a 5.5 ps margin put 1,301 buffers on
  the one missing end and overfilled the window (DPL-0038). Each missing end
  now gets one delay cell in front of its pin.
- The new flops' scan enable pins on an old buffer's net put 31 pins over the
  slew limit at SS (sign-off electrical). They now have their own buffer.
- Sign-off's bench, power and IR failed on the patched RTL with the 1.1
  bench, which reads ID version 01. The bench patch reads 02.
- The first whole sign-off of the ECO failed bench on 18 runs, where sign-off
  takes at most 12. Each counter run now shares a run with an existing test.
- The own equivalence check (``make eco-equivalence``) of the final netlist
  against the patched RTL ended without an answer (exit 2) with the patched
  synthesis's hints, with the resets named, and with the 1.1 synthesis's
  hints. It proves the 1.1 final netlist equal to the 1.1 RTL in about a
  minute. It stays open; sign-off's equiv and rtl pass.

Rebuilt from its commit
-----------------------

Release 1.2 was rebuilt once in a separate checkout of ``80aaa4f``, with
``make THREADS=8 final`` (234 s) and ``make THREADS=8 eco`` (93 s), then
``make THREADS=8 eco-handoff`` (31 s). ``80aaa4f`` alone does not build the
ECO: its make include applies ``eco/event_counters/bench.patch``, which first
came in ``39f0285``, and ``make eco`` stopped at the missing file. The patch
was copied in from ``39f0285`` (the same file as at ``d45de3e``). It patches
only the bench and model copies, which no layout step reads. A second rebuild
in a fresh build folder from ``d45de3e``, the last commit of 1.2, built the
ECO without help (``make THREADS=8 final``, then ``make THREADS=8 eco``), and
its 1.1 DEF, ECO DEF, ECO netlist, patched synthesis and GDS (dates zeroed)
have the hashes below. The release table of the README therefore names
``d45de3e`` as the commit that rebuilds 1.2.

.. list-table::
   :header-rows: 1

   * - Compared
     - How
     - Result
   * - the ten text views (LEF, six Liberty files, three SDC) against the
       committed ``views/v02`` of ``d45de3e``
     - byte for byte
     - all equal
   * - 1.1 ``6_final.def`` and ``1_synth.v`` against an earlier 1.1 rebuild
     - sha256
     - equal
   * - ECO ``6_final.def``, ``6_final.v``, patched ``1_synth.v`` and the
       change netlist against the ECO build of the previous session
     - sha256
     - equal
   * - ECO ``6_final.gds``
     - sha256 with the BGNLIB and BGNSTR dates set to zero, since the stream
       writes the time into 206 records
     - equal
   * - change module, leaf and scan-enable buffers, window, chain 6, routed
       nets, the route step's timing lines, delay cell, cells added, removed
       and resized, fill by row, placed and synthesized cells
     - figures in the logs against this record
     - no figure differs

Sign-off's figures (551 nets rerouted, +53.5 ps, +4.6 ps, power, IR drop) and
the own clock report were not run on the rebuild. "0 moved" rests on the locked
start cells and 0 resized, since the flow's logs do not count moves. The
hashes for later rebuilds are:

.. csv-table::
   :header: File, sha256
   :delim: |

   ``build/itchen_frl/6_final.def`` (1.1) | ``fbcee09cb3cbf8a9ed5b5807e47b647d5a02676fada805e680d1877da97c118a``
   ``build/itchen_frl/1_synth.v`` (1.1) | ``79957e63867fac846b4469fe12355ce9b329dc7d0c4856bc95b7cba33f469d4e``
   ``build/eco_event_counters/6_final.def`` | ``41dcba8e90aa50b580cf26f23638c1ba99b2c416dcbdd1f5fe785efc5970b9a1``
   ``build/eco_event_counters/6_final.v`` | ``2783255122c4fe19aeac4c00b2d8a87bf96ba47bbad8279ad3f05684e9320822``
   ``build/eco_event_counters/1_synth.v`` | ``d1bfa545859def986d581d4ff25c352f1b0fd8d63c00a0aa573e93b56b7154d7``
   ``build/eco_event_counters/6_final.gds``, dates zeroed | ``50a91dedd054b929116a0c6a6895f90c42d04569f158c0bdf77cc333f445309f``

The own equivalence check, traced
---------------------------------

The check was run once more on the rebuilt ECO netlist against the patched
RTL, with the same job as before and the report widened to 64 differences
(845 s, exit 2, no answer as in the three earlier tries). The lines it printed
are kept in ``tools/excerpts/equivalence_eco_1_2.txt``.

The eight reference registers without a partner are
``u_core.u_packetizer.u_aligner.held[63:56]``, byte 7 of the aligner's
``held``. The RTL never reads that byte, because ``held_count`` has three
bits, and both syntheses remove it. The same eight are unpaired in the 1.1
check, which passes, so they are not the cause. The 32 counter flops are
paired by name, their polarity is that of every other flop (QN and an
inverter), and synthesis merged no register.

What the run does show is that the patched synthesis's stages, given to the
check as hints, did not reach the netlist: almost every compare point was left
undecided, where the same kind of hints settle the 1.1 check in 12 s. Without
them the check found no relation between the registers, and the 64 points it
listed are the input pins of ``bank[0]``'s register file, where the netlist's
QN and inverter are correct. Reading the files afterwards gives a likely
reason, not settled by a run: the ECO netlist comes from the 1.1 synthesis,
while the hints come from the patched synthesis, and the two name 276
``u_ingest`` registers differently (the patched synthesis mapped them with a
synchronous reset, the 1.1 synthesis as plain flops, although the patch does
not touch ``u_ingest``). The 1.1 hints match the netlist's names but start
from the 1.1 RTL. So neither set of hints forms a chain from the reference to
this netlist.

One more run would settle whether the hints alone decide it: the same check on
the 1.1 final netlist against the 1.1 RTL without hints. That run was not made,
so the README's row for 1.2 stays as it was. Nothing in the trace points to a
functional fault, and sign-off's equiv and rtl checks pass on the same netlist.

Release 1.2 against 1.1
-----------------------

Version 02 adds ``DROPPED_LINES`` (06) and ``UNDERRUNS`` (07) to the register
ring: 16-bit counters of the events that set the ``overflow`` and
``underrun`` flags, saturating at ``FFFF``, cleared by a write or the ring
reset, and ``ID`` reads version 02 (Itchen-FRL interface, sections "Register
map" and "Event counters"). Nothing changes at the pins.

Release 1.2 made it the way a late change is made to a block already handed
off: a functional ECO on the routed 1.1 database, with the RTL and bench
changes as patches applied to a copy and a sign-off configuration of its own
with a ``[frozen]`` table. The whole run with ``--record`` on the ECO layout
(record commit ``86eb09b``) gave **SIGNOFF PASS**: 31 checks passed, with
frozen, equiv against the patched synthesis, rtl against the patched RTL, 6
of 6 goals and 5 of 5 faults. The ``--release`` run on ``f9300d3`` gave
SIGNOFF PASS, 32 checks. The own checks passed on the same layout, except the
own equivalence check of the ECO's final netlist against the patched RTL,
which gave no answer (exit 2) in three tries. Release 1.2 is therefore not
signed off in full. One more run traced it in this state: the eight
unpartnered registers are an unread byte of the aligner, unpartnered in the
passing 1.1 check too, and the check's hints from the patched synthesis did
not reach a netlist that the 1.1 synthesis made. No run has settled it, so
the row for 1.2 in the README's releases table stands (section "The own
equivalence check, traced").

.. list-table::
   :header-rows: 1

   * - ECO target
     - Limit
     - Result
     - Source
   * - start cells moved
     - 0
     - 0
     - sign-off frozen
   * - logic cells added
     - 400
     - 197 (194 of the change, leaf buffer, scan-enable buffer, one delay
       cell)
     - sign-off frozen, ECO log
   * - logic cells removed
     - 50
     - 0 (0 resized)
     - sign-off frozen
   * - nets rerouted
     - 2,000
     - 551 (the ECO routed 247; the router redrew neighbours' wires for the
       rest)
     - sign-off frozen
   * - fill, counted apart
     -
     - 3,557 cells taken out of rows 90 to 111, 2,724 put back
     - ECO log
   * - ECO netlist against the patched synthesis and RTL
     - equal
     - equal (equiv; rtl with 64 points on random runs, as 1.1)
     - sign-off equiv, rtl

What 1.2 changed from 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - ``ID`` version
     - 01
     - 02
     - bench, ``counters_map``
   * - placed logic cells, cell area
     - 47,234, 7,115.0 um^2
     - 47,431, 7,141.6 um^2
     - ECO log, sign-off placement
   * - synthesized cells (patched RTL)
     - 41,609
     - 42,325
     - sign-off size
   * - flops of the ring clock (scan chain 6), all flops in chains
     - 1,097, 9,422
     - 1,129, 9,454
     - own scan shift simulation
   * - ring clock insertion, skew
     - 174.0 ps, 9.4 ps
     - 176.4 ps, 11.4 ps
     - own clock report
   * - core insertion func48, func24
     - 287.6 ps, 299.5 ps
     - 288.7 ps, 300.5 ps
     - own clock report
   * - scan_clk skew over all trees
     - 76.2 ps
     - 75.0 ps
     - own clock report
   * - setup func48 SS, hold FF
     - +53.5 ps, +4.6 ps
     - +53.5 ps, +4.6 ps
     - sign-off slack
   * - total power, logic share
     - 58.35 mW, 9.54 mW
     - 58.36 mW, 9.55 mW
     - sign-off power

Version 02 moved into the RTL
-----------------------------

The RTL changed twice after its freeze at ``4df2b51``: the register clock
gates of 1.1 (``bc1f690``), made for the power table of 1.0, and version 02,
whose reason is release 1.2. The RTL patch of 1.2 now stands in
``rtl/itchen_ring.sv`` and ``rtl/itchen_frl_pkg.sv``, and its bench and model
patch in ``tb/`` and ``model/``. The ECO's patches, change module, flow, make
include, sign-off configuration and views left main at ``41cb59e``. They
stand at ``d45de3e``, and this record covers them. The outline has not changed
since RTL freeze. The version 02 layout of ``0467d1f`` had let the pin placer
move 238 of the 255 signal pins along their edges, and release 2.0 places
every pin where release 1.2's LEF has it (Closure at 1.25 GHz, section
"Pins (found by the pin comparison)").
