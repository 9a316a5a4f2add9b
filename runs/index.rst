Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV
and the locked uncertainty, setup and hold in picoseconds, worst over the
modes unless a mode is named. Figures that rest on the typical-only macro
views are estimates. The record of each run gives its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um^2)
     - Record
   * - first placement, 8 slices
     - detailed placement, ideal clocks
     - +35.2 (func48)
     - 0
     - -8.2
     - not routed
     - not run
     - 11,710 cells and macros
     - :doc:`first_placement`
