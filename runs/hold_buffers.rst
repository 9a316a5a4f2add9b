Hold buffers of the final layout
================================

Hold is closed at FF in every mode by the repair after the clock tree, with a
5 ps margin, and again at global route. Each register file input needs 50 ps
of hold and 8 ps of uncertainty against a launch flop whose clock-to-output
is about 33 ps at FF, so the macro clock gates hang one tree level up to make
the macro clock pins arrive early. This record counts the buffers that the
repair inserted, by the class of the endpoint each serves, and names the
cause behind most of them.

The figures come from ``make analysis`` (the ``hold-buffers`` target), run on
``build/itchen_frl/6_final.odb`` (sha256 ``f0f6800a72cc81ba``) at commit
``7b217bf``, the layout rebuilt after ``02a19f0`` and ``72cebeb``. The repair
names its buffers ``hold<N>``. None is in ``4_1_tree``, 2,997 are in
``4_cts`` and 3,009 remain in ``6_final``. ``scripts/hold_buffers.tcl`` finds,
in each mode at FF, the early path of least slack through each buffer and the
ports at either end of it, and ``scripts/hold_buffer_table.py`` classes each
buffer by the mode where that path is tightest. Leakage is the
state-independent value of each master in the SS and TT Liberty. The "before"
figures are those of the previous layout (database sha256 ``c61a4596``, DEF
sha256 ``6f751b9a``), with the scripts and constraints of ``9531f9f``.

Buffers by class
----------------

.. csv-table::
   :header: Class, Buffers before, Buffers after, Area after (um^2), "Leakage after, SS and TT (uW)"
   :delim: |

   register file inputs | 2,155 | 2,294 (76%) | 178.6 | 33.33 and 3.47
   crossings | 0 | 0 | 0 | 0
   scan paths | 499 | 273 (9%) | 25.1 | 6.88 and 0.84
   ports | 692 | 420 (14%) | 35.3 | 6.97 and 0.73
   register to register | 69 | 22 (1%) | 1.7 | 0.31 and 0.03
   all | 3,415 (287.8 um^2, 60.71 and 6.59 uW) | 3,009 | 240.6 | 47.49 and 5.06

The masters are BUFx2 (2,289, four of them SLVT), BUFx4 (706) and a few
larger ones. The crossings need none, because every bounded crossing drops
its hold check. Within the classes:

.. csv-table::
   :header: Endpoints, Buffers, Mode of the tightest path
   :delim: |

   chunk_ram ``wdata_in``, ``waddr_in``, ``raddr_in``, ``wen_in``, ``ren_in`` | 1,775, 199, 160, 21, 7 | func48 (shift for 136)
   lane_ram ``wdata_in``, ``raddr_in``, ``ren_in`` | 115, 15, 2 | func48 (shift for 1)
   SI pins, ``scan_in``, ``scan_en`` | 121, 106, 46 | func48, shift, none
   ``dp_data`` and the other DP inputs, ``ring_in`` | 250, 12 | func48
   ``phy_lane*_data``, ``ring_out`` | 143, 15 | shift
   mostly ``u_core.u_lanes`` (13) and ``u_core.u_scheduler`` (5) | 22 | func48

The main cause: macro clocks only slightly early at FF
------------------------------------------------------

The 2,294 register file buffers sit on 1,377 macro input pins, about 1.7 a
pin. The tree step hangs each macro clock gate so that its pin arrives 20 to
45 ps before the launch registers, judged on placement estimates at slow
func48. On the routed layout they arrive less early. Each figure below is the
mean early arrival of the launch flops of that port less the macro pin's.

.. csv-table::
   :header: Clock pins, Early by at FF (ps), Early by at SS (ps)
   :delim: |

   chunk_ram ``wclk`` (16) | 15.1 to 21.1 (before 16.5 to 27.2) | 12.2 to 20.9
   chunk_ram ``rclk`` (16) | 12.5 to 26.5 (before 16.9 to 38.0) | 10.9 to 26.7
   lane_ram ``wclk`` (4) | 18.1 to 34.3 (before 18.2 to 25.8) | 14.9 to 36.2
   lane_ram ``rclk`` (4) | -9.7 to 0.2 (before -9.3 to 2.9) | -22.9 to -13.1

With the pins about 17 ps early on average, the flop's 33 ps clock-to-output
falls some 8 ps short of the 58 ps that the macro asks for, and the repair's 5 ps
margin makes that about 13 ps, one or two buffers on every pin. From each pin's
slack and buffer chain at FF, the buffers still needed with the macro clocks
earlier come out as follows (the per-pin model scaled to the actual count):

.. csv-table::
   :header: Macro clocks earlier at FF by, 0 ps, 5 ps, 10 ps, 15 ps, 20 ps
   :delim: |

   register file hold buffers, before | 2,155 | about 1,600 | about 160 | about 30 | about 3
   register file hold buffers, after | 2,294 | about 1,810 | about 255 | about 12 | about 2

Moving the macro clocks 10 ps earlier at FF (about 15 ps at SS, a window of
35 to 60 ps in place of the 20 to 45 ps of ``flow/macro_clocks.tcl``) would
save about 2,000 buffers, some 160 um^2 and 30 uW of leakage at SS (3.1 uW at
TT).

The skew limit leaves room for the move. The specification's limit of 80 ps
per domain counts the macro clock pins, which are the earliest sinks of the
core tree. On the rebuilt layout (own clock report) the core tree reads 52.4
ps in func48 and func24, from 226.2 ps at ``bank[8]`` ``rclk`` to 278.5 ps,
and scan_clk reads 55.9 ps over all trees in shift, so the move would bring
them to about 68 and 72 ps. The sign-off's ``clock_skew_ns`` of the rebuilt
layout (66.3 ps) is the core_fast spread at FF over register clock pins
alone, from the core mux's ``u_fast_enable`` to
``g_model[7].u_model.high_pending``, so the move would not change it.

We tried it in a trial build from the same files with the window of
``flow/macro_clocks.tcl`` set to 30 to 55 ps (``build/lead_flow``, not
committed). The tree stage placed 34 of the 40 macro pins in the window, but
the flow's timer still showed the pins short of their hold at the repair
stage, which added 3,100 cells against 3,002, and the final layout held 3,237
hold buffers against 3,009. func48 setup in the flow's timer fell from +40.4
to +29.3 ps. The per-pin model above therefore overstates the saving, most
likely because the repair runs on placement estimates, where the pins read
earlier than after routing, and the trial was not taken. The cause stays
open: a fix must judge the macro pins' lead on the routed clock arrival at
FF rather than at SS on the placed tree. The lane_ram read clocks arrive
after their launch flops and carry 17 buffers.

The scan_out chains are gone
----------------------------

On the previous layout the flow's scan-port variant asked scan_out to change
no earlier than 380 ps after each functional clock. The repair met that with
chains of up to 20 buffers on the last flop of each chain, ahead of the
functional loads of the same net, and 15 of them after ``wait_left[11]``
limited the worst setup paths. ``72cebeb`` took that bound out of the
variant, and the rebuilt layout has no hold buffer between any chain-end flop
and its functional loads or its scan_out gate. The 17 buffers that reach
scan_out all sit on scan_en, and the one buffer near a chain end
(``hold5947`` after ``phy_lane3_data[32]``) lies on that port's own branch
and is counted with the ports. The scan paths class fell from 499 to 273
buffers, and the scan_out branch buffer proposed before is not needed.

Other classes
-------------

The 46 buffers on scan_en (132 before) serve no check of the three sign-off
modes, which all hold scan_en constant. They come from the flow's variant,
where scan_en launches at the clock pin with no latency. The PHY and ring
outputs carry 158 buffers bound by shift (447 before), and the DP and ring inputs
262 bound by func48.

Not checked
-----------

The saving is a model from each pin's slack and chain delay, not a rebuilt
layout, and so are the skew figures with the move. Leakage is taken from the
Liberty, not from a power run, and the macro hold figures rest on the
typical-only register file views.
