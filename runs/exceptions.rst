Timing exceptions and what they cover
=====================================

Every crossing between the five functional clocks is bounded by
``bound_crossing`` (a ``set_max_delay -ignore_clock_latency`` of the shorter
period, with ``set_false_path -hold``), every reset input by ``bound_reset``,
and the scan inputs by one scan_clk period in the functional modes. Shift
drops the D inputs of the scan flops. This record lists what each exception
covers on the rebuilt final layout and checks each covered endpoint against
the reason given for it in the SDC and in the sign-off's ``[[crossing]]``
list.

Release 1.1
-----------

``make analysis`` on the 1.1 layout (``6_final.odb`` sha256
``5d881a3a1d8dfa1c``, commit ``0e854bf``) lists 51 exceptions, as sign-off counts them, over
16,338 endpoints summed over the modes (1.0: 16,315), every one explained by
a listed reason. The 23 more endpoints are the flops that the register
gating added. The tables below keep the 1.0 record.

The figures come from ``make analysis`` (the ``exceptions`` target, one
session for each mode at SS with wires extracted in the session), run on
``build/itchen_frl/6_final.odb`` (sha256 ``f0f6800a72cc81ba``) at commit
``7b217bf``. That layout was rebuilt after the scan clock balance (``02a19f0``)
and the constraint changes of ``72cebeb``. ``scripts/exception_endpoints.tcl``
records each exception as the SDC calls it and walks back from each endpoint
to the registers of its start clock, and ``scripts/exception_table.py``
matches those against ``signoff/itchen_frl.toml``. The output is
``build/itchen_frl/reports/analysis/exceptions.txt``. The "before" figures
are those of the previous layout (database sha256 ``c61a4596``, DEF sha256
``6f751b9a``), analysed with the scripts and constraints of ``9531f9f``.

.. csv-table::
   :header: Figure, Before, After
   :delim: |

   exception calls (distinct call sites over the modes) | 63 | 51
   path exceptions and case analyses, each functional mode | 48 and 3 | 36 and 3
   path exceptions and case analyses, shift | 9 and 3 | 9 and 3
   covered endpoints, func48, func24, shift (bound and hold apart) | 3,450, 3,450, 9,415 | 3,450, 3,450, 9,415
   covered endpoints, all modes | 16,315 | 16,315
   covered endpoints that no reason explains | 0 | 0
   arcs held by a constant, func48, func24, shift | 109,672, not recorded, 109,711 | 109,352, 109,349, 109,413
   sign-off's exceptions and excepted endpoints | 63 and 16,315 | 51 and 16,315

Narrowing done
--------------

On the previous layout the six ``bound_crossing`` pairs per functional mode
that named the idle core clock covered nothing, and would have bounded any
path of that clock that a later netlist might add. ``constraints/functional.tcl``
now names ``$core_clock`` in the crossings with dp_clk, phy_clk and ring_clk,
and keeps the two lines between core_fast and core_slow, because each mode
uses one of them. The count falls from 63 to 51 and every per-exception
endpoint count is the same as before, so the narrowing removed no cover.

Exceptions by mode
------------------

A crossing's ``set_false_path -hold`` shares the bound's clocks and covers the
same endpoints. It is counted with the bound's figure, as the sign-off counts
it. "Core" is core_fast in func48 and core_slow in func24.

.. csv-table::
   :header: "Exception (modes)", "Endpoints, each of bound and hold", What they are
   :delim: |

   scan_in bound (func48, func24) | 8 | SI of the first flop of each chain
   ``bound_reset`` of each of the four resets (all modes) | 2 each | RESETN of ``u_first`` and SETN of ``u_second`` of its synchronizer
   core_fast to core_slow in func48, core_slow to core_fast in func24 | 1 (0 for the other line) | ``u_core_mux.u_slow_first`` (``u_fast_first``)
   dp_clk to core | 650 | 643 qualified fields, 7 synchronizer first stages
   core to dp_clk | 127 | ``u_release_sync`` (120), ``u_line_release_sync`` (5), two flush and handshake bits
   core to phy_clk, phy_clk to core | 9, 8 | lane write and read counts (7 each), ``u_ring_rst_sync``, flush bits
   dp_clk to phy_clk, phy_clk to dp_clk | 1 each | ``u_phy_flush_sync`` bit 1, ``u_dp_flush_sync`` bit 0
   ring_clk to dp_clk, ring_clk to core | 267, 615 | 265 and 613 staged fields, and two first stages each
   dp_clk, core and phy_clk to ring_clk | 7, 22, 1 | ``u_apply_ack_sync``, ``u_level_sync``, ``u_status_sync``, ``u_model_sync`` (20)
   false path to the scan flops' D pins (shift, ``shift.sdc:43``) | 9,399 | every scan flop, no other pin

Case analysis holds scan_mode and scan_en at 0 in func48 and func24, and at 1
in shift. scan_mode reaches 9,427 register clock pins through the root muxes,
and scan_en the SE pins of the 9,399 scan flops and the eight scan_out gates.
The functional modes stop the idle core clock at its enable flop's QN
(``core_clock_mux.tcl:9``), which takes it off 5,152 clock pins. Shift holds
both core clocks at 0 and leaves exactly the six flops of the core mux
unclocked. The SDC disables no arc, and none is cut for a loop.

How each count follows from its reason
--------------------------------------

An endpoint of a crossing is explained when every register of the start clock
that reaches it is a listed source and, for a synchronizer source, the
endpoint is a first stage. The counts by ``[[crossing]]`` entry are the same
in func48 and func24, and match the previous layout's.

.. csv-table::
   :header: Reason, Endpoints
   :delim: |

   Gray counts (released words, lane counts, queued and released lines) | 144
   status toggles and levels | 28
   apply and layout toggles with their acknowledges | 6
   synchronized resets into the other domains | 10
   rate select and mux enables | 1 + 1
   ring staged fields ``u_ring.cfg_*`` (dp side 265, core side 613) | 878
   dp layout held behind the layout toggle | 263
   line queue entry types ``entry_end`` | 380

All 1,709 crossing endpoints of each functional mode, the 8 reset pins of each
mode, the 8 chain heads and the 9,399 D pins are explained.

Against the sign-off
--------------------

The whole sign-off of the rebuilt layout (``build/signoff/itchen_frl/report.json``,
verdict PASS, DEF sha256 ``2e3422d2``) records 51 exceptions covering 16,315
excepted endpoints, the same totals as here, and every per-exception count in
its ``audit.tsv`` agrees with the table above. It now names ``shift.sdc:43``
for the D-pin false path. The sign-off of the previous layout recorded 63
exceptions and 16,315 endpoints, and named line 41 for that false path.

Not checked
-----------

A hold-only false path is counted from its bound, not from the timer's early
paths, which it removes. The reasons are matched by register names and
structure. Whether a Gray count changes one bit at a time, and whether a
qualified field holds still, is left to the bench.
