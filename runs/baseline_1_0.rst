Release 1.0 baseline for area and power recovery
================================================

Release 1.1 recovers area and power with the function and every timing
margin kept. This table fixes the 1.0 figures that it is measured against,
before any change to the RTL, constraints or flow.

Every figure comes from the layout of release 1.0 (``build/itchen_frl``,
rebuilt from the files of commit ``7b217bf``, ``6_final.def`` sha256
``2e3422d278cefc97``, ``6_final.odb`` sha256 ``f0f6800a72cc81ba``): its whole
sign-off run with ``--record`` (verdict PASS, ``report.json`` figures), the
per-instance power table of that run (``power/instances.tsv``, 48G workload
``test=workload48``, TT), the own clock report of ``make own-checks`` and the
hold-buffer table of ``make analysis`` (``hold_buffers.rst``). Timing is in
ps, power in mW. Figures that include a register-file path or the macros'
power rest on their typical-only views and are estimates.

Cells and area
--------------

.. csv-table::
   :header: Figure, 1.0, Source
   :delim: |

   placed cells (no fill, tap, decap) | 51,604 | sign-off placement
   synthesized cells, registers | 43,914, 9,413 | sign-off size
   cell area (um^2) | 7,431.9 | sign-off placement
   utilization | 59.6% | sign-off placement
   die area (um^2), core | 22,483.5, 168.48 x 129.60 um | sign-off placement
   SLVT share of cells | 9.18% (4,736) | own clock report

Hold buffers by class
---------------------

.. csv-table::
   :header: Class, Buffers, Area (um^2)
   :delim: |

   register-file inputs | 2,294 | 178.6
   scan paths | 273 | 25.1
   ports (DP and ring inputs 262, PHY and ring outputs 158) | 420 | 35.3
   register to register | 22 | 1.7
   all | 3,009 | 240.6

Power at the 48G workload
-------------------------

The sign-off's total is 67.70 mW, of which 48.81 mW is the macros' share
(estimate), so the logic takes 18.89 mW.

.. csv-table::
   :header: Group (sign-off), mW
   :delim: |

   sequential | 10.59
   clock network | 4.87
   combinational | 3.43
   macros (estimate) | 48.81
   internal, switching, leakage (cells and macro pins) | 22.65, 5.55, 2.70

By the per-instance table, the 9,413 flops take 10.26 mW internal, 0.30 mW
switching and 0.03 mW leakage. The 8,321 flops whose own switching power is
under 0.1 uW take 8.8 mW of internal power between them. The 40 macro clock
gates take 0.09 mW and the 3,009 hold buffers 0.51 mW.

Timing
------

.. csv-table::
   :header: Mode, "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"
   :delim: |

   func48 | +50.3 | +277.6 | +364.6 | +21.9 | +9.9 | +4.1
   func24 | +338.0 | +353.0 | +364.6 | +21.9 | +9.9 | +4.1
   shift | +6,104.6 | +6,284.2 | +6,381.0 | +25.2 | +13.1 | +4.3

Clocks
------

.. csv-table::
   :header: Domain, Insertion, Skew, Source
   :delim: |

   core, func48 (core_fast) | 278.5 | 52.4 | own clock report
   core, func24 (core_slow) | 290.6 | 52.4 | own clock report
   dp_clk | 232.3 | 10.1 | own clock report
   phy_clk | 181.4 | 22.8 | own clock report
   ring_clk | 139.4 | 5.5 | own clock report
   scan_clk, shift, all trees | 343.7 | 55.9 | own clock report
   sign-off ``clock_skew_ns`` | | 66.3 | sign-off clocks

Static IR drop
--------------

VDD 1.47% (10.3 mV), VSS 1.26% (8.8 mV), both at instance ``_050614_`` near
(28.2, 78.6) um (estimate, typical macro views). The layout before the
rebuild gave 1.29% and 1.08%.
