Itchen-FRL integration notes
============================

Itchen-FRL sits between the DisplayPort receive link layer, which abuts its
west edge, and the HDMI TX PHY on its east edge. The register ring enters on
the north edge, and the core clocks, core reset and scan ports on the south.
It is one flat ASAP7 block of 170.64 x 131.76 um on a single supply, with no
partition inside. Port behaviour and the register map are in the Itchen-FRL
interface document, and the internals in the Itchen-FRL design
specification. This document gives what the chip must provide around the
block, and the firmware sequences.

Figures here come from the layout of commit ``7b217bf``, rebuilt from the
committed files (final DEF sha256 ``2e3422d2``), and the whole sign-off run on
it, which passed. The own checks named below ran on the same layout. Figures
that rest on the register files' typical-only views are marked as estimates.
Every measured figure here is of the 1.125 GHz speed grade.

Register map version
--------------------

Releases 2.1 and 2.2 carry version 03 of the register map, and ``ID`` reads
``4946_0A03``. Version 03 refuses a write to ``APPLY`` while an apply is
pending (``C1``), where version 02 accepted it (``81``) and dropped the
request. Nothing else changes: no port, clock, other register or other reply.
Since version 02, two read-only counters, ``DROPPED_LINES`` at ``06`` and
``UNDERRUNS`` at ``07``, count the events behind the ``overflow`` and
``underrun`` flags. A write of any value or the ring reset clears them.
Firmware written for version 01 or 02 runs on version 03. The counters'
addresses were refused in version 01, and an ``APPLY`` write that version 02
dropped is now refused, so the request is lost as before but the reply says
so (see Firmware for a driver that retries refused writes).

Release 2.2 and the compact derivative also set ``line_error`` for a word or
a lone chunk start that follows the last line of a frame, as the interface's
table "What happens to a line" asks. Release 2.1 and earlier dropped such a
word without the flag. Firmware that reads ``STATUS`` can therefore see
``line_error`` where 2.1 showed none, though no stored data differs.

Release 1.2 first delivered version 02 as a change on the 1.1 layout, with
the pins, outline, supplies and constraints of 1.1, and no port arc of its
timing models moved by more than 2.2 ps. Version 02 is now part of the RTL,
and release 2.0 lays the block out again in the same outline with the same
pins. Releases 2.1 and 2.2 make version 03 as a change of the metal masks
on the same routed 2.0 database, and 2.2 adds the ``line_error`` change to
2.1's. Each uses only spare cells of that database, adds, moves, removes and
resizes no cell, fill included, and changes only M1 to M3, V1 and V2. The
outline, pins, supplies and base layers are those of 2.0, so 2.2's masks
differ from 2.1's in M1 to M3, V1 and V2 alone.

Speed grades
------------

The block comes in two speed grades, named by the frequency of
``core_fast_clk``: 1.125 GHz, and 1.25 GHz for a chip whose core PLL runs at
1.25 GHz. Release 2.0 signs off one layout at both, so a chip that orders
the 1.25 GHz grade gets the same block in the same outline, with the same
pins in the same order, and one floorplan slot takes either grade. ``ID``
reads the same at both.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - ``core_fast_clk``
     - 1.125 GHz (888.9 ps)
     - 1.25 GHz (800 ps)
   * - ``core_slow_clk``, the same PLL divided by two
     - 562.5 MHz
     - 625 MHz
   * - core capacity, 48G and 24G
     - 4.5 and 2.25 G characters/s
     - 5.0 and 2.5 G characters/s
   * - shortest phase at the core clock mux output
     - 444 ps
     - 400 ps
   * - core clock switch, within 8 core_slow cycles
     - 14.2 ns
     - 12.8 ns
   * - timing views (Liberty and SDC)
     - ``views/grade_1125/``
     - ``views/grade_1250/``

Everything else is the same at both grades: dp_clk, phy_clk, ring_clk and
scan_clk, the port budgets, the reset lengths, the insertion delay and skew
limits, the firmware sequences and the ring values. The links still take
2.67 G characters/s at 48G and 1.33 G/s at 24G, so the payload capacity does
not change, and at 1.25 GHz the core idles for about 47% of its cycles at
48G. The line timing fields count link beats, so the range of line times they
cover is the same at both grades (see Line timing). The LEF, GDS, netlist and
SPEF of release 2.0 serve both grades, since they come from one layout, built
with the 1.25 GHz grade's constraints.

Pins
----

Pin positions are pin centres in the final layout, in um from the die's
lower left corner. The LEF gives the same shapes. Buses are not in bit order
along the edge, so only their ranges are given.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position (um)
   * - ``dp_clk``
     - west
     - M4
     - y 38.172
   * - ``dp_rst_n``
     - west
     - M4
     - y 39.516
   * - ``dp_data[0..63]``
     - west
     - M4
     - y 45.660 to 71.772
   * - ``dp_byte_valid[0..7]``
     - west
     - M4
     - y 95.580 to 96.924
   * - ``dp_line_start``
     - west
     - M4
     - y 97.500
   * - ``dp_slice_start``
     - west
     - M4
     - y 97.692
   * - ``dp_frame_start``
     - west
     - M4
     - y 97.884
   * - ``phy_lane0_data[0..33]``
     - east
     - M4
     - y 4.956 to 11.292
   * - ``phy_lane1_data[0..33]``
     - east
     - M4
     - y 35.100 to 41.628
   * - ``phy_clk``
     - east
     - M4
     - y 38.172
   * - ``phy_rst_n``
     - east
     - M4
     - y 41.820
   * - ``phy_lane2_data[0..33]``
     - east
     - M4
     - y 66.204 to 72.540
   * - ``phy_lane3_data[0..33]``
     - east
     - M4
     - y 96.924 to 103.260
   * - ``ring_clk``
     - north
     - M5
     - x 99.996
   * - ``ring_rst_n``
     - north
     - M5
     - x 103.068
   * - ``ring_in[0..7]``
     - north
     - M5
     - x 103.260 to 104.604
   * - ``ring_out[0..7]``
     - north
     - M5
     - x 104.796 to 108.636
   * - ``scan_en``
     - south
     - M5
     - x 0.732
   * - ``scan_in[0..4]``
     - south
     - M5
     - x 0.924 to 1.692
   * - ``core_fast_clk``
     - south
     - M5
     - x 84.396
   * - ``core_slow_clk``
     - south
     - M5
     - x 86.316
   * - ``scan_mode``
     - south
     - M5
     - x 99.996
   * - ``scan_clk``
     - south
     - M5
     - x 100.188
   * - ``scan_out[0..7]``
     - south
     - M5
     - x 102.108 to 103.452
   * - ``core_rst_n``
     - south
     - M5
     - x 104.028
   * - ``scan_in[5..7]``
     - south
     - M5
     - x 169.308 to 169.692

The supply pins are described under Supplies and power.

Port timing
-----------

Every budget is the time the chip may use outside the block, counted from
the mean arrival of the reference clock at the block's own registers. The
PHY outputs are the exception, and are counted from the ``phy_clk`` pin,
because the PHY captures on its own tree without deskew. The written SDC of
each mode names the register whose clock pin stands for the mean arrival.
In shift every budget counts from the mean arrival of scan_clk. Hold is
checked with 0 ps at every timed port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - func48
     - func24
     - shift (against scan_clk)
   * - ``dp_data``, ``dp_byte_valid``, ``dp_frame_start``,
       ``dp_line_start``, ``dp_slice_start``
     - dp_clk
     - input 40%, 640 ps
     - input 40%, 640 ps
     - input 30%, 3000 ps
   * - ``phy_lane0_data`` to ``phy_lane3_data``
     - phy_clk pin
     - output 55%, 1650 ps
     - output 55%, 3300 ps
     - output 30%, 3000 ps
   * - ``ring_in``
     - ring_clk
     - input 50%, 5000 ps
     - input 50%, 5000 ps
     - input 30%, 3000 ps
   * - ``ring_out``
     - ring_clk
     - output 50%, 5000 ps
     - output 50%, 5000 ps
     - output 30%, 3000 ps
   * - ``scan_in``
     - 
     - pin to first flop within 10 ns
     - pin to first flop within 10 ns
     - input 30%, 3000 ps
   * - ``scan_out``
     - 
     - held low
     - held low
     - output 30%, 3000 ps
   * - ``scan_mode``, ``scan_en``
     - 
     - static 0
     - static 0
     - static 1
   * - ``dp_rst_n``, ``core_rst_n``, ``phy_rst_n``, ``ring_rst_n``
     - 
     - asynchronous
     - asynchronous
     - asynchronous

A reset is asserted at any time and released through a synchronizer, so the
chip need not time it. Inside the block each reset reaches its synchronizer
within one period of its clock.

The block's own sign-off drives every input with a BUFx4f_ASAP7_75t_L and
loads every output with 5 fF. The Liberty models leave the driver out, so the
chip times its own drivers and loads against them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Source
     - Runs
   * - core_fast
     - ``core_fast_clk``
     - 1.125 GHz, or 1.25 GHz at that grade
     - chip PLL
     - always in functional operation, drives the core while ``rate`` is 0
   * - core_slow
     - ``core_slow_clk``
     - 562.5 MHz, or 625 MHz at the 1.25 GHz grade
     - chip PLL, divided
     - always in functional operation, drives the core while ``rate`` is 1
   * - dp_clk
     - ``dp_clk``
     - 625 MHz
     - DP link layer
     - functional operation
   * - phy_clk
     - ``phy_clk``
     - 333.3 MHz in func48, 166.7 MHz in func24
     - HDMI TX PHY
     - functional operation
   * - ring_clk
     - ``ring_clk``
     - 100 MHz
     - chip control
     - functional operation
   * - scan_clk
     - ``scan_clk``
     - 100 MHz
     - test controller
     - shift only, on every root

No phase relation is needed between any two clocks, because every crossing
inside the block is synchronized.

Core clock mux
~~~~~~~~~~~~~~

The core runs on one of the two core clocks, chosen by ``rate`` in
``CONTROL`` through a glitch-free mux. A change takes effect at the beat
boundary after its apply reaches the core. The mux then stops the old clock
on its own falling edge and starts the new one, so both core clocks must run
whenever the block is in functional operation. A rate change or a core reset
(which returns the mux to core_fast) stalls while either clock is stopped.

The own mode-switch test on the final netlist of the run measured the switch
from the edge on which the core's rate register changes to the first edge of
the new clock at the mux output. It ran at each grade's own clocks, on the RTL
and on the final netlist of release 2.0, with the same results on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit, 1.125 GHz
     - Limit, 1.25 GHz
     - Result, 1.125 GHz
     - Result, 1.25 GHz
   * - switch to core_slow
     - 8 core_slow cycles (14.2 ns)
     - 8 core_slow cycles (12.8 ns)
     - 4.25 core_slow cycles
     - 4.25 core_slow cycles
   * - switch to core_fast
     - 8 core_slow cycles (14.2 ns)
     - 8 core_slow cycles (12.8 ns)
     - 3.75 core_slow cycles
     - 3.75 core_slow cycles
   * - longest switch
     - 14.2 ns
     - 12.8 ns
     - 7.554 ns
     - 6.800 ns
   * - shortest phase at the mux output
     - 444 ps (half a core_fast period)
     - 400 ps (half a core_fast period)
     - 444.4 ps
     - 400.0 ps

phy_clk is switched by the chip, in the order given under Rate change
below.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's clock unit balances the block against its neighbours with the
insertion delay from each clock pin to the registers. The Liberty models
carry this latency as clock-tree arcs on each clock pin, so a chip clock tree
that reads them balances the block without further numbers. The table gives
the own clock report on the final layout of release 2.0, at SS with the 5%
late derate. Insertion is the latest arrival at a register or register file
clock pin, and skew the spread between latest and earliest over registers and
register file clock pins, read and write. The tree is the same at both
grades, so the figures are too.

.. list-table::
   :header-rows: 1

   * - Domain
     - Mode
     - Sinks
     - Insertion (ps)
     - Limit (ps)
     - Skew (ps)
   * - core (core_fast)
     - func48
     - 5,177
     - 264.0
     - 380
     - 64.3
   * - core (core_slow)
     - func24
     - 5,177
     - 277.3
     - 380
     - 64.3
   * - dp_clk
     - func48, func24
     - 3,009
     - 259.4
     - none
     - 71.4
   * - phy_clk
     - func48, func24
     - 185
     - 176.2
     - 350
     - 66.8
   * - ring_clk
     - func48, func24
     - 1,131
     - 185.9
     - none
     - 10.7
   * - scan_clk, all trees
     - shift
     - 9,502
     - 360.7
     - none
     - 76.3

Skew is limited to 80 ps in each domain, and in shift both over all trees
together and over each tree apart. In shift the trees keep their functional
skews. The register files' clock pins lead their launch registers on
purpose, for hold at their inputs, so they set one end of the core, dp and
phy figures. Releases before 2.0 counted read clocks only, since the timer
lists no write clock among the register clock pins.

Resets
------

Every reset is active low, may be asserted at any time and is released
through a synchronizer in its own domain. A dp, core or phy reset flushes the
whole datapath in every datapath domain: the chunk buffer, the line queue,
packet and Reed-Solomon state, the rate models and the lane FIFOs. The stream
then restarts at beat 0 of a block with no packet in progress, and the ingest
waits for the next frame start.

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
     - kept, lanes send ``IDLE`` until 16 words are stored
   * - ``ring_rst_n``
     - 80 ns
     - datapath runs on as applied, staged registers and flags at reset
       values, ``ring_out`` sends ``00``

The 48 ns minimum is eight cycles of phy_clk in func24, so that every
datapath domain is in its flush at one time, and the 80 ns ring minimum is
eight ring_clk cycles. Each holds only while its clocks run (dp_clk, phy_clk
and the selected core clock for the first three, ring_clk for the ring). A
reset given while one of them is stopped must last until that clock has run
for the minimum. During a reset, and for three cycles of the domain's clock
after it ends, the domain ignores its inputs, so DP words and ring bytes
offered then are lost.

At power-up all four resets are held low together until every clock runs for
the minimum, and can then be released in any order. Firmware then brings the
block up as described under Firmware.

Register ring
-------------

The block is one node of the chip's register ring and answers to node address
``10`` (hex), which is fixed in the RTL. No other node on the ring may use it.
The node adds four ``ring_clk`` cycles to the ring's loop delay. During its
own ring reset, and for three cycles after it, the node sends ``00`` on
``ring_out``, so a frame passing through in that time is lost and the ring
master must send it again.

Firmware
--------

The frame format is in the Register ring section of the Itchen-FRL interface
document, the registers in its Register map section, and the rules of an
apply in its Apply section. In short, configuration registers are staged in
the ring node, and a write of 1 to ``APPLY`` sends them to the dp and core
domains as one set each. Layout fields (``CHUNK``, ``FRAME``, ``REGION_s``)
are taken only while the ingest is stopped and every region empty. Core
fields (``rate``, ``LINE``, ``RC_SIZE``, ``DRAIN_s``, ``THRESHOLD_s``,
``DELAY_s``) are taken at any time, together at a beat boundary.

The node answers every write in its command byte, with ``80`` or'ed in when
done and ``C0`` when refused (``81`` or ``C1``). Firmware checks the answer
to every write, because writes to configuration registers and to ``APPLY``
are refused while an apply is pending.

Firmware waits for ``pending`` to read 0 before it writes ``APPLY``, as the
sequences below do, rather than repeating a refused ``APPLY`` write until it
is accepted. A repeat is harmless, though. If a write to ``APPLY`` comes
back ``C1`` and is written again after ``pending`` clears, the block applies
a second time, with the same staged set, since the configuration registers
could not be written in between. A domain that took the first apply takes
the same values again, so nothing changes, and a layout that the first apply
refused is refused and flagged again. On version 02 the repeated request
would have been accepted and lost.

Bring-up
~~~~~~~~

#. Hold all four resets low with ``scan_mode`` and ``scan_en`` low, and start
   every clock, with phy_clk at the frequency of the first mode. Keep the
   resets low for at least 80 ns with the clocks running, then release them.
#. Read ``ID``. It returns ``49``, ``46``, NUM_SLICES and the version ``03``
   from the top byte down (``02`` in releases 1.2 and 2.0, ``01`` before).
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
#. Write 1 to ``APPLY``, check that it is answered ``81``, and poll until
   ``pending`` reads 0.
#. If the layout was changed, read ``STATUS`` and check that
   ``layout_refused`` is 0.

Core fields can be applied this way while packets flow.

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

Line timing
~~~~~~~~~~~

``line_period``, ``line_active`` and ``DELAY_s`` count beats, and once the
lane FIFOs have filled the core sends beats only as fast as the PHY takes
them, two a phy_clk cycle. A beat therefore lasts 1.5 ns at 48G and 3.0 ns at
24G, and the core clock does not enter, so the values are the same at both
speed grades. Each count is the sink's time divided by the beat time and
rounded up, so that the model's lines and waits are never shorter than the
sink's and the model errs towards a fuller buffer. ``DELAY_s`` is one less
than the sink's initial delay in beats, because a model starts to drain
``DELAY_s`` + 1 beats after the first payload beat. The real delay comes from
the sink's DSC parameters, and the examples below take one line time.

.. list-table::
   :header-rows: 1

   * - Timing
     - Rate
     - ``line_period``
     - ``line_active``
     - ``DELAY_s``
     - ``LINE``
   * - 3840 x 2160 at 60 Hz (CTA-861 VIC 97), total 4400 x 2250 at 594
       MHz: line 7.407 us, active 6.465 us
     - 48G
     - 7407.4 / 1.5 = 4938.3, so 4939
     - 6464.6 / 1.5 = 4309.8, so 4310
     - 4938
     - ``10D6_134B``
   * - the same
     - 24G
     - 7407.4 / 3.0 = 2469.1, so 2470
     - 6464.6 / 3.0 = 2154.9, so 2155
     - 2469
     - ``086B_09A6``
   * - 7680 x 4320 at 60 Hz (CTA-861 VIC 199), total 9000 x 4400 at 2376
       MHz: line 3.788 us, active 3.232 us
     - 48G
     - 3787.9 / 1.5 = 2525.3, so 2526
     - 3232.3 / 1.5 = 2154.9, so 2155
     - 2525
     - ``086B_09DE``
   * - the same
     - 24G
     - 3787.9 / 3.0 = 1262.6, so 1263
     - 3232.3 / 3.0 = 1077.4, so 1078
     - 1262
     - ``0436_04EF``

Every value is far below the 16-bit limit of 65,535 beats, which is a line
of 98.3 us at 48G and 196.6 us at 24G at either grade. DSC over FRL carries
1080p and above, and the longest of those lines, 1080p24 at 37.0 us, takes
24,692 beats at 48G. The 720p24 and 720p25 lines (55.6 and 53.3 us) fit as
well. Note that counts taken in core cycles would be wrong: the 4K line is
8,334 cycles of 888.9 ps and 9,260 of 800 ps, but 4,939 beats at 48G at
both grades.

Rate change
~~~~~~~~~~~

A change between 48G and 24G switches the core clock inside the block and
phy_clk outside it. The core must run on core_fast whenever phy_clk runs at
333.3 MHz, because core_slow supplies 2.25 G characters/s (2.5 G/s at the
1.25 GHz grade) against the 2.67 G/s that a 48G link takes, and the lane FIFOs
would underrun. The order of the two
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

Status and recovery
~~~~~~~~~~~~~~~~~~~

The flags in ``STATUS``, ``MODEL_HIGH`` and ``MODEL_LOW`` are sticky until
written with ones. The datapath recovers from each event by itself, so a flag
calls for a change of configuration or of the source rather than a reset.

.. list-table::
   :header-rows: 1

   * - Flag
     - Meaning
     - Firmware action
   * - ``overflow``
     - lines dropped whole for lack of room
     - check the source's bursts against the Burst capacity section of the
       interface document, and the thresholds
   * - ``line_error``, ``frame_error``
     - the source broke the line or frame format
     - check the source and the layout (``CHUNK``, ``FRAME``)
   * - ``underrun``
     - the lane FIFOs ran empty and the lanes sent ``IDLE``
     - check that ``rate`` matches phy_clk, and that a rate change kept
       the order given under Rate change
   * - ``layout_refused``
     - a layout was applied while the ingest ran
     - repeat it as a layout change
   * - ``MODEL_HIGH`` bit s
     - slice s's model saturated at ``RC_SIZE``
     - check ``THRESHOLD_s`` against ``RC_SIZE``
   * - ``MODEL_LOW`` bit s
     - slice s's model reached 0 while draining
     - expected after a frame cut short, otherwise check ``DRAIN_s`` and
       ``LINE``

``DROPPED_LINES`` and ``UNDERRUNS`` say how often ``overflow``
and ``underrun`` happened since they were last cleared. They count events,
so lines dropped within one 16-cycle dp event slot count once, and
``UNDERRUNS`` counts 32-cycle phy event slots with an underrun, not each empty
cycle. Firmware that polls them clears a counter by writing it, and an event
in the same cycle is then counted.

A slice whose model ends a frame above its threshold less one packet is held
until its threshold rises or the datapath is flushed, and ``drained`` then
does not rise. If ``drained`` stays low past its timeout, firmware raises the
held slices' ``THRESHOLD_s`` and applies, or, as a last resort, pulses
``dp_rst_n``, ``core_rst_n`` and ``phy_rst_n`` together and applies once
more.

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

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS``. The power grid is an M8 and M9
mesh over M5 and M6 straps. Signals use M1 to M7 only, and M7 carries no
supply apart from the via stacks between M6 and M8. The LEF gives each rail's
pins on both M8 and M9, so the chip can drop its grid onto either layer, and
blocks M1 to M7 over the whole die.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 pins (vertical, 1.6 um wide, y 1.071 to 130.689)
     - M8 pins (horizontal, 1.6 um wide, x about 1.3 to 169.0)
   * - ``VDD``
     - 8, left edges at x 8.43 + 21.6 k
     - 12, lower edges at y 8.43 + 10.8 k
   * - ``VSS``
     - 8, left edges at x 3.03 + 21.6 k
     - 12, lower edges at y 3.03 + 10.8 k

The block keeps static IR drop within 3% on each rail, measured from its M9
pins, at the power of the 48G workload. The chip's own drop up to the pins
adds to this and must be budgeted separately. The register files' Liberty is
typical only and charges them only for their clock edges (1.345 pJ an edge),
so the power run adds 2.0 mW for each chunk_ram and 1.2 mW for each lane_ram.
Every figure below therefore includes the macros on that basis and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value (estimate)
   * - power on the 48G workload at TT
     - 
     - 58.4 mW, 9.5 mW of it the logic
   * - of which the register files
     - 
     - 48.8 mW, 36.8 mW of it the added allowance
   * - static IR drop, ``VDD``
     - 3%
     - 1.29% (9.0 mV)
   * - static IR drop, ``VSS``
     - 3%
     - 1.12% (7.9 mV)

Scan
----

All flops but the reset synchronizers and the core clock mux's flops are
scan flops, stitched into eight chains by location, each within one clock
tree. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The scan flops
invert (SDFH), so test patterns must be generated from the delivered netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
   * - 0, 1, 2
     - core
     - 1,289 each
   * - 3
     - core
     - 1,288
   * - 4
     - dp_clk
     - 1,496
   * - 5
     - dp_clk
     - 1,495
   * - 6
     - ring_clk
     - 1,097
   * - 7
     - phy_clk
     - 179

The chains hold 9,454 flops together. The 6,646 flops behind register clock
gates shift because ``scan_en`` drives each gate's test enable, so shift needs
``scan_en`` high for the whole load and unload; in capture the gates follow
their functional enables. The own scan shift simulation of the final netlist
of release 2.0 shifted a pattern through every chain without an error.

Release 2.0 carries spare cells in 20 clusters, with two scan flops in each
(SDFHx1). Those 40 flops stay out of the chains with their clock, data and
scan pins tied, so pattern generation must leave them out. Their instance
names start with ``spare_`` (``spare_cCC_SDFH_0`` and ``_1`` in cluster CC). A
metal fix that uses one keeps it out of the chains, and it stays listed with
the spares.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func48, func24
     - 0
     - 0
     - functional clocks, scan_clk unused
   * - shift
     - 1
     - 1
     - scan_clk on every root, core clock ports held low

With ``scan_mode`` high, ``scan_clk`` reaches every clock root through one
cell, the core mux and the dp, phy and ring root muxes, and both core clock
enables are forced low. Each ``scan_out`` bit is its chain's last flop AND
``scan_en``, so it stays low whenever ``scan_en`` is low. Capture cycles
(``scan_mode`` high, ``scan_en`` low) are not one of the three timed modes.

Timing of the known risks
-------------------------

The requirements named the chunk buffer read and the rate-model loop as risks
to setup at func48, and the clock trees as a risk to hold at FF in func24 and
shift. The table gives the figure that closes each in release 1.1. Sign-off
reports only the worst paths of each clock, so the chunk read and the
register file paths come from the worst-path analysis (``make worst-paths``)
of the same final layout, which classes every endpoint.

.. list-table::
   :header-rows: 1

   * - Risk
     - Path
     - Slack (ps)
     - Source
   * - chunk buffer read, func48 at SS
     - register file through the bank mux to the read data register
     - 271.6 (estimate)
     - worst-path analysis
   * - chunk buffer read, func48 at SS
     - bank select to the read data register
     - 157.1
     - worst-path analysis
   * - rate-model loop, func48 at SS
     - configured drain into one model's drain accumulator (``fraction_next``)
     - 50.6
     - worst-path analysis
   * - worst setup path of the run, func48 at SS
     - packetizer slice start into the reader's address
     - 53.5
     - sign-off
   * - clock-tree hold, every mode at FF
     - scan hop between two chunk_ram input register branches, the worst
       hold path of every mode
     - 4.6
     - sign-off
   * - clock-tree hold, every mode at FF
     - into register-file inputs
     - 4.6 or more, since the scan hop above is the worst hold path
     - worst-path analysis

The sign-off and the worst-path analysis time the same layout with their own
sessions, so their slacks for one path class can differ by a few ps.

Delivered views
---------------

``make handoff`` writes every view from the final layout into the build's
hand-off folder, and ``make views`` copies the text views into ``views/`` of
the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - Content
   * - LEF
     - ``itchen_frl.lef``
     - yes
     - outline, signal pins, M8 and M9 supply pins, M1 to M7 blocked
   * - Liberty
     - ``grade_GRADE/itchen_frl_MODE_slow.lib``, ``grade_GRADE/itchen_frl_MODE_fast.lib``
     - yes
     - timing model of the ports for each mode (func48, func24, shift) at
       SS (0.63 V, 100 C) and FF, at each grade (1125, 1250)
   * - SDC
     - ``grade_GRADE/itchen_frl_MODE.sdc``
     - yes
     - each mode's constraints as read, standing alone, with the reference
       registers of the port budgets resolved on this layout
   * - GDS
     - ``itchen_frl.gds``
     - no
     - final layout
   * - netlist
     - ``itchen_frl.v``
     - no
     - final Verilog netlist, scan chains stitched
   * - SPEF
     - ``itchen_frl.spef``
     - no
     - parasitics of the final layout, one extraction with the kit's rules

Each Liberty model is written in a session of its own, with one corner
loaded, from that mode's constraints. The port drivers are left to the chip,
so the input arcs carry no driving cell of the block's own. The
clock-to-output and clock-tree arcs carry no OCV derate, because the chip
applies its own 5% to them as to any cell, while the setup and hold arcs
carry the block's 5%. The model writer drops exceptions given with ``-to``
or ``-through``. The shift models therefore carry setup and hold arcs from
the data ports to scan flop D pins, which shift does not use, and these arcs
are pessimistic.

``make check-views SPEED_GRADE=GRADE`` times 48 port arcs of one grade's
committed models against the final layout, and holds each within 2 ps or 1%
of the arc. The arcs are
setup and hold of an input, or maximum and minimum delay of an output, at
the edge that agrees worse, for five ports in each functional mode and two
in shift, at both corners. On the 2.0 layout all 48 passed at each grade,
and each sign-off configuration found the committed LEF and its own grade's
models and SDC equal to the ones built from it.

The two grades' models differ only where the core clocks enter, for example
in the clock-tree arcs of the core clock ports and in the SDC's periods and
uncertainties. The LEF keeps every pin of release 1.2 in name, layer, size
and position, which ``make lef-pins`` checks against release 1.2's LEF.

The chunk_ram and lane_ram macros are ASAP7's fakeregfile_128x64 and
fakeregfile_64x64. These have LEF and Liberty views but no layout, so they are
empty cells in the GDS. Their Liberty is typical only and timed with a 10%
derate, so every figure that rests on them is an estimate.

Known limits
------------

The limits of this release are listed in the Itchen-FRL README under "What
stays open" and argued, each with its cause, in the record "Open items and
weak points". In the run they stand as follows.

- Sign-off's clock skew figure and the own clock report measure skew
  differently: the own report counts the register files' clock pins, which
  lead their launch registers on purpose. Both are within the 80 ps limit.
- Sign-off's mutant 97 (``layout_settled`` held at 1) survives at both
  grades. It is argued to change nothing at the ports, which is not proved.
  Mutant 8 (the clock into rate model 5's fraction gate inverted) survived
  at 1.25 GHz with release 2.0's bench. The bench of release 2.1 catches it
  at both grades.
- The DRC deck ran on 51 of the die's 252 windows.
- 64 of 31,500 compare points of sign-off's RTL check (the Reed-Solomon
  parity) rest on 20,000 random cycles rather than a proof.
- The false path on scan flop D inputs in shift is justified by the cells'
  function and the scan shift simulation, not by a formal proof.

Compact derivative
------------------

Release 3.0 is the same function in a smaller outline, for the
cost-reduced bridge's slot: a block of 157.248 x 121.77 um (19,148.1 um^2)
with the DP link layer on the west, the HDMI TX PHY on the east, the ring on
the north and the clock unit on the south, as for the block. Its views stand
in ``views/compact``: the LEF, and for each grade the Liberty of each mode at
the slow and fast corners and the SDC of each mode, with the GDS, netlist and
SPEF from ``make compact-handoff``. It carries register map version 03, and
everything in the sections above on ports, clocks, resets, the ring and the
firmware holds for it unchanged.

Every pin keeps its name, layer, size and side, and the order along its edge,
of release 2.1's LEF, so a floorplan that connects to 2.1 connects to the
derivative with the same routing topology. The pins move along their edges
in groups, by whole tracks:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Moved by (um)
   * - ``dp_*``
     - west
     - -4.992 in y
   * - ``phy_lane0_data`` to ``phy_lane3_data``
     - east
     - -3.504, -4.512, -5.520 and -6.528 in y
   * - ``phy_clk``, ``phy_rst_n``
     - east
     - -4.512 in y
   * - ``ring_*``
     - north
     - -10.560 in x
   * - ``core_*``, ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_out*``
     - south
     - +8.784 in x
   * - ``scan_in[0]`` to ``scan_in[5]``
     - south
     - 0
   * - ``scan_in[6]``, ``scan_in[7]``
     - south
     - -13.392 in x

East and north pins also follow their edge, which lies 13.392 um and 9.99 um
nearer the origin than the block's. The supply pins are the M9 straps, seven
of each rail at the block's pitch of 21.6 um, over an M8 mesh at 10.8 um.
