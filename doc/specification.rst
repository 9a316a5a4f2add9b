Itchen-FRL design specification
===============================

Itchen-FRL is the compressed-stream transcoder of the PCON bridge. It takes
DSC-compressed video from the DisplayPort receive link layer and re-emits the
same bytes as HDMI FRL packets, protected by Reed-Solomon parity, on four lanes
to the TX PHY. It never decompresses the video. The block is built in ASAP7 and
timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, with hold also
checked at the fast corner, in three modes on one layout: func48, func24 and
shift.

The block comes in two speed grades, which differ only in the core clocks.
Releases 1.0 to 1.2 were built for the 1.125 GHz grade. Release 2.0 adds a
1.25 GHz grade for a chip whose core PLL runs faster, in the same outline and
with the same pins, and is to sign off one layout at both grades. It is not
closed yet, and its timing plan and spare cells are given under Timing at
1.25 GHz and Spare cells.

The ports, character formats, register map and the outcome of every request
that can meet another are given in the interface document. This document
describes how the block works inside, its clocking, resets and floorplan, and
the sizes and margins behind them.

Data flow
---------

The core handles one beat of four characters per core cycle, so it can send
4.5 G characters/s at 1.125 GHz against the 2.67 G/s of a 48G link, and 2.25
G/s at 562.5 MHz against the 1.33 G/s of a 24G link. At the 1.25 GHz grade
these become 5.0 G/s and 2.5 G/s. The output side drains at the link rate,
and the core idles for the rest.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Function
   * - ``u_clocks``
     - all
     - core clock mux, scan clock muxes at every root, reset synchronizers,
       datapath flushes
   * - ``u_ingest``
     - dp_clk
     - byte packing, line admission, frame tracking, chunk buffer writes, line
       queue, dp configuration
   * - ``u_chunk_buffer``
     - dp_clk write, core read
     - 16 ``chunk_ram`` macros, their input registers and clock gates, the
       read bank mux and the read data register
   * - ``u_scheduler``
     - core
     - beat slots, per-slice rate-buffer models, round robin, lane credits,
       core configuration
   * - ``u_packetizer``
     - core
     - per-slice read state, prefetch, byte aligner, header and gap beats
   * - ``u_rs_encoder``
     - core
     - Reed-Solomon parity, 8 symbols a cycle
   * - ``u_lanes``
     - core write, phy_clk read
     - beat pairing, four ``lane_ram`` FIFOs with shared counts, PHY output
       registers
   * - ``u_ring``
     - ring_clk
     - ring node, staged registers, apply handshakes, status flags

Payload rate
~~~~~~~~~~~~

Of every 25 beats, 24 are stream beats, and of every 64 stream beats of a
packet, 63 carry payload. The 48G link carries 2.67 G characters/s, or 42.7
Gb/s of beats, of which 42.7 x 24/25 x 63/64 = 40.3 Gb/s is payload, and a
packet with its share of parity takes 100 ns. The last packet of each slice's
frame is padded, so the ingest's 40 Gb/s can be sustained in 48G mode only
while a frame's packets take no longer on the link than the frame takes to
arrive, and only with regions large enough to hold what a slice receives while
the others are served (see the interface document, Burst capacity, for a
layout that holds). In 24G mode the payload capacity is 20.2 Gb/s, so the
chunk buffer absorbs bursts above it (see the interface document for the burst
length).

The most that the core can send is one beat a cycle, 4 characters a cycle, of
which 4 x 24/25 x 63/64 = 3.78 are payload characters.

Chunk buffer
~~~~~~~~~~~~

The 16 ``chunk_ram`` macros (128 words of 64 bits each) form one pool of 2048
words. Pool word A lies in macro A[3:0] at row A[10:4], so consecutive words
of a slice fall in consecutive macros. Each slice owns a circular region of
the pool, given by ``REGION_s`` as a base and a size in words. Each side keeps
its own region offset for each slice (0 to size - 1, wrapping at the size) and
forms the pool address as base + offset, wrapping past 2047.

The write side writes at most one word a cycle and the read side reads at most
one. A read takes three core cycles from the core's address register to the
read data register: the address register, then the per-macro input register in
the macro's channel, then the macro, whose output passes the 16:1 bank mux into
the read data register within one cycle. Writes likewise pass the ingest's
output register and a per-macro input register before the macro. Each macro
has its own read-clock and write-clock gate, enabled by the registered read or
write enable of that macro, because the macros' Liberty charges 1.345 pJ for
every clock edge.

Words cross between domains only through the macros. For each slice, the core
returns a free-running 12-bit count of released words to the dp domain in Gray
code, and the dp domain keeps its own 12-bit count of written words. The fill
of a region is the difference of the two, so a region size that is not a power
of two never makes a count jump. Free space is the region size less the fill.

Line queue
~~~~~~~~~~

The dp domain tells the core what has been stored through a 16-entry line
queue. An entry is either ``LINE`` (one chunk of ``chunk_size`` bytes has been
stored in every active slice region) or ``END`` (the current frame has closed).
The queue's write count crosses to the core in Gray code, and the entry types
are registers that hold still until the entry is released. A ``LINE`` entry is
pushed no earlier than four dp_clk cycles after the macro write of its line's
last word, so the words are in the macros before the core can see the entry.

Each slice keeps its own read position in the queue, since slices progress at
different times. An entry is released when every active slice has passed it,
and the released count crosses back to the dp domain in Gray code. A line is
admitted only when at least two entries are free, so an ``END`` always finds
room.

Ingest
~~~~~~

The ingest registers the DP inputs, packs the valid bytes of each chunk into
dense 64-bit words (a chunk always starts a new word), and writes them to the
slice region that the chunk's position in the line selects. Admission is
decided at the first word of each line: the line is admitted when the ingest is
enabled and configured, a frame is open, every active slice has room for a
whole chunk (``ceil(chunk_size / 8)`` words) and the line queue has two free
entries. Otherwise the line is dropped and its bytes are counted but not
stored. Free space only grows after the check, so an admitted line always
fits.

A broken line is discarded after some of its words are stored. The ingest then
rewinds each slice's write count and offset to the line's start. The core
cannot have read those words, because it reads only lines with a ``LINE``
entry.

Frames are tracked in the dp domain only. A frame opens at
``dp_frame_start`` and counts every line (admitted, dropped or discarded). It
closes at the end of line ``lines_per_frame`` - 1, at an early frame start,
or when an apply disables the ingest. A frame that stored at least one line
pushes ``END`` when it closes.

Packetizer and byte aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's payload in a frame is the concatenation of its stored chunks. For
each slice the packetizer keeps the region offset of the next word to read,
the byte offset within that word (0 to 7), the bytes left in the current
chunk and the bytes available in the current frame. A ``LINE`` entry adds
``chunk_size`` bytes to the bytes available. An ``END`` entry stops the count
until the frame's last bytes have been sent. A slice is ready for a packet when
it has 504 bytes available, or when its frame has closed and any bytes remain.

A packet's bytes are read word by word. The last word of a chunk may hold fewer
than 8 bytes, and the next chunk starts on a new word, so a payload beat can
need bytes from two words. The slice reader issues one read a cycle for the
packet's slice, each tagged with the bytes to take from the word, and the
aligner joins the bytes that arrive from the read data register onto up to
seven held bytes and pushes whole beats into an 8-beat FIFO. The reader
reserves a FIFO place for every read, so the FIFO never overflows. A word that a
packet leaves partly used is read again at the slice's next packet, so no
bytes are kept per slice between packets. A word is released to the dp domain
when its last byte has been sent.

The scheduler decides packets a few beats ahead of the datapath, through a
short command queue, so the prefetch of a new slice starts before its first
payload beat is due. With chunk sizes that are a multiple of 8 bytes the core
sends a beat in every cycle. A partial last word costs a read cycle, which the
header and parity beats make up for chunk sizes above about 140 bytes; below
that, a payload beat can be late, and the core then sends no beat in that
cycle. Nothing else changes, since the lanes carry only beats that are sent.

Scheduler and rate-buffer model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler numbers the beats it sends, n = 0, 1, 2, ... from the last
flush. Beat n is a parity beat when n mod 25 = 24. The core sends beat n only
when it holds a credit for lane FIFO space, so beats in flight always land and
there is no stall signal. Between packets, at every stream beat, the scheduler
looks for the next slice, in round-robin order from the slice after the one
that sent the last packet, that is ready and for which

    F_s(n) + 8 x B_s <= T_s

where F_s(n) is the slice's modeled sink fullness before beat n, B_s the
valid bytes of the packet it would send, and T_s its threshold. If one
qualifies, beat n is its header, and its 63 payload beats follow, interleaved
only with parity beats. If none qualifies, beat n is a gap beat.

Each slice's model tracks the sink decoder's rate buffer in bits:

    F_s(n+1) = min(max(F_s(n) + A_s(n) - D_s(n), 0), R)

where A_s(n) is 8 times the valid payload bytes of beat n if beat n is a
payload beat of slice s (0 otherwise), D_s(n) the slice's drain in beat n and
R the ``RC_SIZE`` field. A result above R sets the slice's ``MODEL_HIGH``
flag, and a result below 0 sets ``MODEL_LOW`` if the slice was draining. A
result of exactly R or exactly 0 sets neither.

The drain follows the sink's decoding. Each model starts idle. At the first
payload beat of a frame (a payload beat of a packet with sequence number 0),
beat n0, the model restarts. Beat n0 itself still drains as the model did
before it, and then beats n0 + 1 to n0 + ``DELAY_s`` wait, and from beat n0 +
1 + ``DELAY_s`` the model decodes ``lines_per_frame`` lines of
``line_period`` beats each, then idles again, and only the next first payload beat wakes it, not an
apply of new timing. It drains in the first
``line_active`` beats of each line. The drain per beat is fractional: a
12-bit fraction accumulator, cleared when the model restarts, adds
``DRAIN_s`` in each draining beat, and D_s(n) is the integer carry out. The
accumulator lies outside the one-cycle loop of add, compare and select.

The drains must carry a frame's payload within the frame's decoding, that is
``DRAIN_s`` x ``line_active`` at least 8 x ``chunk_size`` in every line.
A model can still end its frame above its threshold less one packet, either
because its drains are smaller or because the frame's lines arrive more
slowly than one every ``line_period`` beats, so that the model finishes its
frame while part of it is still to come. For example, with 597-byte chunks,
six lines a frame and a ``line_period`` of 231 beats, every model has
finished its frame within about 3.6 us of the first payload beat, while a
stream with long idle gaps between lines takes about 10 us to bring the frame
in. In either case the model then idles without draining, so the
slice is held until an apply raises the threshold or a reset flushes the
datapath, and ``drained`` does not rise.

Note that the models count beats, not core cycles. Once the lane FIFOs have
filled, the scheduler gets a credit only when the PHY side has read a word, so
beats follow the link, one every 1.5 ns at 48G and one every 3.0 ns at 24G, at
either speed grade. ``line_period``, ``line_active`` and ``DELAY_s`` are
written from the sink's timing in these beats, and keep their values at both
grades. Each is a 16-bit count, so a line may last at most 65,535 beats, 98.3
us at 48G and 196.6 us at 24G. DSC over FRL carries 1080p and above, whose
longest line is 37.0 us (1080p24, 2750 pixels at 74.25 MHz, 24,692 beats at
48G), and even the 720p24 and 720p25 lines (55.6 and 53.3 us, 37,038 and
35,556 beats at 48G) fit at both grades. A count taken from the core period
instead would be wrong, and for 720p25 at 800 ps (66,667 cycles) it would not
even fit the field.

Reed-Solomon encoder
~~~~~~~~~~~~~~~~~~~~

The encoder keeps the 8 parity bytes as 64 bits of state. For each stream beat
it applies eight steps of the usual division circuit at once, so the new state
is a fixed GF(2) matrix times the old state with the beat's 64 bits added. At
the parity beat it outputs the state and clears it.

Lanes
~~~~~

The lane writer pairs beats and writes one 34-bit word into all four
``lane_ram`` macros (64 words each) at one shared write address. The word
count crosses to phy_clk in Gray code one cycle after the write, and the read
count comes back the same way for the credits. The PHY side reads one word a
cycle into the output registers.

Register ring and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds the staged configuration. Each datapath domain keeps its
own applied copy, loaded from the staged registers when an apply request has
crossed. Each domain has its own pair of toggles: the ring flips the request,
the domain loads its fields and flips the acknowledge. A ring reset reloads
each request toggle from its synchronized acknowledge, and the domains ignore a
request while the ring reset, synchronized into their domain, is asserted.
Since staged registers change only many ring cycles after the reset reaches
the other domains, a ring reset never looks like an apply.

The layout reaches the core only through the dp domain. When the dp domain
takes an apply, it flips a layout toggle to the core with its layout held
still behind it, and acknowledges the ring only after the core has
acknowledged the layout. A layout is taken only when the ingest was stopped
and every region empty. When the layout taken differs from the one held, both
sides restart their region offsets at 0, each seeing the difference itself.
Their counts run on, so no count crossing ever jumps. While the core's
datapath is flushed, it copies the dp layout in every cycle, so after any
reset both domains hold the same layout.

Status flags are set in their own domain and reach the ring as toggles; the
ring holds them sticky until written 1. A toggle flips at most once in 16 dp
cycles, 64 core cycles or 32 phy_clk cycles, so that the ring clock sees every
flip, and an event that comes sooner waits for the next slot. ``dp_configured``,
``core_configured`` and ``drained`` cross as levels.

Version 02 adds two 16-bit event counters to the ring node, ``DROPPED_LINES``
and ``UNDERRUNS``. Each steps on the term that sets its flag, the synchronized
toggle against the ring's copy of it one cycle before, and saturates at
``FFFF``. A write clears it, with an event in the same cycle counted after
the clear, and the ring reset holds it at 0. The toggles are cleared only by
the ring reset, in their own domains, and the ring's copies follow the
synchronized toggles in every cycle, the reset included. The cleared toggles
have crossed back within three ring cycles, well inside the ring reset's
minimum of eight, so no count appears when the reset ends and no datapath
reset can make one. The counters' terms join the register value of the read
mux ahead of the read data register, which loads once in the address byte's
cycle. Version 01 (releases 1.0 and 1.1) has neither counter, and its decode
refuses ``06`` and ``07``. Release 1.2 carried version 02 as a change on the
1.1 layout. It is now part of the RTL.

Version 03 refuses a write to ``APPLY`` while an apply is pending, as it
refuses a write to a configuration register, and its ``ID`` reads version
03. The refusal is decided with the others, as the address byte passes, from
the address and ``apply_pending`` at that edge, so a write of 0 is refused
as well and a write whose apply ends during its data bytes stays refused.
Version 03 also sets ``line_error`` for a word or a lone chunk start that
follows the frame's last line, since the tracker takes a word outside any line
as stray once the frame is done as well as while it is open, and an extra line
beyond ``lines_per_frame`` moves the line state to broken, so that its words
are flagged by ``frame_error`` alone. Release 2.2 carries version 03 as a
change of the metal masks on the 2.0 layout (see Version 03 as a metal-only
ECO), and main's RTL stays version 02, with neither change.

Clocks and modes
----------------

The two speed grades share every clock but the core clocks, and their modes,
port budgets and limits are the same.

.. list-table:: Clocks of the 1.125 GHz grade
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Modes
   * - core_fast
     - ``core_fast_clk``
     - 0.888889
     - 26.7
     - 8
     - func48, func24
   * - core_slow
     - ``core_slow_clk``
     - 1.777778
     - 53.3
     - 8
     - func48, func24
   * - dp_clk
     - ``dp_clk``
     - 1.6
     - 48.0
     - 8
     - func48, func24
   * - phy_clk
     - ``phy_clk``
     - 3.0 in func48, 6.0 in func24
     - 90.0 in func48, 180.0 in func24
     - 8
     - func48, func24
   * - ring_clk
     - ``ring_clk``
     - 10.0
     - 300.0
     - 8
     - func48, func24
   * - scan_clk
     - ``scan_clk``
     - 10.0
     - 300.0
     - 8
     - shift

.. list-table:: Clocks of the 1.25 GHz grade
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Modes
   * - core_fast
     - ``core_fast_clk``
     - 0.8
     - 24.0
     - 8
     - func48, func24
   * - core_slow
     - ``core_slow_clk``
     - 1.6
     - 48.0
     - 8
     - func48, func24
   * - dp_clk
     - ``dp_clk``
     - 1.6
     - 48.0
     - 8
     - func48, func24
   * - phy_clk
     - ``phy_clk``
     - 3.0 in func48, 6.0 in func24
     - 90.0 in func48, 180.0 in func24
     - 8
     - func48, func24
   * - ring_clk
     - ``ring_clk``
     - 10.0
     - 300.0
     - 8
     - func48, func24
   * - scan_clk
     - ``scan_clk``
     - 10.0
     - 300.0
     - 8
     - shift

Setup uncertainty is 3% of each period. The constraints of both grades come from one source, which takes the grade as
``SPEED_GRADE`` (1125 or 1250), so they differ only in the core clocks'
periods and setup uncertainties and cannot drift apart. Every crossing keeps
the shorter period of its pair as its bound, so at 1.25 GHz the crossings
between the core and the dp, phy and ring clocks in func48, and those between
core_fast and core_slow, are bounded to 800 ps. A layout that meets 800 ps
meets 888.9 ps with about 86 ps more slack, so the 1.125 GHz grade needs no
timing work of its own.

The core clock mux is one AO222 cell: core_fast and its enable, core_slow and
its enable, scan_clk and scan_mode. Each enable comes from a two-flop
synchronizer on its own clock followed by a flop on that clock's falling
edge, and scan_mode forces both enables low. The old enable falls before the
new one rises, so no phase at the mux output is shorter than half a core_fast
period, 444 ps at 1.125 GHz and 400 ps at 1.25 GHz. A switch takes about two
old and three new cycles, and must end within 8 core_slow cycles, 14.2 ns at
1.125 GHz and 12.8 ns at 1.25 GHz. The requirements bound the phases by half
the 1.125 GHz period, which a 1.25 GHz clock cannot meet in its own cycles, so
the bound is read per grade. The dp, phy and ring roots each pass scan_clk
through one AO22 in scan_mode, so scan_clk replaces every root through exactly
one cell. No root mux holds a clock gate.

The SDC of each functional mode creates both core clocks at their ports and
stops the unselected one by case analysis on its enable flop. No generated
clock is created at the mux. Shift holds scan_mode and scan_en at 1, the
functional modes hold them at 0. All crossings use synchronizers, Gray counts
or held data behind a synchronized toggle, bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released by a
two-flop synchronizer on the domain's clock. Registers behind it use a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
synchronized dp, core and phy resets are also passed, each through a two-flop
synchronizer, to the other two datapath domains, where they hold the datapath
in its flush. The minimum reset lengths in the interface document make every
datapath domain be in its flush at one time, so all counts restart together at
0.

The mux's enable flops take the core reset on their own falling edges, so a
reset never cuts a clock phase short.

Scan
----

All flops but the reset synchronizers and the clock mux's flops are scan flops
(SDFH, whose output is inverted, so chains invert). Eight chains are stitched
by location after the first global placement, each within one clock tree, with
a lockup latch where a chain must cross trees. No chain ends on the first stage
of a synchronizer. The 40 spare flops are the one further exception (see
Spare cells).

Floorplan
---------

The standard cells come to about 6,000 um^2 (50,000 cells at 0.12 um^2) and
the macros to 5,430 um^2. At 53% starting utilization and an aspect of 1.3:1,
the core is about 168 x 129 um. Data enters on the west edge and leaves on the
east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - DP strip
     - 0 to 12
     - all
     - ingest, DP pins
   * - chunk buffer
     - 12 to 111
     - 30.9 to 98.1
     - two abutting rows of four facing pairs of chunk_ram (MY and R0, pins
       facing an 8 um channel, 24.7 um a pair), the macro input registers and
       the first level of the read mux in the channels
   * - read mux
     - 111 to 121
     - 50 to 80
     - last level of the bank mux and the read data register
   * - core datapath
     - 121 to 148
     - all
     - packetizer, RS encoder, lane write side
   * - south strip
     - 12 to 121
     - 0 to 29
     - scheduler and rate models, clock control beside the core clock pins
   * - north strip
     - 12 to 121
     - 100 to 129
     - register ring and configuration
   * - lane FIFOs
     - 148.4 to 156.8
     - 4 to 125
     - four lane_ram in a column, pins facing east
   * - PHY strip
     - 157 to 168
     - all
     - lane read side and output registers

The core clock pins sit mid-way along the south edge. Macros keep R0, MY, MX
or R180, so their M4 pins stay on horizontal tracks. The power grid uses M1 and
M2 rails, M5 and M6 straps that also cross the macros' M4 supply pins, and an
M8 and M9 mesh whose top straps are the block's supply pins. M7 carries
signals only, apart from the via stacks between M6 and M8. The outline was
sized at RTL freeze for 53% starting utilization at an aspect of 1.3, and is
fixed from then on: a core of 168.48 x 129.60 um inside a die of 170.64 x
131.76 um (22,483.5 um^2).

Timing budgets
--------------

Core cycle of 888.9 ps, less 26.7 ps of uncertainty and the 5% derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS (ps)
   * - chunk read: macro access 240 (218 + 10%), channel mux 60, 128 um of
       wire 90, last mux 60, setup 15
     - about 470
   * - model loop: clock to Q 75, 20-bit add 150, compare 80, round-robin
       select 100, setup 15
     - about 420
   * - RS update: clock to Q 75, seven or eight XOR levels 280, wire 40
     - about 400

These figures rest on the typical-only macro views and are estimates.

Core insertion delay, pin to flop, must stay at or below 380 ps in both
functional modes after the 5% late derate, so the tree aims at 340 ps before
it: port and driver 25, AO222 45, trunk 45, three buffer levels 120, leaf 40
and leaf wire 15, about 290 ps. The core tree and its gates use SLVT buffers
on M5 and above. The PHY tree drives about 200 flops and four macros and must
stay at or below 350 ps.

Skew is at most 80 ps in each domain. It is the spread of the late clock
arrival over every register and macro clock pin that the clock reaches, at SS
with the 5% late derate, on the routed layout with extracted parasitics, in
each mode in which the clock runs. The macro clock pins, read and write
clocks alike, count even though they are placed early on purpose (see
below), so the figure bounds the whole tree. In shift, scan_clk runs every
tree through its root mux, so its skew is taken both over all the trees
together and over each tree apart. The scan leg of each root mux carries
delay buffers that bring the trees' mean arrivals in shift to within one
buffer of the latest, and then the tree whose earliest sink leads all others
takes one more buffer at a time while that narrows the window of all trees.
The functional trees are not touched by this, since the buffers sit ahead of
the mux.

Each macro input needs 50 ps of hold and 8 ps of uncertainty at every corner,
against a clock to Q of about 33 ps at FF, so a macro clock pin must arrive
some 25 ps before its launch registers at FF. The launch registers sit in the
macro's channel behind a register clock gate of their own. The tree step
hangs each macro clock gate, through a tap buffer, on the tree net above them
that gives the port's data pins 10 ps of hold at FF, and puts delay buffers
ahead of the launch registers' gate where that is not enough. In the core
tree, whose read clocks and read address branches set its skew, both stay
within a span of 66 ps at SS, which leaves 14 ps for the routed wires. The dp
tree's write clocks may lead its registers by up to 24 ps, and macro pins
and launch branches stay within 76 ps there, since the dp registers
themselves spread by under 30 ps. About 700 macro input pins still need a
delay cell each, most of them write data of the chunk_ram banks.

Register groups that hold their value for many cycles are clocked through
their own clock gates: configuration, rate-model state, packetizer accounts,
the aligner FIFO, the chunk_buffer input registers and others, 6,646 flops
behind 137 gates. Each gate's enable is the group's load condition, and its
test enable is ``scan_en``, so every gated flop shifts in shift. The tree
builder balances the gated branches with the rest of the tree.

Static IR drop must stay within 3% on each rail. The sign-off power run adds
2.0 mW for each chunk_ram and 1.2 mW for each lane_ram to what the macros'
Liberty charges for their clock edges.

Timing at 1.25 GHz
~~~~~~~~~~~~~~~~~~

At 800 ps a path has 88.9 ps less period and 2.7 ps less uncertainty, so its
slack falls by about 86 ps. Four classes of path on the 1.125 GHz layout had
less than that in hand, and release 2.0 treats all four as binding. The
slacks below are from the worst-path analysis of the 1.0 and 1.1 layouts (run
record "Worst setup and hold paths of the final layout"). The 1.2 change
left them as they were.

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Slack at 888.9 ps
     - Expected at 800 ps
   * - rate-model loop
     - fullness add, saturation compare and select, 22 to 25 cells, with
       38 to 58 ps of skew against it
     - +42.0 to +50.6
     - about -44 to -36
   * - packetizer byte count
     - ``position`` to ``available``, with 54 ps of skew against it
     - +40.4
     - about -46
   * - dp-to-core crossing
     - the line queue's entry-end bits through the 16:1 select into the
       byte accounts, bounded to the shorter period with clock latency
       ignored
     - +69.3
     - about -20
   * - Reed-Solomon update
     - parity state through seven or eight XOR levels
     - +88.0
     - about +2

The crossing's bound shrinks with the period, and because it ignores clock
latency the clock tree cannot help it. The chunk read (about +186 ps at 800
ps, an estimate) and the macro inputs are not expected to bind.

The means are planned from the start and judged at placement on the worst
paths by class:

* Clock tree. Each rate model's fullness registers sit behind the model's
  own level gate, so the loop launches and captures on different gate
  outputs. Before the tree is built, the ten level gates and a buffer that
  drives the scheduler's own 51 flops are hung on one parent buffer, so the
  tree builder grows and balances all eleven branches from one point. The
  skew goal is 20 ps, measured from gate output to gate output over the ten
  level gates, and the scheduler's registers are reported beside it. The
  packetizer's byte count, which met 800 ps with about 45 ps in hand, got no
  parent of its own.
* Vt mix. SLVT goes on the cones of the four classes and on the core tree,
  within the 25% cap (10.05% in release 1.2).
* RTL, only where a class still misses. A change keeps the cycle behaviour
  at every port, so the locked testbench checks it unchanged, and each one
  rests on a worst-path report. For the model loop we would precompute the
  threshold compare from the registered fullness and each candidate payload,
  or use a carry-select add. A pipeline stage is no option there, because the
  decision is made every beat. For the crossing, the 16 entry-end bits are
  registered in the core every cycle. They are stable for at least two
  synchronizer cycles before the Gray count shows their entry, so the latency
  does not change, and the select becomes a core-to-core path that the tree
  can help. The bound stays as it is.

SLVT cells are faster at FF too, so hold repair grows. The release keeps
the hold buffers at or below 1,000 in all, and reports those on register-file
inputs against the target of 300 that release 1.1 set (485 there, of 763 in
all).

Sizing
------

NUM_SLICES sets the number of slices tracked at once, 8 planned and 4 to 12
accepted. Each slice brings its read and write counts and their
synchronizers, its model, its configuration and its read state. The macros are
16 chunk_ram and 4 lane_ram whatever NUM_SLICES is. The cell counts at the
first synthesis and placement, and the setting chosen from them, are in the
runs records.

Spare cells
-----------

Release 2.0 adds spare cells, so that a fix found after the base layers are
made can be done in metal alone. They go in after global placement, in
clusters on a grid over the standard-cell area, clear of the macro columns,
so that no logic cell lies more than 30 um from the centre of a cluster.

The grid follows from the core of 168.48 x 129.60 um and the macros. A
cluster column must find free rows over the whole height, so the columns are
the channels of chunk_ram pairs 0 and 2 (x = 24.4 and 74.0 um), the core
datapath (x = 124.0 um) and the PHY strip east of the lane column (x = 163.4
um). The widest gap between columns is 50.0 um, and the west edge is 24.4 um
from the first. A point between columns a apart and rows b apart lies at
most sqrt((a/2)^2 + (b/2)^2) from a cluster, so with a/2 = 25.0 um the rows
may be at most 2 x sqrt(30^2 - 25.0^2) = 33.2 um apart. Four rows of 32.4
um would leave 29.8 um at worst, too little room for legalization, so we take
five rows of 25.92 um (y = 13.0, 38.9, 64.8, 90.7 and 116.6 um), with 28.2 um
at worst. That makes 4 x 5 = 20 clusters. The channel clusters at y = 38.9 to
90.7 um lie between the macros, and the others in the south and north strips,
the core datapath and the PHY strip.

Each cluster holds 24 cells, 8.6 um of row (about 2.3 um^2):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx2_ASAP7_75t_L``
     - 3
   * - ``BUFx2_ASAP7_75t_L``
     - 2
   * - ``NAND2xp5_ASAP7_75t_L``
     - 3
   * - ``NOR2xp33_ASAP7_75t_L``
     - 3
   * - ``AND2x2_ASAP7_75t_L``
     - 2
   * - ``OR2x2_ASAP7_75t_L``
     - 2
   * - ``AOI22xp5_ASAP7_75t_L``
     - 2
   * - ``OAI22xp5_ASAP7_75t_L``
     - 2
   * - ``XOR2xp5_ASAP7_75t_L``
     - 1
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
   * - ``SDFHx1_ASAP7_75t_L``
     - 2

The 20 clusters hold 480 spare cells, about 1% of the 47,431 logic cells of
release 1.2. They are counted and listed apart from the function's cells.

Every gate input is tied to the cluster's TIELO, and the gates are
dont_touch, so that no repair step resizes or removes them. The flops are not
dont_touch, because the clock tree step stops on such a flop. Their CLK, D,
SI and SE pins are tied instead, so the tree builder gives them no load. They
are the one exception to the rule that every flop except the reset
synchronizers and the core mux's flops is in a scan chain, and the scan shift
simulation and the floorplan check name them as such. No ASAP7 scan flop has
a reset, so a fix that needs one builds a synchronous reset from the
cluster's AND2, the data ANDed with the domain's synchronized active-low
reset, as the design does elsewhere.

A metal-only fix takes a spare gate by cutting its inputs from the tie cell
and connecting them, and its output, to the fix's nets. It takes a spare flop
by connecting its CLK pin to the nearest leaf net of its domain's tree and
its D pin to the fix. The SI and SE pins stay tied, so the fixed flop stays
out of the chains and is listed with the exception.

Version 03 as a metal-only ECO
------------------------------

Release 2.2 makes version 03 on the routed 2.0 database with five spare
gates and new wires on M1 to M3 only. Two gates of cluster c06, about 10 um
north of the ring's decode, make the ring's change, and three of cluster c09,
about 17 um east and 10 um north of the ingest tracker, make the tracker's.
No cell is added, moved, removed or resized, fill included, and every wire and
via from V3 up is that of 2.0, so the respin takes the masks of M1, V1, M2, V2
and M3 alone.

The 2.0 netlist already holds every term that the change needs. The load
value of ``accepted`` is refused by the NAND2 ``_076535_`` of
``apply_pending`` and the configuration-address term ``_014372_``, one gate
ahead of the flop's enable logic, so a term added there acts only in the
cycle that loads the flop. The APPLY address is decoded as ``_014230_`` for
APPLY's read value. Bit 0 of ``read_value`` loads the NAND of ``_014224_``
and ``_014257_`` through the AO21 ``_052494_``, and the inverted ID address
is decoded as ``_014351_``. ``apply_pending`` itself runs on M4 and M5, so it
is not tapped.

In the tracker, the old ``stray_word`` is the AND5 ``_076776_``, whose input
B is the frame-open decode ``_013021_``. The frame state is 00 waiting, 01
open and 10 done, and the flops' QN outputs (``_008985_``, ``_008986_``) run
on M1 to M3 beside it, so their NAND2 is "not waiting". Both line state flops
read ``_038438_``, the term that loads broken (10): bit 1 through input B2 of
the AO32 ``_076138_``, together with ``_043051_`` (running and no flush), and
bit 0 through the INV ``_076131_``, whose output gates every term of bit 0's
load value. ``extra_line`` is the OR of ``last_line_cut`` (``_038433_``) and
the done state's extra-line term (``_043784_``). An extra line never starts,
breaks or finishes a line in the same cycle, so ORing it in at those two pins
loads broken exactly when the RTL does.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output drives
     - Function
   * - ``spare_c06_OR2_0``
     - ``_014372_``, ``_014230_``
     - ``_076535_`` B, in place of ``_014372_``
     - refusal of a configuration or APPLY write while an apply is pending
   * - ``spare_c06_AND2_0``
     - ``_014257_``, ``_014351_``
     - ``_052494_`` A2, in place of ``_014257_``
     - bit 0 of the read value set for address ``00``, so that ``ID`` reads
       version 03
   * - ``spare_c09_NAND2_0``
     - ``_008985_``, ``_008986_``
     - ``_076776_`` B, in place of ``_013021_``
     - a stray word is taken while the frame is open or done
   * - ``spare_c09_OR2_0``
     - ``_038433_``, ``_043784_``
     - ``spare_c09_OR2_1`` B
     - ``extra_line``
   * - ``spare_c09_OR2_1``
     - ``_038438_``, the first OR2's output
     - ``_076138_`` B2 and ``_076131_`` A, in place of ``_038438_``
     - an extra line loads broken into the line state

Fifteen logic nets change their pins: the ten tapped nets, which the router
draws again, and the five new outputs. Neither tie net is drawn again whole
(``spare_c06_lo`` crosses M4 with VIA34 cuts). Only the stub to each freed
input is cut, element by element, for as long as every input still tied stays
connected, which removes 6 wire elements of ``spare_c06_lo`` and 12 of
``spare_c09_lo``. The other nets stand in the router's session
as special nets with their own shapes, so no neighbour moves. Seventeen nets
change in all, within the plan's 20. The ECO's change table names these pins,
and its record lists each changed net with its layers.

The ring runs at 100 MHz, so the ring's new paths have about 9 ns in hand at
SS. The tracker's run at dp_clk (1.6 ns), and its changed end points keep
more than 700 ps at SS. Every gate lengthens paths that start at registers,
so hold at FF can only gain, and no spare buffer is needed to mend it.


Compact derivative
------------------

Release 3.0 lays the function of release 2.2 (register map version 03) out a
second time, in the smaller slot of a cost-reduced bridge: at most 19,150
um^2 of die at an aspect of 1.3:1, with the DP link layer on the west, the
HDMI TX PHY on the east, the ring on the north and the clock unit on the
south. The netlist is the version 03 RTL synthesized with the block's own
script, the same netlist that is the reference of the version 03 ECO. The
layout is built with the constraints of the 1.25 GHz grade and signed off at
both grades. Release 2.2 stays in the block's own outline, and the settings of
each layout stand in a file of their own (``flow/layouts``), read by the same
flow scripts.

Outline
~~~~~~~

The slot sets the die. The core is the largest rectangle on whole rows
(0.27 um) and sites (0.054 um) at an aspect of 1.3, within 0.02, whose die
with the 1.08 um margin of 2.0 is at most 19,150 um^2. Among those, 443 rows
of 2,872 sites give the largest core, 155.088 x 119.61 um (18,550.1 um^2,
aspect 1.297), in a die of 157.248 x 121.77 um (19,148.1 um^2). The nearest
core at an aspect closer to 1.3, 442 rows of 2,878 sites (155.412 x 119.34
um), is 3.2 um^2 smaller. The version 03 netlist has 6,058.2 um^2 of cells
and 5,430.7 um^2 of macros, so it starts at 61.9%, against 52.6% in the
block's outline.

Regions
~~~~~~~

The topology is that of the block, since it follows the data flow. The
chunk buffer keeps its two rows of four facing pairs and its 8 um channels
(99.1 x 67.2 um), so the strips round it become narrower. Each region below
is sized for its units' synthesized area (``make unit-areas`` on the version
03 netlist) grown by the 22% that scan, the tree and repair added in 2.0, at
about 65% of the row area beside the macros and keep-outs.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Units, synthesized area (um^2)
   * - DP strip
     - 0 to 12
     - all
     - ingest (1,078.5), with its write registers in the channels
   * - chunk buffer
     - 12.0 to 111.1
     - 26.2 to 93.4
     - 16 chunk_ram, the macro input registers and the first read mux
       level in the channels (549.0)
   * - read mux
     - 112.2 to 122.2
     - 44.8 to 74.8
     - last level of the bank mux and the read data register
   * - core datapath
     - 122.2 to 134.5
     - all
     - packetizer (1,235.0), also above and below the read mux
   * - south strip
     - 12 to 134.5
     - 0 to 24.6
     - scheduler and rate models (1,725.0), clock control (10.9)
   * - north strip
     - 12 to 134.5
     - 95.0 to 119.6
     - register ring (669.9) and configuration (420.5)
   * - lane FIFOs
     - 135.5 to 143.9
     - 0.8 to 118.8
     - four lane_ram at a pitch of 30 um, pins facing east
   * - PHY strip
     - 144.9 to 155.1
     - all
     - lane read side and output registers (170.9), RS encoder (182.3)

The coordinates are from the core's lower left corner. The south strip has
3,000 um^2 of rows, a little less than the scheduler's 3,240 um^2 at that
fill, so its ends spill into the DP strip and the core datapath. The lane
column of 2.0, four lane_ram of 28 um with 3 um gaps, is 121 um high and does
not fit a core of 119.61 um. The gaps become 2 um, which the 1.6 um keep-outs
close as before, so the column is 118 um high and each lane_ram still faces
its own group of PHY pins. The lane write data fans out to all four macros
from the core datapath, and the read side of each lane sits beside its
macro, so a column remains the shortest arrangement for both.

Pins
~~~~

Every pin keeps the name, layer, size, side and order along its edge of
2.1's LEF. Pins move along their edge in groups, by whole 0.048 um tracks of
M4 and M5, so the spacing inside a group stays too.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift (um)
     - Reason
   * - DP pins, west
     - -4.992
     - with the chunk buffer's centre, which the ingest faces
   * - PHY pins of lane 0 to 3, east
     - -3.504, -4.512, -5.520, -6.528
     - with each lane_ram's lower edge; ``phy_clk`` and ``phy_rst_n`` move
       with lane 1
   * - ring pins, north
     - -10.560
     - over the ring's node (its command, address and read registers, about
       x = 85 um in the first trial)
   * - core clock, reset and scan control pins, south
     - +8.784
     - ``core_fast_clk`` at the core domain's centre of gravity in x (93.2
       um at the first trial's placement)
   * - ``scan_in`` at the corners
     - 0 and -13.392
     - the same distance from the corners as in 2.1

``scripts/compact_pins.py`` writes the pin commands from 2.1's LEF and these
shifts, and ``scripts/compare_lef_order.py`` holds the built LEF to the
names, layers, sides and order of 2.1's.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the block's pitches: M1 and M2 rails, M5 and M6 straps at 5.4
um, M8 straps at 10.8 um and M9 straps, the supply pins, at 21.6 um, with the
denser M5 straps over the macros. The compact layout draws about 18% more
power per um^2 of core than 2.0, and 2.0's drop was 1.29% of the 3% allowed,
so the pitches stay. The grid spans the smaller core with seven M9 straps of
VDD and eight of VSS. Sign-off's static drop on the compact layout at the
1.125 GHz grade's power (58.76 mW) is 1.20% on VDD and 1.34% on VSS, both
worst in the channel of chunk_ram pair 0 (x = 26.9 um, y = 51.6 um of the
die).

The spare clusters stand on a grid of four columns by five rows, the same 24
cells each (480 spares, 1.0% of the logic cells). The columns are the
channels of chunk_ram pairs 0 and 2 (x = 24.4 and 74.0 um, where the chunk
buffer has not moved), the core datapath east of the read mux (x = 126.0 um)
and the PHY strip (x = 150.0 um). The rows lie 23.92 um apart (y = 12.0,
35.9, 59.8, 83.7 and 107.6 um). The widest gap, 52 um between the second and
third columns, leaves any point at most sqrt(26^2 + 12^2) = 28.6 um from a
cluster, within the 30 um reach.

Placed utilization
~~~~~~~~~~~~~~~~~~

The block's ceiling of 70% of its core leaves the placed logic cells at most
65.1% of the row area beside the macros, keep-outs and taps (15,063.8 um^2
of rows, 151.8 um^2 of taps). The compact core has 11,850.4 um^2 of rows and
141.3 um^2 of taps, so the same fill gives a ceiling of 71.1% of its core,
taken as 71%. The 2.0 cells alone (7,368.2 um^2) fill 69.8% of the compact
core, so about 240 um^2 remain for repair and detours. The floorplan check
and the clock report hold each layout to its own ceiling.

Clock trees
~~~~~~~~~~~

The tree step hangs each register file's clock gate as early as the tree's
window allows and delays the launch branches behind it, as in the block. The
compact trees are one level shallower, so the write clock pins lead their
launch registers by less, and the launch branches take up to three delay
buffers. A launch branch takes a delay only while its flops' own data inputs
keep their hold. The core and dp trees' windows keep 6 ps of the 80 ps skew
for the routed wires and the phy tree's 4 ps, where the block's core tree
keeps 14 ps. The routed wires add about 4.3 ps to the dp tree's span, and
scan_clk spans the core tree's latest launch branch and the dp tree's earliest
macro pin, so both trees need more than 4 ps. The final stage puts one delay
cell in front of each D pin that the layout's settings list (``hold_pins``),
where sign-off's extraction has read hold under 0 ps though the stage's own
read it above.
