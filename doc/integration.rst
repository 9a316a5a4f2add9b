Itchen-FRL integration notes
============================

Itchen-FRL sits between the DisplayPort receive link layer, which abuts its
west edge, and the HDMI TX PHY on its east edge. The register ring enters on
the north edge, and the core clocks, core reset and scan ports on the south.
It is one flat ASAP7 block on a single supply, with no partition inside. Port
behaviour and the register map are in the Itchen-FRL interface document, and
the internals in the Itchen-FRL design specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Source
     - Relation
   * - core_fast
     - ``core_fast_clk``
     - 1.125 GHz
     - chip PLL
     - drives the core while ``rate`` is 0
   * - core_slow
     - ``core_slow_clk``
     - 562.5 MHz
     - chip PLL, divided
     - drives the core while ``rate`` is 1, exclusive with core_fast past the
       block's clock mux
   * - dp_clk
     - ``dp_clk``
     - 625 MHz
     - DP link layer
     - asynchronous
   * - phy_clk
     - ``phy_clk``
     - 333.3 MHz (48G), 166.7 MHz (24G)
     - HDMI TX PHY
     - asynchronous, frequency set by the mode
   * - ring_clk
     - ``ring_clk``
     - 100 MHz
     - chip control
     - asynchronous
   * - scan_clk
     - ``scan_clk``
     - 100 MHz
     - test controller
     - replaces every root while ``scan_mode`` is high

No phase relation is needed between any two clocks, because every crossing
inside the block is synchronized. Both core clocks must run whenever the block
is in functional operation. The glitch-free mux stops the old clock on its own
falling edge before it starts the new one, so a rate change or a core reset
(which returns the mux to core_fast) stalls if either clock is stopped.

``scan_mode`` is static and must be held low in functional operation. While it
is high, ``scan_clk`` reaches every root through one cell. ``scan_en`` is low
in functional operation and high during shift.

The chip's clock unit balances the block against its neighbours, so it needs
the insertion delay from each clock pin to the registers. The specification
caps it after the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay limit at SS
     - Measured
   * - core (core_fast and core_slow, both functional modes)
     - 380 ps
     - to be filled from the runs
   * - phy_clk
     - 350 ps
     - to be filled from the runs
   * - dp_clk, ring_clk
     - none
     - to be filled from the runs

Skew is at most 80 ps in each domain.

Port timing
-----------

Input and output budgets count from the mean arrival of the clock at the
block's own registers, except the PHY outputs, which are timed against the
``phy_clk`` pin because the PHY captures on its own tree without deskew. Hold
is checked with 0 ps at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``dp_data``, ``dp_byte_valid``, ``dp_frame_start``,
       ``dp_line_start``, ``dp_slice_start``
     - dp_clk
     - input delay up to 640 ps (40%)
   * - ``phy_lane0_data`` to ``phy_lane3_data``
     - phy_clk
     - output delay 55% of the period at the pin (1.65 ns in 48G, 3.3 ns in
       24G)
   * - ``ring_in``, ``ring_out``
     - ring_clk
     - 5 ns each way (50%)
   * - ``scan_in``, ``scan_out``, and every other data port in shift
     - scan_clk
     - 3 ns each way (30%)

The block is timed with every input driven by a BUFx4f_ASAP7_75t_L and every
output loaded with 5 fF. A heavier load or a weaker driver at the chip level
must be checked against the block's Liberty view.

Resets
------

Every reset is active low, may be asserted at any time and is released through
a synchronizer in its own domain. A dp, core or phy reset flushes the whole
datapath, so the stream restarts at a block boundary with no packet in
progress and the ingest waits for the next frame start.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Configuration afterwards
   * - ``dp_rst_n``
     - 48 ns
     - dp configuration cleared, apply needed
   * - ``core_rst_n``
     - 48 ns
     - core configuration cleared, apply needed, core clock back on core_fast
   * - ``phy_rst_n``
     - 48 ns
     - kept
   * - ``ring_rst_n``
     - 40 ns
     - datapath runs on as applied, staged registers and flags at reset
       values

The 48 ns minimum is eight cycles of phy_clk in 24G mode, so that every
datapath domain is in its flush at one time. It holds only while dp_clk,
phy_clk and the selected core clock run. A reset given while one of them is
stopped must last until that clock has run for 48 ns. For three cycles after a
reset ends, the domain ignores its inputs, so DP words and ring bytes offered
then are lost.

At power-up all four resets are held together until every clock runs, and can
then be released in any order.

Register ring
-------------

The block is one node of the chip's register ring and answers to node address
``10`` (hex), which is fixed in the RTL. No other node on the ring may use it.
The node adds four ``ring_clk`` cycles to the ring's loop delay. During its own
ring reset, and for three cycles after, it sends ``00`` on ``ring_out``, so any
frame passing through in that time is lost and the ring master has to send it
again.

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS``. The power grid is an M8 and M9
mesh over M5 and M6 straps, and its top straps on M9 are the block's supply
pins. The chip connects its own grid to them. Signals use M1 to M7 only, and
M7 carries no supply apart from the via stacks between M6 and M8.

The block keeps static IR drop within 3% on each rail, measured from its M9
pins, at the power of the 48G workload with 2.0 mW added for each chunk_ram
and 1.2 mW for each lane_ram. The chip's own drop up to the pins adds to this
and must be budgeted separately.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the 48G workload
     - to be filled from the runs
   * - static IR drop, VDD and VSS
     - to be filled from the runs

Floorplan and pins
------------------

The outline is a rectangle of aspect 1.3:1 (width to height), sized for 53%
starting utilization and fixed at RTL freeze from the synthesized area. The
estimate in the specification is a core of about 168 x 129 um. Data enters on
the west edge and leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die width and height
     - to be filled from the runs
   * - core width and height
     - to be filled from the runs

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``dp_clk``, ``dp_rst_n``, ``dp_data``, ``dp_byte_valid``,
       ``dp_frame_start``, ``dp_line_start``, ``dp_slice_start``
   * - east
     - ``phy_clk``, ``phy_rst_n``, ``phy_lane0_data`` to ``phy_lane3_data``
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
   * - south
     - ``core_fast_clk`` and ``core_slow_clk`` mid-way along the edge,
       ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

Exact pin positions and layers are those of the delivered LEF.

Delivered views
---------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout
   * - LEF
     - outline, signal pins, M9 supply pins and obstructions
   * - Liberty
     - timing model of the ports at SS (0.63 V, 100 C) and FF, for each
       functional mode
   * - netlist
     - final Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics of the final layout at maximum and minimum RC
   * - SDC
     - one for each mode (func48, func24 and shift)
   * - register map
     - the Register map section of the Itchen-FRL interface document

The chunk_ram and lane_ram macros are ASAP7's fakeregfile_128x64 and
fakeregfile_64x64. These have LEF and Liberty views but no layout, so they are
empty cells in the GDS. Their Liberty is typical only and timed with a 10%
derate, so every figure that rests on them is an estimate.

The eight scan chains pass through inverting scan flops, so test patterns must
be generated from the delivered netlist.

Firmware
--------

The node answers every ring write in its command byte, with ``80`` or'ed in
when done and ``C0`` when refused. Firmware checks the answer to every write,
because writes to configuration registers are refused while an apply is
pending.

Bring-up
~~~~~~~~

#. Hold all four resets low with ``scan_mode`` and ``scan_en`` low, and start
   every clock, with phy_clk at the frequency of the first mode. Keep the
   resets low for at least 48 ns with the clocks running, then release them.
#. Read ``ID``. It returns ``49``, ``46``, NUM_SLICES and the version ``01``
   from the top byte down.
#. Write ``CHUNK``, ``FRAME``, ``REGION_s`` of every active slice, ``LINE``,
   ``RC_SIZE``, ``DRAIN_s``, ``THRESHOLD_s`` and ``DELAY_s``, then ``CONTROL``
   with ``ingest_enable`` set and ``rate`` matching phy_clk.
#. Write 1 to ``APPLY`` and poll it until ``pending`` reads 0 and both
   ``dp_configured`` and ``core_configured`` read 1.
#. Clear ``STATUS``, ``MODEL_HIGH`` and ``MODEL_LOW`` by writing ones.

The ingest starts at the next ``dp_frame_start``, and the lanes send ``IDLE``
until the first 16 words are stored. Because the ingest was stopped and every
region empty after the reset, this first apply always takes the layout.

Apply
~~~~~

#. Read ``APPLY`` and wait until ``pending`` reads 0.
#. Write the changed configuration registers.
#. Write 1 to ``APPLY`` and poll until ``pending`` reads 0.
#. If the layout was changed, read ``STATUS`` and check that
   ``layout_refused`` is 0.

Core fields (``rate``, ``LINE``, ``RC_SIZE``, ``DRAIN_s``, ``THRESHOLD_s``,
``DELAY_s``) can be applied while packets flow, and take effect together at a
beat boundary.

Layout change
~~~~~~~~~~~~~

A new video mode usually brings a new chunk size, slice count, frame height or
region split. The layout is taken only while the ingest is stopped and every
region is empty, so the change takes two applies.

#. Write ``CONTROL`` with ``ingest_enable`` clear and ``rate`` unchanged, and
   apply. The frame in progress is closed, the line in progress is discarded
   without a flag, and the remainders of the frame go out as padded packets.
#. Poll ``APPLY`` until ``drained`` reads 1. The regions empty at the link
   rate unless the thresholds hold slices back, in which case draining can
   take up to the rest of the frame's decoding time. A timeout should allow at
   least one frame period.
#. Write ``CHUNK``, ``FRAME`` and ``REGION_s``, any core fields for the new
   mode, and ``CONTROL`` with ``ingest_enable`` set.
#. Apply, wait for ``pending`` to read 0, and check ``layout_refused``.
#. Clear ``STATUS``, ``MODEL_HIGH`` and ``MODEL_LOW``. A frame cut short
   leaves each model draining a frame that will not arrive, so ``MODEL_LOW``
   is expected to be set by then.

The ingest then waits for the next ``dp_frame_start``.

Rate change
~~~~~~~~~~~

A change between 48G and 24G switches the core clock inside the block and
phy_clk outside it. The core must run on core_fast whenever phy_clk runs at
333.3 MHz, because core_slow supplies 2.25 G characters/s against the 2.67 G/s
that a 48G link takes, and the lane FIFOs would underrun. The order of the two
steps therefore depends on the direction.

From 24G to 48G:

#. Write ``CONTROL`` with ``rate`` = 0 and the 48G values of ``LINE``,
   ``RC_SIZE``, ``DRAIN_s``, ``THRESHOLD_s`` and ``DELAY_s``.
#. Apply and wait for ``pending`` to read 0. The core then runs on
   core_fast.
#. Change phy_clk to 333.3 MHz.

From 48G to 24G:

#. Change phy_clk to 166.7 MHz.
#. Write ``CONTROL`` with ``rate`` = 1 and the 24G core fields, apply, and
   wait for ``pending`` to read 0.

Between the two steps the models drain by the other rate's figures per beat.
In both orders this makes them overestimate the sink's fullness, so they hold
packets back rather than overfill the sink.

During the change every phy_clk cycle must be at least 3.0 ns long, with
neither phase shorter than 1.5 ns. If the PHY cannot promise that, the chip
holds ``phy_rst_n`` low across the change. That flushes the datapath but
keeps the configuration, so no apply is needed afterwards.

After a reset
~~~~~~~~~~~~~

After ``dp_rst_n`` or ``core_rst_n`` alone, ``dp_configured`` or
``core_configured`` reads 0 and the datapath holds. The staged registers are
unchanged, so firmware writes 1 to ``APPLY`` and waits for both bits to read
1. After a dp reset the ingest is stopped and the regions are empty, so the dp
domain takes the staged layout. After a core reset the dp domain passes its
kept layout to the core again, and nothing is refused.

After ``phy_rst_n`` alone nothing is needed.

After ``ring_rst_n`` alone the datapath runs on, but the staged registers are
back at their reset values and the sticky flags are lost. Firmware rewrites
every configuration register with the values it wants the datapath to run on
before the next apply, since that apply would otherwise send the reset values.
If the ring reset may have cut an apply short, each domain holds either its
whole old or its whole new set, so firmware applies the rewritten values once
more.
