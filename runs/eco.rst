Timing repair on the routed layout
==================================

The last layout stage (``flow/eco.tcl``, run by ``make final``) takes the
routed database ``5_2_route.odb`` with the three modes at SS and FF, extracts
the wires and counts, in each mode and corner, the ends that miss setup or
hold and the pins over their slew, capacitance or fanout limit. Where there
are none it leaves the routing as it is. Otherwise it repairs in rounds, at
most three. A round sizes and buffers with the margins of the global route
stage (5 ps of setup, hold mended only where it misses), legalises the new
and resized cells while every other cell stays locked, takes the wires off
the nets whose pins changed or moved, routes them again incrementally, and
extracts and counts again. The stage then places the filler and writes
``6_final.odb``, ``.def`` and ``.v``, as the former ``flow/final.tcl`` did.
It stops with an error if its input can't be read or if the router leaves a
violation. Each count is a log line that starts with ``eco:``.

A routed layout with misses
---------------------------

The trial input was made from the files of commit ``1f9c9df``
(``git archive`` into ``build/eco_trial/src``), with one change: the hold
repair of the global route stage (``repair_timing -hold -hold_margin
-0.001`` in ``flow/global_route.tcl``) was taken out. The flow ran from
synthesis to detailed route in that copy in about 5 minutes::

   make BUILD=/work/main/build/eco_trial THREADS=4 route

The router left no violation, and the routed layout missed hold at FF in
func48 and func24 by up to 25.5 ps on 10 ends. Eight are ``scan_out``
ports, reached from ``scan_en`` through the output gates, and two are scan
flop SI pins fed from ``scan_in``. Both kinds are timed only in the flow's
own variant of the scan-port constraints (``SCAN_EN_FREE``), and sign-off
does not time them in the functional modes. The ECO stage then ran on it
from another copy of ``1f9c9df`` with ``flow/eco.tcl`` and the new final
stage of the Makefile (``build/eco_src``)::

   make BUILD=/work/main/build/eco_trial THREADS=4 -o /work/main/build/eco_trial/5_2_route.odb final

.. list-table:: ``build/eco_trial``, worst slack in ps (failing ends)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - func48
     - SS
     - +26.7
     - +21.4
     - +7.0
     - +21.4
   * - func48
     - FF
     - +268.2
     - -25.5 (9)
     - +268.1
     - +2.1
   * - func24
     - SS
     - +323.5
     - +21.4
     - +323.5
     - +21.4
   * - func24
     - FF
     - +368.2
     - -25.5 (10)
     - +368.2
     - +2.1
   * - shift
     - SS
     - +5,945.0
     - +21.4
     - +5,944.9
     - +21.4
   * - shift
     - FF
     - +6,309.6
     - +4.7
     - +6,309.6
     - +4.7

No pin was over a slew, capacitance or fanout limit before or after. One
round mended every miss:

.. code-block:: text

   eco: round 1, 12 cells added, 5 resized, 0 moved, 0 removed, 30 nets rerouted, 0 router violations, 12 s

The router had 5 violations after its first pass and none at the end. The
stage took 37 s in all (with a second run beside it), and the GDS merge
another 24 s. In the finished database every net of two or more pins has
wiring, and a separate check of the rules found no violation.

Setup in func48 at SS fell from +26.7 to +7.0 ps. Hold buffers on a scan
path can land on a net that a functional path shares. On the release copy
below, one went between the last hold buffer after
``u_model.wait_left[11]`` and the functional logic, and took 21 ps from the
path to ``lines_left[2]``. The second setup pass of each round keeps such a
path above the 5 ps margin.

The release layout
------------------

``build/itchen_frl/5_2_route.*`` was copied into ``build/eco_release`` and
only the ECO stage ran there, with the same command. The flow's own timer
saw hold misses of up to 7.0 ps at FF on six ``scan_out`` ports in func48
and func24, where the whole sign-off of ``a48261c`` had passed hold. One
round added 3 buffers, resized 5 cells and rerouted 20 nets, with no router
violation. Hold came to +1.1 ps, and setup in func48 at SS fell from +12.0
to +6.9 ps.

With no violation the stage keeps the routing. Run again on the repaired
release database (``build/eco_again``), it printed one line, ``eco: no
violation in any mode or corner, routing unchanged``, and wrote a DEF equal
to its input byte for byte, in 21 s.

The trial and release inputs were run once more with
``constraints/scan_ports.tcl`` changed to leave ``scan_out`` unbounded in the
functional modes (``build/eco_trial_now``, ``build/eco_release_now``):

.. list-table::
   :header-rows: 1

   * - Input
     - Hold before (ps)
     - Rounds
     - Cells added, resized
     - Nets rerouted
     - Hold after (ps)
   * - trial
     - -7.3, 2 ends (SI pins)
     - 2
     - 2, 1
     - 6
     - +4.7
   * - release
     - +5.5
     - none
     - 0, 0
     - 0
     - +5.5

On the trial the first round left one end at -1.1 ps once its new nets were
routed and extracted, and the second round mended it.

Hold margin
-----------

On the release copy a hold margin of 5 ps, as the tree stage uses, added
646 buffers, resized 323 cells and rerouted 1,904 nets for the six misses
and one end under 5 ps. A margin of 0 added 48 buffers. The margin of the
global route stage, which pads no end that already meets hold, added 3. The
first two figures come from the stage before the second setup pass was
added.

What didn't work
----------------

A second trial (``build/eco_trial2``) left out the setup repair of the tree
and global route stages as well. Setup at SS was still +34.0 ps after
routing, so this gave no setup miss either. Hold at FF missed by 27.6 ps on
10 ends. The first round brought that to -13.4 ps on 8 ``scan_out`` ends,
and the second round changed nothing. The repair would not spend the setup
slack: ``scan_out[3]`` had 23.4 ps of setup at SS, and 13.5 ps more delay
at FF costs about 30 ps at SS. The stage ended without error and reported
the misses, as it should.

None of the inputs missed setup or a slew, capacitance or fanout limit, so
those repairs have run only without work to do. No sign-off ran on a
repaired layout. A router stop on a pin without access on untouched nets,
seen elsewhere after ECOs, was not met and is not handled.

The stage's checks were each seen to fail. A missing ``5_2_route.odb``
(``build/eco_missing``) and one cut to its first megabyte (``build/eco_bad``)
stopped it at the read, and make failed. A copy of the stage whose router stopped
after its first pass, without its final clean-up, left 10 violations on the
trial input and stopped with ``eco: detailed route left 10 violations``,
without writing ``6_final``. The limit count reads every line
of the report. It stopped on an added line it did not know, and with
tightened limits in a scratch session it counted 79,353 pins in func48 at
SS, as many as the report marks violated.
