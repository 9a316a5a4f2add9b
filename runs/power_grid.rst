Static IR drop and the grid over the chunk buffer
=================================================

The first routed layout (flow of commit ``9c1bcb2``) met timing and DRC but
dropped 6.69% on VDD and 6.80% on VSS at the workload's 68.25 mW, against
the specification's 3%. The worst point sat on ``u_chunk_buffer.bank[5]``.

The core M5 straps stop at each macro's halo, and the macro grid had no via
stack up to M8, so over the chunk buffer the M8 straps reached M5 only in the
four channels: four stacks per M8 strap across 99 um, 135 VDD stacks in all.
Each stack had four cuts a via layer (about 7 ohm), a cap that had been set
to clear the kit deck's M6 width rule, and the busiest carried 3.17 mA, so
about 22 mV fell in that stack alone. Re-running sign-off's drop analysis on
that layout with one group of layers made ideal showed where the drop built
up:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VDD drop
   * - none (as built)
     - 6.69%
   * - M5 and M6 straps
     - 1.52%
   * - V5 to V7 stacks
     - 4.33%
   * - M1 to M4 rails
     - 5.96%
   * - M8 and M9 mesh
     - 6.48%

So wider M8 and M9 straps would not have helped. Two changes were sized on the
same layout:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 6.69%
     - 6.80%
   * - stacks from the macros' own M5 straps to M8
     - 2.56%
     - 2.19%
   * - and M8 at half pitch (10.8 um)
     - 1.29%
     - 1.08%
   * - and M9 at half pitch as well
     - 1.26%
     - not run

The flow took the second row's grid (commit ``695bedf``): 490 VDD stacks,
the busiest at 0.61 mA, M6 pads at most 0.396 um tall, M7 still free of
straps. Split cuts reached 1.90% but left single-cut M7 pads below the
minimum area. The partial sign-off on that layout (``build/signoff_partial4``)
passed routing, power, ir, drc, lvs, slack, clocks and electrical: 68.17 mW,
VDD 1.29% (9.04 mV), VSS 1.08% (7.56 mV). Setup slack at func48 SS fell from
59 to 29 ps, on a dp_clk to core_fast bounded crossing, and was not looked
into. The DRC deck checked 51 of 252 windows, 16 of them over macros.
