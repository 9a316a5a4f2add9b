Version 03 as a metal-only ECO
==============================

Release 2.1 changes the register map to version 03: a write to ``APPLY``
while an apply is pending is refused (``C1``), and ``ID`` reads version 03.
We made it on the routed database of release 2.0 with two spare gates of
cluster c06 and new wires on M1 to M3, so that only the masks of M1, V1, M2,
V2 and M3 change. Main's RTL, constraints, scripts and ``make final`` stay
those of 2.0 and rebuild its database byte for byte. The figures below come
from the whole sign-off runs with ``--record`` of commit ``1bb55b7``
(``make signoff-eco SIGNOFF_FLAGS=--record``) unless another run is named;
the release run of ``40d426d`` gave the same figures (section "Release run").

.. image:: ../doc/layout_eco_v03.png

The picture shows the whole ECO layout with the window of the change boxed,
and the window (68 to 88 um by 24 to 44 um) with only the seven changed nets'
wires drawn (``make eco-picture``).

The flow
--------

``make eco`` applies ``eco/version_03/rtl.patch`` and ``bench.patch`` to a
copy in ``build/eco_version_03/src``, synthesizes the patched RTL with the
block's own script (``1_synth.v``, the reference of sign-off's equiv check),
and edits a copy of the 2.0 DEF in three steps, a file after each:

- ``connect`` (``7_1_connect.def``) moves the pins that the change table
  ``eco/version_03/changes.txt`` lists, cuts each freed input's stub out of
  the tie net and takes the wires of the nets whose pins changed off.
- ``route`` (``7_3_scratch.def``) writes a scratch DEF in which every other
  net is a special net with its own shapes (``7_2_hold.def``), and the router
  draws the six changed logic nets there on M2 and M3 alone, with no
  violation left.
- ``finish`` splices the six nets' new wires into the connected DEF
  (``6_final.def``), lists every changed net with its layers and fails on any
  layer outside M1 to M3, V1 and V2 (``eco_nets.tsv``), then writes the
  database and netlist and runs the router's rule check in a window 2 um round
  the changed nets and pins (0 violations).

The whole ECO takes about 1.5 minutes on 8 threads, most of it in reading and
writing the DEF. It ran twice from the same 2.0 DEF and gave the same final
DEF and netlist both times.

The patch
---------

The 2.0 netlist already decodes both addresses that the change needs, and
both load values pass through one gate ahead of the flop's enable logic.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output drives
     - Function
   * - ``spare_c06_OR2_0``
     - ``_014372_`` (configuration address), ``_014230_`` (APPLY address)
     - ``_076535_`` B, the NAND2 with ``apply_pending`` that refuses ``accepted``
     - refusal of a configuration or APPLY write while an apply is pending
   * - ``spare_c06_AND2_0``
     - ``_014257_`` (the old term), ``_014351_`` (not the ID address)
     - ``_052494_`` A2, the AO21 ahead of ``read_value[0]``'s enable
     - bit 0 of the read value set for address ``00``

``apply_pending`` runs on M4 and M5 and is not tapped. Each tapped net's
driver is checked against the table before any pin moves, so the script stops
on a netlist that differs from 2.0's.

Changed nets, from ``eco_nets.tsv``. "Layers drawn" are those of the new
elements and "layers cut" those of the elements taken off:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Pins
     - Wire (um)
     - Layers drawn
     - Layers cut
   * - ``_014230_``
     - gains ``spare_c06_OR2_0`` B
     - 5
     - 16.60
     - M2, M3, V1, V2
     - M2
   * - ``_014257_``
     - drives ``spare_c06_AND2_0`` A in place of ``_052494_`` A2
     - 2
     - 17.55
     - M2, M3, V1, V2
     - M2, M3, V1, V2
   * - ``_014351_``
     - gains ``spare_c06_AND2_0`` B
     - 6
     - 11.54
     - M2, M3, V1, V2
     - M2, M3, V1, V2
   * - ``_014372_``
     - ``spare_c06_OR2_0`` A in place of ``_076535_`` B
     - 4
     - 13.37
     - M2, M3, V1, V2
     - M2, M3, V1, V2
   * - ``eco_refused_address``
     - new
     - 2
     - 12.47
     - M2, M3, V1, V2
     - 
   * - ``eco_read_bit0``
     - new
     - 2
     - 19.73
     - M2, M3, V1, V2
     - 
   * - ``spare_c06_lo``
     - four inputs freed
     - 48
     - 10.08 left
     - 
     - M2, V1, V2 (6 elements)

The tie net ``spare_c06_lo`` crosses M4 with VIA34 cuts, so it is never
routed again. Its stub to each freed input is cut element by element, from
the freed pin inwards, for as long as every pin still tied stays connected:
two VIA12 on the OR2's pins, and a VIA12, a VIA12, an M2 segment and a VIA23
towards the AND2. Its M4 part is untouched. No spare buffer was needed for
hold (see Timing).

Masks and cells
---------------

Sign-off's frozen check against the 2.0 DEF, at both grades:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.25 GHz
   * - base_layers, ports, pins, pin_order, outline, clock_tree
     - 0 changes
     - 0 changes
   * - V3, M4 and every layer above
     - 0 changes
     - 0 changes
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 20)
     - 7
     - 7

Timing and power
----------------

Before is release 2.0's record (``4fa53c3``), after is the ECO's. The ring
runs at 100 MHz, and both gates lengthen paths that start at ring registers,
so no worst path of any mode moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 1.125 GHz
     - ECO at 1.125 GHz
     - 2.0 at 1.25 GHz
     - ECO at 1.25 GHz
   * - setup, func48 SS (ps)
     - +134.4
     - +134.4
     - +48.2
     - +48.2
   * - setup, func24 SS (ps)
     - +316.4
     - +316.4
     - +304.1
     - +304.1
   * - hold, every mode at FF (ps)
     - +2.8
     - +2.8
     - +2.8
     - +2.8
   * - hold at SS (ps)
     - +16.9
     - +16.9
     - +16.9
     - +16.9
   * - power at the 48G workload (mW)
     - 58.685
     - 58.685
     - 59.012
     - 59.012
   * - IR drop, VDD
     - 1.29%
     - 1.29%
     - 1.29%
     - 1.29%

The own clock report on the ECO layout gave the same insertion and skew as
2.0 at both grades (section "Own checks").

Own equivalence check
---------------------

The own check (``make eco-equivalence``) proves the ECO netlist equal to the
patched RTL. The first attempt gave the synthesis stages of 2.0 as hints, as
CI does for 2.0. It had no answer after 905 s (exit 2): the hint ladder
left two compare points undecided, which are the next states that version 03
changes, and the search without hints found no relation between the
registers. That is expected, since 2.0's stages start from 2.0's RTL. The
second attempt gave the stages of the patched synthesis, whose register
names match the 2.0 netlist's because the patch touches only the ring:
equal in 24 s on a trial netlist, and equal in 28 s on the netlist written
from the routed ECO DEF. The trial netlist was the 2.0 final netlist edited as
text by a scratch Python script, not kept in the project, before the ECO's
layout steps existed: it connected ``spare_c06_OR2_0`` to ``_014372_`` and
``_014230_`` and ``spare_c06_AND2_0`` to ``_014257_`` and ``_014351_``, gave
them new output nets, and moved ``_076535_`` B and ``_052494_`` A2 onto those,
the same pin moves as the change table's. As a control, the 2.0
final netlist against the 2.0 RTL with 2.0's stages was equal in 24 s.
``make eco-equivalence`` uses the second set of hints.

Own checks
----------

The own checks ran on the ECO layout after both configurations, in the same
``make signoff-eco`` (the whole run took 2 h 50 min), and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (both grades where the check is by grade)
   * - mode switch, patched RTL and ECO netlist
     - 4.25 core_slow cycles; 7.554 ns and 444.4 ps at 1.125 GHz, 6.800 ns
       and 400.0 ps at 1.25 GHz; 0 unknown edges
   * - clock report
     - core insertion 264.0 ps (func48) and 277.3 ps (func24), phy_clk
       176.2 ps; skew core 64.3, dp 71.4, phy 66.8, ring 10.7, scan_clk
       76.3 ps; level-gate spread 14.4 ps; SLVT 13.20%, all as in 2.0
   * - model arcs against the ECO layout
     - 48 of 48 arcs within 2 ps or 1% at each grade
   * - four-state reset, patched RTL and ECO netlist
     - 0 unknown control bits in 797 samples
   * - scan shift
     - 9,454 flops in 8 chains, 40 spare flops outside them, 0 errors
   * - macro clocks, counter saturation (patched bench)
     - passed
   * - pins against release 1.2's LEF
     - 257 pins, PASS
   * - spare report with the change table
     - 480 spares; cluster c06 2 used (``spare_c06_AND2_0``,
       ``spare_c06_OR2_0``), 22 unused; every unused input tied, every used
       input on a logic net; PASS
   * - own equivalence of the ECO netlist against the patched RTL
     - equal

Each ECO configuration's faults (11 at 1.125 GHz, 5 at 1.25 GHz) were caught,
among them ``spare_input_floating``, an input of ``spare_c06_OR2_0`` taken
off its net (``used spare spare_c06_OR2_0 B is on no net``), and
``apply_refusal_left_out``, the RTL patch reversed in the ECO's copy, which
fails the bench.

Release 2.0 with the bench of 2.1
---------------------------------

The bench of 2.1 adds the test ``drain_carry`` on main, before the ECO's
bench patch. It sees a drain one draining beat early in any slice, whatever
the clocks, and catches a hand-planted copy of sign-off's mutant 8 at both
grades (``MODEL_LOW 00000020, model gives 000``), which 2.0's bench missed at
1.25 GHz. Sign-off's bench, coverage and mutants of both 2.0 configurations
were run again with it, at commit ``5e111fc`` (the same tree as main's
``d531adf``), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.25 GHz
   * - bench
     - 12 of 12 runs, 139 s in all
     - 12 of 12 runs, 163 s in all
   * - lines, branches
     - 1040 of 1040, 414 of 414
     - 1040 of 1040, 414 of 414
   * - mutants, all
     - 30 of 30 (1 set aside by rule)
     - 30 of 30 (1 set aside by rule)
   * - mutants, control
     - 19 of 20 (mutant 97 survives)
     - 19 of 20 (mutant 97 survives)
   * - time
     - 793 s
     - 649 s

Mutant 97 is argued in Open items and weak points, section "Mutant 97".

Release run
-----------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of ``a12ee00`` placed where the lock is found, stopped in its first
configuration: equiv, size, design, rtl, bench, gatesim, coverage and mutants
could not run, since ``build/eco_version_03/1_synth.v`` and the patched copy
of the RTL, bench and model did not exist yet. ``signoff-eco`` asked only for
the ECO's hand-off views, and the own checks built the rest after the two
configurations, so the ``--record`` runs in the working tree had found them
left from earlier steps. That run was stopped after 13 minutes, and
``40d426d`` makes ``signoff-eco`` depend on ``eco-src`` and ``eco-synth`` as
well.

The release run from a clean clone of ``40d426d``, in the same place, took
187 minutes (11,245 s) with nothing else running. It rebuilt the 2.0 final
DEF with the same sha256 as the working tree's (``3105a148...``, as in 2.0's
release runs) and the ECO's final DEF likewise (``7898291c...``), and gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``signoff/itchen_frl_eco.toml``
     - SIGNOFF PASS, 32 passed (antenna and levels not applicable)
     - lock 1 of 1, record 17 of 17, frozen 20 of 20, goals 7 of 7, faults
       11 of 11; setup +134.4 ps, hold +2.8 ps, 58.685 mW, IR 1.29%; lines
       and branches 100%, mutants 30 of 30 and 19 of 20 (survivor 97)
   * - ``signoff/itchen_frl_1250_eco.toml``
     - SIGNOFF PASS, 32 passed (antenna and levels not applicable)
     - lock 1 of 1, record 17 of 17, frozen 20 of 20, goals 7 of 7, faults
       5 of 5; setup +48.2 ps, hold +2.8 ps, 59.012 mW, IR 1.29%; lines and
       branches 100%, mutants 30 of 30 and 19 of 20 (survivor 97)

The verdict lines of that run's log, shortened to the checks named above::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       20 of 20 items passed, 224 s
  PASS  faults       11 of 11 items passed, 347 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itchen_frl_eco: 32 passed; not applicable: antenna, levels
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       20 of 20 items passed, 222 s
  PASS  faults       5 of 5 items passed, 413 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS itchen_frl_1250_eco: 32 passed; not applicable: antenna, levels
  equivalence: netlist equals the RTL

Each report's figures equal those of the ``--record`` run but the bench's
simulation time (143 s against 153 s at 1.125 GHz, 192 s against 179 s at
1.25 GHz); its one more check is record, which the ``--record`` run does not
judge. Every own check passed on the same build with the figures of the
record: the mode switch on the RTL and the ECO netlist at both grades (4.25
cycles), the clock report at both grades (insertion 264.0, 277.3 and 176.2
ps, skew as above), 48 of 48 model arcs at each grade, the four-state reset
on the RTL and the ECO netlist (0 unknown bits in 797 samples), the scan
shift (9,454 flops in 8 chains), the macro clocks, the counters' saturation,
257 pins against release 1.2's LEF, the spare report (c06: 2 used, 22
unused) and the own equivalence check of the ECO netlist against the patched
RTL (equal).

What failed or went unchecked
-----------------------------

- The first own equivalence attempt had no answer (above).
- The ECO's LEF lists the supply pins first, since its database comes from
  the DEF; every pin and shape is as in 2.0 (``make lef-pins``), and the
  Liberty views differ from 2.0's by 0.18 ps at most, in ring arcs.
- The own clock report's fault of 2.0 (``scan_legs_unbalanced``) rebuilds the
  layout and has no counterpart on the ECO layout; the clock report itself
  ran on it.
- The bench runs at 1.25 GHz come close to sign-off's 25 s a run when the
  machine is loaded: ``capacity,long_line`` took 24.9 s and
  ``apply_running,counters_read`` 25.4 s of wall time in one ``--only bench``
  run beside other work, and passed.
- The first release run stopped on inputs that ``make signoff`` had not
  built (section "Release run"); the second, at ``40d426d``, passed.
