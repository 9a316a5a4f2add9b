First placement and the number of slices
========================================

The first full pass of the flow ran at NUM_SLICES = 8 on the RTL of commit
``a43298b`` with the flow of commit ``d452e3c``, through synthesis, floorplan,
scan swap, power grid, global and detailed placement, and placed timing in
the three modes with ideal clocks.

.. list-table:: Cell counts at 8 slices
   :header-rows: 1

   * - Stage
     - Cells
     - Notes
   * - synthesis
     - 37,529
     - 8,328 registers, 20 macros included
   * - floorplan
     - 37,509
     - 8,314 scan flops, 5,109 taps not counted
   * - global placement
     - 39,437
     - density overflow 0.0996
   * - detailed placement
     - 40,891
     - 58.2% utilization, SLVT 4.6%

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS
     - Hold WNS (ps)
   * - func48
     - +35.2
     - 0
     - -8.2
   * - func24
     - +353.2
     - 0
     - -8.2
   * - shift
     - +6,409
     - 0
     - -2.1

The worst func48 path ran from ``u_packetizer.start_slice`` through a carry
chain into the slice reader's pool address. The chunk read path arrived at 527
ps with 305 ps of slack, against the 470 ps that the specification estimates
from the typical macro view. The hold misses sit at macro and scan inputs with
ideal clocks and are left to hold repair after the clock tree.

A scratch clock tree and hold repair on this placement added 427 tree cells
and 3,387 hold buffers. Placement repair also put about 1,446 buffers behind
the tie cells on the macros' write masks and unused lane bits, which serve no
function and are to be replaced by a tie cell on each pin.

.. list-table:: Expected final count (placed, without fill, tap and decap)
   :header-rows: 1

   * - NUM_SLICES
     - Synthesis
     - Placement
     - Expected final
   * - 8
     - 37,529
     - 40,891
     - about 44,700
   * - 9
     - 40,670
     - 44,818
     - about 48,800
   * - 10
     - 43,482
     - 47,637
     - about 51,900

Without the tie buffers, ten slices give about 50,500 cells, the nearest to
50,000, so NUM_SLICES was set to 10. The outline at ten slices is 168.0 x
129.6 um, as the specification derives. Clock tree, routing and sign-off were
not run in this pass.
