Static IR drop of the rebuilt layout
====================================

The static drop rose from 1.29% (VDD) and 1.08% (VSS) on the layout before
the rebuild (``6_final.def`` sha256 ``6f751b9a``, ``6_final.odb``
``c61a4596``) to 1.47% and 1.26% on the layout of release 1.0, rebuilt from
commit ``7b217bf`` (``6_final.def`` ``2e3422d2``). Both figures come from
sign-off's drop analysis at the 48G workload, TT, with the same grid
resistances and the same eight M9 sources. The earlier layout's drop maps
are those of its partial sign-off run in ``build/signoff_partial4``, which
read that DEF, so it was not rebuilt.

The rise is a local one. The grid is the same in both layouts: the
``SPECIALNETS`` sections of the two DEFs are identical, and not one of the
168,387 VDD segments above M1 in the solver's network moved. The total
current fell by 0.67 mA (0.7%), most of it in the clock tree, and the mean
drop fell with it. The old worst point, the supply terminal of
``u_core.u_lanes.g_lane[3].u_ram.u_macro``, still drops 9.04 mV. What changed
is a new hot spot in the channel between ``u_chunk_buffer.bank[2]`` and
``bank[3]``, at the end of the cell rows next to the halo of bank 3.

In that channel the M1 and M2 rails reach the M5 straps through a single
via column at x = 23.17 um, because the core straps stop at the macro halos.
The rows run on for about 5 um past it to x = 28.4 um, so each row ends in a
rail fed from one side only. The rebuilt clock tree placed two BUFx12f
buffers at that open end: ``clkbuf_4_0__f__010689_`` of the core clock
(35.1 uA, at 27.22, 78.57) and ``clkbuf_2_0_0__010682_`` of the dp clock
(30.5 uA, at 27.38, 74.25), with two BUFx6f leaf buffers nearby. Within
5 um of the new worst point the clock buffers draw 111 uA, against 36 uA
before, and the rail via at (23.17, 78.57) carries 47.6 uA instead of
12.4 uA. Along that row the drop is 5.76 mV at the via and 10.26 mV at the
row end, so almost half of the worst figure falls in the last 5 um of rail.
The earlier layout had the same weak spot: a BUFx12f of the core clock at
(25.43, 70.47) gave 8.05 mV there, just under the macro's 9.04 mV. The
channel between ``bank[8]`` and ``bank[9]`` (x 70 to 75 um, y 35 to 45 um)
rose in the same way, from 3.7 to 7.4 mV.

.. csv-table::
   :header: Figure, Before the rebuild, Release 1.0
   :delim: |

   VDD worst drop | 9.04 mV (1.29%) at the ``g_lane[3]`` macro (154.19, 112.37) | 10.26 mV (1.47%) at ``_050614_`` (28.16, 78.57)
   VSS worst drop | 7.56 mV (1.08%) at the ``g_lane[0]`` macro (154.19, 19.34) | 8.80 mV (1.26%) at (28.30, 78.30)
   VDD mean drop over cell terminals | 1.589 mV | 1.553 mV
   VDD drop at the ``g_lane[3]`` macro | 9.04 mV | 9.04 mV
   VDD worst within 5 um of (28.16, 78.57) | 6.17 mV | 10.26 mV
   VDD drop on row y = 78.57 um at the via (x 23.0) and at the row end (x 28.3) | 4.44, 5.14 mV | 5.76, 10.26 mV
   current per rail | 97.39 mA | 96.71 mA
   current of the clock buffers (by name) | 7.50 mA, 381 cells | 6.82 mA, 404 cells
   current of the hold buffers | 0.79 mA, 3,415 cells | 0.72 mA, 3,009 cells
   clock buffers within 5 um of (28.16, 78.57) | 2, 36 uA | 6, 111 uA
   rail via at (23.17, 78.57), M2 to M3 | 12.4 uA | 47.6 uA
   grid segments above M1 that differ | | 0 of 168,387

The drop stays well within the 3% limit, and nothing was changed. A grid
change would have to add a rail via column near the macro-side end of the
channel rows, and a placement change would keep the large clock buffers
away from those row ends. The next worst point is the register file's own
9.04 mV (1.29%), so neither can bring the figure below that.

The figures were made with:

.. code-block:: sh

   make IR_BEFORE=<sign-off folder of the layout before the rebuild> \
        IR_AFTER=<sign-off folder of release 1.0> ir-compare

which runs ``scripts/ir_compare.py`` on the ``ir`` and ``power`` folders of
both runs and writes ``ir_compare.txt`` under ``reports/power``. The row
drops and the DEF comparison were read directly from ``VDD.voltage.csv``
and the ``SPECIALNETS`` sections. The classes in that script are by cell and
instance name, not by the netlist, so its clock buffer counts differ from
those of ``make power-table``. No heat map was drawn, because matplotlib is
not installed. Neither of the two remedies above was tried.

Release 1.1
-----------

The whole sign-off run with ``--record`` on the 1.1 layout (commit
``0e854bf``) reads 1.29% on VDD (9.02 mV) and 1.12% on VSS (7.87 mV). The
VDD worst point is the supply terminal of the ``g_lane[3]`` macro again, at
the same 9.02 mV as before both rebuilds, so the cell rows no longer set the
figure. ``make IR_BEFORE=<1.0 sign-off folder> ir-compare`` compared the two
maps. The grid is again unchanged. Around the 1.0 worst point the current
fell from 0.31 to 0.08 mA within 5 um: the large clock buffers left that row
end (the heaviest cell there is now a BUFx12f leaf at 17.6 uA), and the 135
hold buffers there are gone. The VSS worst point moved to the channel at
(52.8, 86.4) um, where a tree leaf, a BUFx6f leaf and a macro clock tap sit
near a rail via carrying 81 uA; it reads 7.87 mV, under the macro's figure.

.. csv-table::
   :header: Figure, "Release 1.0", "Release 1.1"
   :delim: |

   VDD worst drop | 10.26 mV (1.47%) at ``_050614_`` | 9.02 mV (1.29%) at the ``g_lane[3]`` macro
   VSS worst drop | 8.80 mV (1.26%) | 7.87 mV (1.12%) at ``macro_clock_tap5634``
   current within 5 um of (28.3, 78.3) | 0.31 mA | 0.08 mA
   grid segments above M1 that differ | | 0 of 168,592
