Worst setup and hold paths of the final layout
==============================================

The core cycle at func48 is 888.9 ps, and the specification budgets three
kinds of path against it: the chunk read through the bank mux, the rate-model
loop and the Reed-Solomon update. This record gives the ten worst setup
endpoints at func48 SS and the ten worst hold endpoints at FF in each mode,
each with its class and what limits it, and the paths through the register
files apart.

Release 1.1
-----------

``make analysis`` on the 1.1 layout (``6_final.odb`` sha256
``5d881a3a1d8dfa1c``, commit ``0e854bf``) gives these figures; the sections
below keep the 1.0 record. The register clock gates make the gated branches
arrive with the rest of the tree, and the setup ECO resized the six cells of
the worst rate-model paths.

.. csv-table::
   :header: Figure, "1.0, here", "1.1, here", "1.1, sign-off"
   :delim: |

   setup, func48 SS | +40.4 | +45.5 (``u_packetizer.start_slice[2]`` to ``u_reader.address[10]``, skew 40 ps) | +53.5 (same path)
   worst rate-model loop | +42.0 | +50.6 (``drain[160]`` to ``g_model[8].fraction_next[20]``) | 
   hold, func48 and func24 FF | +4.7 (``ring_in[2]``) | +5.6 (scan hop ``bank[3].write_data_q[60]`` to ``bank[6]`` SI, skew 34 ps) | +4.6 (same path)
   hold, func48 SS | +24.0 | +22.2 | +22.2
   Reed-Solomon, crossing bound, chunk buffer bank select | +94.9, +98.5, +129.5 | +88.0, +69.3, +157.1 |

The figures come from ``make analysis`` (the ``worst-paths`` target), run on
``build/itchen_frl/6_final.odb`` (sha256 ``f0f6800a72cc81ba``) at commit
``7b217bf``, the layout rebuilt after ``02a19f0`` and ``72cebeb``. Each mode
and corner is one session with wires extracted in it
(``scripts/timing_worst_paths.tcl``), and ``scripts/timing_worst_table.py``
classes the paths. All slacks are in ps. Skew is the part of the clock
arrivals that works against the check, and depth counts the cells after the
launching register. The "before" figures are those of the previous layout
(database sha256 ``c61a4596``, DEF sha256 ``6f751b9a``), with the scripts and
constraints of ``9531f9f``.

.. csv-table::
   :header: Figure, Before, After
   :delim: |

   setup, func48 SS | +23.7 (``wait_left[11]`` to ``lines_left[7]``, 15 hold buffers) | +40.4 (``position[2]`` to ``available[15]``, skew 54 ps)
   worst rate-model loop | +23.7 | +42.0
   worst crossing bound, Reed-Solomon | +64.0, +84.1 | +98.5, +94.9
   chunk buffer bank select, core mux enable | +153.2, +149.2 | +129.5, +159.1
   hold, func48 and func24 FF | +5.5 (``u_phy_reset``) | +4.7 (``ring_in[2]``)
   hold, shift FF, outside the register files | +5.5 | +6.0
   hold, func48 SS | +21.4 | +24.0

Setup, func48 at SS
-------------------

.. csv-table::
   :header: Slack, Class, Limited by, Depth, "Start, end"
   :delim: |

   40.4 | packetizer byte count | clock skew 54 ps | 21 | ``u_packetizer.position[2]``, ``available[15]``
   42.0 | rate-model loop | logic depth (skew 38 ps) | 25 | ``g_model[8].u_model.fullness[4]``, ``g_model[2].u_model.fullness[14]``
   44.9 | packetizer byte count | clock skew 54 ps | 21 | ``position[2]``, ``available[14]``
   46.5 | rate-model loop | clock skew 41 ps | 22 | ``g_model[5].u_model.fraction_next[0]``, ``fraction_next[20]``
   47.6 | packetizer reader | clock skew 44 ps | 22 | ``u_reader.left[9]``, ``u_reader.offset[3]``
   48.8 | rate-model loop | clock skew 58 ps | 25 | ``g_model[4].u_model.fullness[3]``, ``g_model[2].u_model.fullness[9]``
   49.4 | rate-model loop | clock skew 58 ps | 25 | ``g_model[4].u_model.fullness[3]``, ``g_model[2].u_model.fullness[10]``
   49.9 | rate-model loop | clock skew 58 ps | 25 | ``g_model[4].u_model.fullness[3]``, ``g_model[2].u_model.fullness[5]``
   49.9 | rate-model loop | clock skew 40 ps | 22 | ``g_model[5].u_model.fraction_next[0]``, ``fraction_next[19]``
   50.0 | rate-model loop | clock skew 42 ps | 25 | ``u_config.drain[160]``, ``g_model[8].u_model.fraction_next[20]``

No hold buffer is left on these paths. The eight paths from
``g_model[1].u_model.wait_left[11]`` that led before carried about 300 ps of
hold buffers put on its output for ``scan_out[1]``. The flow's scan-port
variant no longer bounds scan_out, so the rebuilt layout has no such chain
and that flop starts none of the worst paths. What limits setup now is clock
skew of 40 to 58 ps between the launching and capturing leaves. The worst of
the other classes are the Reed-Solomon update at 94.9 (11 cells), the
crossing bound from ``entry_end[3]`` to ``available[110]`` at 98.5 (25
cells), the chunk buffer bank select at 129.5 (10 cells) and the core mux
enable gating check at 159.1 (skew 192 ps). The ports keep 858.5 and more.

Hold at FF
----------

func48 and func24 give the same ten endpoints, with skews within 2 ps, so one
table stands for both. The register file input that ranks third in both
(5.1) is listed apart below.

.. csv-table::
   :header: Slack, Class, Limited by, "Start, end"
   :delim: |

   4.7 | port (ring_in) | the port budget | ``ring_in[2]``, ``u_ring.in_byte[2]/D``
   5.0 | port (ring_in) | the port budget | ``ring_in[7]``, ``u_ring.in_byte[7]/D``
   6.0 | scan shift | clock skew 26 ps | ``u_tracker.chunk_start_address[2]``, ``u_config.chunk_words[4]/SI``
   6.0 | scan shift | clock skew 28 ps | ``u_reader.entry_valid``, ``u_aligner.entry_free/SI``
   6.1 | scan shift | clock skew 28 ps | ``bank[3].read_address_q[5]``, ``read_address_q[6]/SI``
   6.2 | scan shift | clock skew 25 ps | ``u_tracker.pack_second_address[8]``, ``pointer[9]/SI``
   6.6 | core mux synchronizer | clock skew 15 ps, no cell, 9 ps library hold | ``u_core_mux.u_slow_first``, ``u_slow_second/D``
   6.8 | scan shift | clock skew 24 ps | ``u_packetizer.slice_bytes[73]``, ``u_scheduler.packet_bytes_left[2]/SI``
   7.1 | scan shift | clock skew 24 ps | ``u_ingest.word_data[58]``, ``word_data[7]/SI``
   7.2 | scan shift | clock skew 24 ps | ``g_model[9].u_model.limit[7]``, ``fullness[5]/SI``

Shift has no port path among its worst. Its ten are two register file inputs
(5.1 and 6.5, listed apart) and eight scan hops, mostly those above, from 6.0 to
7.3 ps with 28 to 34 ps of skew. The scan hops have no cell between the
flops, so the skew between neighbouring leaves sets them. ``ring_in[2]`` ends
0.3 ps short of the 5 ps margin that hold repair aims at, and is still met.

Paths through the register files
--------------------------------

These rest on the macros' typical-only views with a 10% derate, so the
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Paths
     - Before (estimate)
     - After (estimate)
     - Limited by, start and end after
   * - chunk read through the bank mux, func48 SS
     - 270.1
     - 272.5
     - macro clock-to-output 240 ps, ``bank[1].u_ram.u_macro`` to ``read_data[14]``
   * - into the macro inputs, func48 SS
     - 539.7
     - 532.3
     - clock skew 92 ps, ``u_lanes.write_count[0]`` to ``g_lane[0]`` ``waddr_in[0]``
   * - hold into the macro inputs, every mode at FF
     - 9.6
     - 5.1
     - the macro's 50 ps hold, ``u_lanes.write_data[112]`` to ``g_lane[3]`` ``wdata_in[10]``

The worst register file hold moved from a chunk_ram read address to a lane_ram
write data pin, whose clock arrives about 19 ps before its launch flops at FF
(``hold_buffers.rst``).

Against the sign-off
--------------------

The whole sign-off of the rebuilt layout (``build/signoff/itchen_frl/report.json``,
verdict PASS) reads its own extraction, while the sessions extract in place.

.. csv-table::
   :header: Figure, "Before, sign-off", "Before, here", "After, sign-off", "After, here"
   :delim: |

   setup, func48 SS | +29.4 | +23.7 | +50.3 (``fraction_next[0]`` to ``[20]`` of ``g_model[5]``) | +40.4 (46.5 on that path)
   hold, func48 SS | +21.7 | +21.4 | +21.9 | +24.0
   hold, func48 and func24 FF | +5.7 (``read_address_q[5]`` to ``[3]``) | +5.5 | +4.1 (``ring_in[2]``) | +4.7 (``ring_in[2]``)
   hold, shift FF | not recorded | +5.5 | +4.3 (estimate, ``write_data[112]`` to ``g_lane[3]`` ``wdata_in[10]``) | +5.1 (estimate)

On the previous layout, reading the sign-off's own SPEF (``ANALYSIS_SPEF=...``)
brought the session figures within 0.6 ps of the sign-off's, so the gap was
the session's ``extract_parasitics -for_timing``. The gap at setup is now
about 10 ps and puts a different path first, and the sign-off finds
``ring_in[2]`` 0.9 ps short of the repair's 5 ps margin, still met. The flow's
own final timing (``6_final.log``) reads +40.4 ps setup at slow func48, as
here, and +5.1 ps hold at fast func48 with the flow's scan-port variant.

Not checked
-----------

Only the ten worst paths of each path group were classed, one to an endpoint,
and the class figures take the worst of those and of one path into each unit.
The register file figures rest on the typical views. The session figures of
the rebuilt layout were not rerun with the sign-off's SPEF, so the 10 ps
setup gap is not yet traced to the extraction.
