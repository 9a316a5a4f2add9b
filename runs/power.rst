Power of release 1.1
====================

Release 1.0 spent 18.9 mW of logic power at the 48G workload, 10.6 mW of it
in flops whose clock pins took their internal power every cycle, although
8,321 of the 9,413 flops hardly switch (``baseline_1_0.rst``). Release 1.1
clocks 6,646 flops through 137 register clock gates, one for each group that
loads on one condition. This change to the RTL after its freeze was made for
that power table.

The figures come from the whole sign-off run with ``--record`` on the 1.1
layout (commit ``0e854bf``, SIGNOFF PASS), test ``workload48``, mode func48,
TT, split by ``make power-table`` (``scripts/power_table.py``), whose output
is copied below unchanged. It reconciles with the report within 0.000%. The
macros' share is an estimate from their typical views: the run adds 2.0 mW
for each chunk_ram and 1.2 mW for each lane_ram to what their Liberty
charges.

Power by class (mW)
-------------------

.. csv-table::
   :header: Class, Cells, Internal, Switching, Leakage, Total, Share of logic
   :delim: |

   macros, Liberty part (estimate) | 20 | 9.413 | 0.021 | 2.578 | 12.012 | 
   macros, added per macro (estimate) | 20 |  |  |  | 36.800 | 
   registers | 9436 | 3.690 | 0.218 | 0.028 | 3.936 | 41.3%
   clock gates, macro | 40 | 0.031 | 0.043 | 0.001 | 0.075 | 0.8%
   clock gates, register | 137 | 0.125 | 0.039 | 0.005 | 0.169 | 1.8%
   clock buffers | 737 | 1.419 | 1.644 | 0.026 | 3.089 | 32.4%
   clock muxes | 4 | 0.004 | 0.004 | 0.000 | 0.008 | 0.1%
   hold buffers | 763 | 0.015 | 0.034 | 0.001 | 0.049 | 0.5%
   other logic | 36117 | 0.703 | 1.439 | 0.071 | 2.213 | 23.2%
   logic (power_mw - macro_power_mw) | 47234 | 5.987 | 3.422 | 0.132 | 9.540 | 100.0%
   macros (macro_power_mw, estimate) | 20 |  |  |  | 48.812 | 
   all (power_mw) | 47254 | 15.400 | 3.443 | 2.710 | 58.352 |

.. csv-table:: 1.0 against 1.1 (mW)
   :header: Figure, "1.0", "1.1"
   :delim: |

   logic power (total less the macros' share) | 18.89 | 9.54
   registers | 10.59 | 3.94
   clock gates | 0.09 | 0.24
   clock buffers and muxes | 4.79 | 3.10
   hold buffers | 0.51 | 0.05
   other logic | 2.92 | 2.21
   macros (estimate) | 48.81 | 48.81
   total | 67.70 | 58.35

The register clock pins now take 3.7 mW of internal power against 10.3 mW,
and the clock tree's switching fell from 3.0 to 1.6 mW because the gated
branches' wires and pins stop with their gates. The clock buffers grew from
407 to 737 cells with the gated branches, the taps and the launch delay
buffers, and still take less. The hold buffers fell from 3,009 to 763 and
from 0.51 to 0.05 mW, most of it because the delay cells switch less
capacitance than chains of BUFx2.

Register clock gates
--------------------

Each gate's flop count follows its GCLK through the tree to register clock
pins. The duty is the fraction of the workload for which its enable is high,
from the activity that the sign-off's power run used. The ten rate-model
gates of a kind behave alike, and slices 8 and 9, which the workload leaves
unused, keep their account gates open most of the time (Open items and weak
points, section "Power").

.. csv-table:: Register clock gates
   :header: Gate, Flops clocked, ENA duty (fraction high), ENA toggle density (1/s)
   :delim: |

   u_chunk_buffer.bank[0].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[0].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[10].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[10].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[11].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[11].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[12].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[12].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[13].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[13].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[14].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[14].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[15].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[15].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[1].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[1].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[2].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[2].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[3].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[3].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[4].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[4].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[5].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[5].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[6].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[6].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[7].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[7].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[8].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[8].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.bank[9].u_read_gate.u_icg | 7 | 0.0227 | 5.115e+07
   u_chunk_buffer.bank[9].u_write_gate.u_icg | 71 | 0.0409 | 5.115e+07
   u_chunk_buffer.u_read_data_gate.u_icg | 64 | 0.3634 | 3.082e+08
   u_core.u_config.u_apply_gate.u_icg | 612 | 0.0044 | 1.279e+05
   u_core.u_config.u_layout_gate.u_icg | 262 | 0.0045 | 1.279e+05
   u_core.u_lanes.u_pair_first_gate.u_icg | 68 | 0.2964 | 6.677e+08
   u_core.u_lanes.u_write_data_gate.u_icg | 136 | 0.2964 | 6.677e+08
   u_core.u_packetizer.g_release[0].u_release_gate.u_icg | 24 | 0.0499 | 3.84e+07
   u_core.u_packetizer.g_release[1].u_release_gate.u_icg | 24 | 0.0499 | 3.866e+07
   u_core.u_packetizer.g_release[2].u_release_gate.u_icg | 24 | 0.0499 | 3.849e+07
   u_core.u_packetizer.g_release[3].u_release_gate.u_icg | 24 | 0.0499 | 3.866e+07
   u_core.u_packetizer.g_release[4].u_release_gate.u_icg | 24 | 0.0499 | 3.849e+07
   u_core.u_packetizer.g_release[5].u_release_gate.u_icg | 24 | 0.0499 | 3.866e+07
   u_core.u_packetizer.g_release[6].u_release_gate.u_icg | 24 | 0.0499 | 3.849e+07
   u_core.u_packetizer.g_release[7].u_release_gate.u_icg | 24 | 0.0499 | 3.866e+07
   u_core.u_packetizer.g_release[8].u_release_gate.u_icg | 24 | 0.0045 | 4.262e+04
   u_core.u_packetizer.g_release[9].u_release_gate.u_icg | 24 | 0.0045 | 4.262e+04
   u_core.u_packetizer.g_slice[0].u_account_gate.u_icg | 37 | 0.0963 | 3.197e+06
   u_core.u_packetizer.g_slice[0].u_status_gate.u_icg | 11 | 0.0978 | 3.112e+06
   u_core.u_packetizer.g_slice[1].u_account_gate.u_icg | 37 | 0.1048 | 3.197e+06
   u_core.u_packetizer.g_slice[1].u_status_gate.u_icg | 11 | 0.1063 | 3.112e+06
   u_core.u_packetizer.g_slice[2].u_account_gate.u_icg | 37 | 0.1135 | 3.197e+06
   u_core.u_packetizer.g_slice[2].u_status_gate.u_icg | 11 | 0.1149 | 3.112e+06
   u_core.u_packetizer.g_slice[3].u_account_gate.u_icg | 37 | 0.1219 | 3.197e+06
   u_core.u_packetizer.g_slice[3].u_status_gate.u_icg | 11 | 0.1233 | 3.112e+06
   u_core.u_packetizer.g_slice[4].u_account_gate.u_icg | 37 | 0.1304 | 3.197e+06
   u_core.u_packetizer.g_slice[4].u_status_gate.u_icg | 11 | 0.1318 | 3.112e+06
   u_core.u_packetizer.g_slice[5].u_account_gate.u_icg | 37 | 0.1390 | 3.197e+06
   u_core.u_packetizer.g_slice[5].u_status_gate.u_icg | 11 | 0.1404 | 3.112e+06
   u_core.u_packetizer.g_slice[6].u_account_gate.u_icg | 37 | 0.1474 | 3.026e+06
   u_core.u_packetizer.g_slice[6].u_status_gate.u_icg | 11 | 0.1488 | 2.941e+06
   u_core.u_packetizer.g_slice[7].u_account_gate.u_icg | 37 | 0.1559 | 3.026e+06
   u_core.u_packetizer.g_slice[7].u_status_gate.u_icg | 11 | 0.1572 | 2.771e+06
   u_core.u_packetizer.g_slice[8].u_account_gate.u_icg | 37 | 0.8723 | 8.525e+04
   u_core.u_packetizer.g_slice[8].u_status_gate.u_icg | 11 | 0.8723 | 8.525e+04
   u_core.u_packetizer.g_slice[9].u_account_gate.u_icg | 37 | 0.8723 | 8.525e+04
   u_core.u_packetizer.g_slice[9].u_status_gate.u_icg | 11 | 0.8723 | 8.525e+04
   u_core.u_packetizer.u_aligner.g_entry[0].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[1].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[2].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[3].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[4].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[5].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[6].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.g_entry[7].u_fifo_gate.u_icg | 64 | 0.0477 | 1.074e+08
   u_core.u_packetizer.u_aligner.u_held_gate.u_icg | 56 | 0.3815 | 3.297e+08
   u_core.u_packetizer.u_out_gate.u_icg | 68 | 0.5929 | 6.218e+08
   u_core.u_packetizer.u_queue_gate.u_icg | 32 | 0.5930 | 6.577e+08
   u_core.u_packetizer.u_reader.g_slice[0].u_state_gate.u_icg | 26 | 0.0522 | 4.122e+07
   u_core.u_packetizer.u_reader.g_slice[1].u_state_gate.u_icg | 26 | 0.0522 | 4.147e+07
   u_core.u_packetizer.u_reader.g_slice[2].u_state_gate.u_icg | 26 | 0.0522 | 4.113e+07
   u_core.u_packetizer.u_reader.g_slice[3].u_state_gate.u_icg | 26 | 0.0522 | 4.147e+07
   u_core.u_packetizer.u_reader.g_slice[4].u_state_gate.u_icg | 26 | 0.0522 | 4.13e+07
   u_core.u_packetizer.u_reader.g_slice[5].u_state_gate.u_icg | 26 | 0.0522 | 4.13e+07
   u_core.u_packetizer.u_reader.g_slice[6].u_state_gate.u_icg | 26 | 0.0522 | 4.13e+07
   u_core.u_packetizer.u_reader.g_slice[7].u_state_gate.u_icg | 26 | 0.0522 | 4.147e+07
   u_core.u_packetizer.u_reader.g_slice[8].u_state_gate.u_icg | 26 | 0.0045 | 1.279e+05
   u_core.u_packetizer.u_reader.g_slice[9].u_state_gate.u_icg | 26 | 0.0045 | 1.279e+05
   u_core.u_packetizer.u_reader.u_entry_gate.u_icg | 24 | 0.3815 | 3.297e+08
   u_core.u_packetizer.u_reader.u_header_gate.u_icg | 45 | 0.0061 | 1.364e+07
   u_core.u_packetizer.u_reader.u_packet_gate.u_icg | 63 | 0.3694 | 3.082e+08
   u_core.u_packetizer.u_start_gate.u_icg | 29 | 0.0061 | 1.364e+07
   u_core.u_scheduler.g_model[0].u_model.u_fraction_gate.u_icg | 33 | 0.3628 | 4.045e+08
   u_core.u_scheduler.g_model[0].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[0].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[0].u_model.u_limit_gate.u_icg | 21 | 0.0978 | 3.239e+06
   u_core.u_scheduler.g_model[1].u_model.u_fraction_gate.u_icg | 33 | 0.3603 | 4.025e+08
   u_core.u_scheduler.g_model[1].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[1].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[1].u_model.u_limit_gate.u_icg | 21 | 0.1062 | 3.239e+06
   u_core.u_scheduler.g_model[2].u_model.u_fraction_gate.u_icg | 33 | 0.3577 | 3.98e+08
   u_core.u_scheduler.g_model[2].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[2].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[2].u_model.u_limit_gate.u_icg | 21 | 0.1149 | 3.239e+06
   u_core.u_scheduler.g_model[3].u_model.u_fraction_gate.u_icg | 33 | 0.3552 | 3.96e+08
   u_core.u_scheduler.g_model[3].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[3].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[3].u_model.u_limit_gate.u_icg | 21 | 0.1233 | 3.239e+06
   u_core.u_scheduler.g_model[4].u_model.u_fraction_gate.u_icg | 33 | 0.3527 | 3.94e+08
   u_core.u_scheduler.g_model[4].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[4].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[4].u_model.u_limit_gate.u_icg | 21 | 0.1318 | 3.239e+06
   u_core.u_scheduler.g_model[5].u_model.u_fraction_gate.u_icg | 33 | 0.3502 | 3.895e+08
   u_core.u_scheduler.g_model[5].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.73e+07
   u_core.u_scheduler.g_model[5].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[5].u_model.u_limit_gate.u_icg | 21 | 0.1404 | 3.239e+06
   u_core.u_scheduler.g_model[6].u_model.u_fraction_gate.u_icg | 33 | 0.3489 | 3.889e+08
   u_core.u_scheduler.g_model[6].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.722e+07
   u_core.u_scheduler.g_model[6].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[6].u_model.u_limit_gate.u_icg | 21 | 0.1487 | 3.069e+06
   u_core.u_scheduler.g_model[7].u_model.u_fraction_gate.u_icg | 33 | 0.3463 | 3.867e+08
   u_core.u_scheduler.g_model[7].u_model.u_frame_gate.u_icg | 32 | 0.0634 | 6.722e+07
   u_core.u_scheduler.g_model[7].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[7].u_model.u_limit_gate.u_icg | 21 | 0.1572 | 2.898e+06
   u_core.u_scheduler.g_model[8].u_model.u_fraction_gate.u_icg | 33 | 0.0045 | 1.279e+05
   u_core.u_scheduler.g_model[8].u_model.u_frame_gate.u_icg | 32 | 0.0045 | 4.262e+04
   u_core.u_scheduler.g_model[8].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[8].u_model.u_limit_gate.u_icg | 21 | 0.8722 | 2.131e+05
   u_core.u_scheduler.g_model[9].u_model.u_fraction_gate.u_icg | 33 | 0.0045 | 1.279e+05
   u_core.u_scheduler.g_model[9].u_model.u_frame_gate.u_icg | 32 | 0.0045 | 4.262e+04
   u_core.u_scheduler.g_model[9].u_model.u_level_gate.u_icg | 77 | 0.5975 | 6.577e+08
   u_core.u_scheduler.g_model[9].u_model.u_limit_gate.u_icg | 21 | 0.8722 | 2.131e+05
   u_ingest.u_config.u_derived_gate.u_icg | 146 | 0.0046 | 1.705e+05
   u_ingest.u_config.u_layout_gate.u_icg | 262 | 0.0044 | 1.279e+05
   u_ingest.u_tracker.u_chunk_gate.u_icg | 51 | 0.0109 | 1.364e+07
   u_ingest.u_tracker.u_line_gate.u_icg | 18 | 0.0014 | 1.705e+06
   u_ingest.u_tracker.u_region_gate.u_icg | 340 | 0.0155 | 1.377e+07

Release 1.1 against 1.0
-----------------------

Release 1.1 is release 1.0 with register clock gating, a macro clock lead
judged at FF and a setup ECO. Its layout was rebuilt from the committed files
of ``0e854bf``. The whole sign-off with ``--record`` gave **SIGNOFF PASS** (30
checks passed; frozen, antenna, levels and record not applicable), and the
own checks passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Source
   * - logic power at the 48G workload (total less the macros' share)
     - 18.89 mW
     - 9.54 mW
     - sign-off power, this record
   * - total power, macros' share (estimate)
     - 67.70 mW, 48.81 mW
     - 58.35 mW, 48.81 mW
     - sign-off power
   * - flops behind register clock gates
     - 0
     - 6,646 of 9,436, 137 gates
     - this record
   * - hold buffers, on register-file inputs
     - 3,009, 2,294
     - 763, 485
     - ``make analysis``, Hold buffers of the final layout
   * - placed cells, cell area
     - 51,604, 7,431.9 um^2
     - 47,234, 7,115.0 um^2
     - sign-off placement
   * - synthesized cells
     - 43,914
     - 41,609
     - sign-off size
   * - setup, func48 SS
     - +50.3 ps
     - +53.5 ps
     - sign-off slack
   * - hold at FF, every mode
     - +4.1 ps
     - +4.6 ps
     - sign-off slack
   * - static IR drop, VDD and VSS (estimate)
     - 1.47%, 1.26%
     - 1.29%, 1.12%
     - sign-off ir, Static IR drop of the rebuilt layout

Not checked
-----------

Power at the 24G workload and in shift was not run. The macros' share is a
fixed allowance, so the 1.1 total changes only by the logic.
