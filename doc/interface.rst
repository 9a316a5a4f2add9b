Itchen-FRL interface
====================

Itchen-FRL takes DSC-compressed video words from the DisplayPort receive link
layer and sends the same compressed bytes out as HDMI FRL characters on four
lanes. This document gives everything that can be seen at the ports and in the
register ring, in enough detail to verify the block from. The internal
structure is in the design specification.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of the
clock in the third column. Every reset is active low, asserted asynchronously
and released through a synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``dp_clk``
     - in
     - 
     - west
     - DP link layer clock, 625 MHz
   * - ``dp_rst_n``
     - in
     - async
     - west
     - DP domain reset
   * - ``dp_data[63:0]``
     - in
     - dp_clk
     - west
     - data word, byte k on bits 8k+7 to 8k
   * - ``dp_byte_valid[7:0]``
     - in
     - dp_clk
     - west
     - byte valids, contiguous from byte 0; all zero means no word
   * - ``dp_frame_start``
     - in
     - dp_clk
     - west
     - the word is the first of a frame
   * - ``dp_line_start``
     - in
     - dp_clk
     - west
     - the word is the first of a line
   * - ``dp_slice_start``
     - in
     - dp_clk
     - west
     - the word is the first of a chunk
   * - ``phy_clk``
     - in
     - 
     - east
     - HDMI TX PHY clock, 333.3 MHz (48G) or 166.7 MHz (24G)
   * - ``phy_rst_n``
     - in
     - async
     - east
     - PHY domain reset
   * - ``phy_lane0_data[33:0]`` to ``phy_lane3_data[33:0]``
     - out
     - phy_clk
     - east
     - two characters a lane, {second, first}
   * - ``ring_clk``
     - in
     - 
     - north
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - async
     - north
     - ring domain reset
   * - ``ring_in[7:0]``
     - in
     - ring_clk
     - north
     - ring byte from the upstream node
   * - ``ring_out[7:0]``
     - out
     - ring_clk
     - north
     - ring byte to the downstream node
   * - ``core_fast_clk``
     - in
     - 
     - south
     - core clock for 48G mode, 1.125 GHz or 1.25 GHz by speed grade
   * - ``core_slow_clk``
     - in
     - 
     - south
     - core clock for 24G mode, half of ``core_fast_clk``
   * - ``core_rst_n``
     - in
     - async
     - south
     - core domain reset
   * - ``scan_clk``
     - in
     - 
     - south
     - test clock; replaces every clock root while ``scan_mode`` is high
   * - ``scan_mode``
     - in
     - static
     - south
     - test mode; held low in functional operation
   * - ``scan_en``
     - in
     - scan_clk
     - south
     - shift enable
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - south
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - south
     - chain outputs, low while ``scan_en`` is low; driven low in the RTL,
       and each chain's last flop AND ``scan_en`` once the chains are stitched

``dp_frame_start`` implies ``dp_line_start``, and ``dp_line_start`` implies
``dp_slice_start``. The block treats a word with ``dp_frame_start`` as a line
start and a chunk start too, whatever the other two markers say. Markers on a
cycle with no valid byte are ignored.

Characters and beats
--------------------

A character is 17 bits, a control flag on bit 16 and a 16-bit value below it.
A data character (flag 0) carries two bytes, the earlier one on bits 7 to 0. A
control character (flag 1) carries one of these codes:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SOP``
     - ``1_BC0s`` (s = slice index)
     - first character of a packet header
   * - ``GAP``
     - ``1_1C00``
     - the core had nothing to send in this beat
   * - ``IDLE``
     - ``1_3C00``
     - the lane FIFOs were empty; sent by the PHY side only

A beat is four characters, character i going to lane i. There are four kinds
of beat:

.. list-table::
   :header-rows: 1

   * - Beat
     - Character 0
     - Character 1
     - Character 2
     - Character 3
   * - header
     - ``SOP`` with the slice
     - sequence number of the packet among its slice's packets of the frame
       (0, 1, ...), wrapping at 65536
     - payload offset of the first chunk start in the packet, ``FFFF`` if none
     - number of valid payload bytes, 1 to 504
   * - payload
     - payload bytes 8j, 8j+1
     - 8j+2, 8j+3
     - 8j+4, 8j+5
     - 8j+6, 8j+7
   * - gap
     - ``GAP``
     - ``GAP``
     - ``GAP``
     - ``GAP``
   * - parity
     - parity bytes 0, 1
     - 2, 3
     - 4, 5
     - 6, 7

Header characters 1 to 3 and every payload and parity character are data
characters. Payload bytes past the valid count of a packet are zero.

Packets
-------

A packet is a header beat and 63 payload beats, 504 payload bytes, all from
one slice. A slice's payload is the concatenation of its chunks in line order,
without gaps, cut into 504-byte packets. The last packet of a frame holds the
remainder and is padded with zeros, so a packet never carries bytes of two
frames. A frame whose payload is a whole number of packets ends without a
padded packet. The sequence number restarts at 0 with the first packet of each
frame. A payload offset of 0 means that the packet starts with a chunk.

Reed-Solomon blocks
-------------------

The beats leave in blocks of 25: 24 stream beats (header, payload or gap beats)
and one parity beat. Every 25th beat is a parity beat, also in the middle of a
packet, whose remaining payload beats follow it. The code is RS(200,192) over
GF(2^8), shortened from RS(255,247):

* field polynomial x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``), with alpha = x;
* generator g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^7);
* the message is the 192 bytes of the 24 stream beats, byte k of beat j being
  message symbol 8j + k, where byte 2i is bits 7 to 0 of character i and byte
  2i+1 is bits 15 to 8; symbol 0 is the coefficient of x^199;
* the control flags are not protected;
* p(x) = m(x) x^8 mod g(x), and parity byte k is the coefficient of x^(7-k).

The block count restarts with the first beat after a flush, so the first beat
sent after any reset is beat 0 of a block.

Lanes
-----

The core writes beats in pairs. Beat 2n and beat 2n+1 become one word per lane,
``{character i of beat 2n+1, character i of beat 2n}`` on bits 33 to 17 and 16
to 0. One word leaves on every lane in every ``phy_clk`` cycle, so the PHY
carries two beats a cycle. All four lanes share one write count and one read
count, so the lanes always carry the same beat in the same cycle.

The lane FIFOs hold 64 words. After a flush or an underrun the PHY side sends
``IDLE`` on both characters of every lane until 16 words are stored, then one
word a cycle. If the FIFOs are empty when a word is due, that cycle sends
``IDLE`` on every lane, the sticky ``underrun`` flag is set, and output resumes
once 16 words are stored again. The core sends a beat only when the FIFOs have
room for it, so no word is ever lost.

DP input
--------

A line carries one chunk for each slice, ``slices_per_line`` chunks in slice
order, each exactly ``chunk_size`` bytes. A chunk starts on a new word with
``dp_slice_start``. Valid bytes in a word are contiguous from byte 0, so only
the last word of a chunk may be partial. The input has no backpressure. A
source with fewer valid bytes in some words is accepted, and the bytes are
packed.

The ingest accepts input only between an apply that leaves it enabled and the
next apply that disables it, and only from the first ``dp_frame_start`` after
that. Lines are then counted from each frame start, dropped lines and broken
lines included, up to ``lines_per_frame``.

.. list-table:: What happens to a line
   :header-rows: 1

   * - Case
     - Outcome
   * - well formed, and at its start every active slice region has room for a
       whole chunk and the line queue has room
     - admitted and stored
   * - no room at its start
     - dropped whole, sticky ``overflow`` set, and ``line_error`` too if the
       line is also broken; the lines before and after it are unchanged
   * - a chunk shorter or longer than ``chunk_size`` (longer meaning bytes
       past ``chunk_size`` in the word that completes it, or a word without
       a chunk start before the line's last chunk), a new line before the
       last chunk ends, or non-contiguous byte valids
     - discarded whole, sticky ``line_error`` set; its stored words are
       released and the core never sends them
   * - beyond ``lines_per_frame``, or a frame start before the frame's last
       line
     - the extra lines are ignored, or the frame is closed early; sticky
       ``frame_error`` set
   * - in progress when an apply disables the ingest
     - discarded without a flag, and the frame is closed
   * - a word or chunk start after the line's last chunk, before the next
       line start (for example more than ``slices_per_line`` chunks, or bytes
       past ``chunk_size`` of the last chunk that start a new word)
     - dropped, sticky ``line_error`` set; the complete line is kept, since
       it may already be visible to the core
   * - a frame start in the middle of a line
     - the line is discarded and the frame closed, both ``line_error`` and
       ``frame_error`` set

A frame closes after its last line, on an early frame start, or when the
ingest is disabled. A closed frame that stored at least one line sends its
remainders as padded packets. Disabling the ingest is therefore a clean end of
frame, and the regions drain completely. The rate models do not know that a
frame closed early. They go on draining to the frame's planned end, so
``MODEL_LOW`` can be set then, which is what the sink sees as well. Since the
models drain, the last packets qualify and ``drained`` rises within one frame
time.

Burst capacity
--------------

The chunk buffer absorbs a burst above the link's payload rate, but only whole
chunks are admitted, a line becomes visible to the core only once it is stored
whole, and packets leave one slice at a time, so the burst length depends on
the layout. Take 8 slices of 256 words and 480-byte chunks: at the full 40 Gb/s
a line arrives every 768 ns. No slice holds a packet's 504 bytes until the
second line is stored, at about 1.5 us, and packets then leave one slice at a
time, one every 200 ns in 24G mode. So in 24G mode the fifth line of a burst
from empty regions, at about 3.1 us, is the first that can be dropped, and a
source in 24G mode must keep bursts above 20.2 Gb/s of payload to four lines
from empty regions.

In 48G mode the link carries 40.3 Gb/s of payload in full packets, one every
100 ns with its share of parity, but the last packet of each slice's frame is
padded. In the layout above, a sustained 40 Gb/s is never dropped in 48G mode
while each frame's packets, ``slices_per_line`` x ceil(``lines_per_frame`` x
``chunk_size`` / 504), take no longer on the link, at 100 ns each, than the
frame takes to arrive, blanking included. Frames of 2160 lines sent back to
back meet this with about 0.75% to spare (16,464 packets in 1,646.4 us
against 1,658.9 us), but frames of 20 lines do not (160 packets in 16.0 us
against 15.36 us), and a steady stream of them loses lines. Smaller regions
can drop lines at 40 Gb/s even when the frames meet it. With the same chunks
and slices, and 20-line frames each followed by 400 idle ``dp_clk`` cycles,
which just meet it, 221-word regions lose one line in ten.

The line queue bounds only the lines that some active slice has not yet
counted (16 entries, two kept free), and the regions hold as many lines as
fit.

Register ring
-------------

The ring carries one byte a ``ring_clk`` cycle. The node copies ``ring_in`` to
``ring_out`` with a fixed delay of four cycles, changing only frames addressed
to it. A frame is eight bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``7E``, start of frame
   * - 1
     - node address; this node answers to ``10``
   * - 2
     - command: ``01`` write, ``02`` read
   * - 3
     - register address
   * - 4 to 7
     - data, least significant byte first

Between frames any byte other than ``7E`` is idle and is copied unchanged. A
``7E`` starts a frame, and the next seven bytes belong to it whatever their
values. The node answers an addressed frame by rewriting its command byte:
``80`` or'ed into it when done, ``C0`` or'ed into it when refused, so a write
comes back as ``81`` or ``C1`` and a read as ``82`` or ``C2``. A read
replaces the four data bytes with the register's value. A write takes effect
when its last byte has arrived. Frames addressed elsewhere pass unchanged.

A write is refused, and nothing changes, when the address is not writable,
or when an apply is pending and the address is a configuration register or
``APPLY``. A read of an unused address is refused and returns zero. Reads of
every other address, ``APPLY`` included, are never refused. A frame
addressed to this node with any other command is refused with its data
unchanged.

The answer is decided at the ``ring_clk`` edge that samples the register
address byte (byte 3) at ``ring_in``, from the address and from whether an
apply is pending at that edge. The data bytes take no part in it, so a write
of 0 to ``APPLY`` while an apply is pending is refused like a write of 1. An
apply that ends between the address byte and the last data byte does not
change the answer: the write stays refused and changes nothing.

Register map
------------

Addresses are word addresses. ``s`` is a slice index, 0 to NUM_SLICES - 1.
Configuration registers are staged in the ring and take effect only through an
apply. The column "taken by" says which domain uses a field.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Taken by
   * - ``00``
     - ``ID``
     - 31:24 ``49``, 23:16 ``46``, 15:8 NUM_SLICES, 7:0 version ``03``
       (``4946_0A03`` with ten slices)
     - RO
     - 
     - 
   * - ``01``
     - ``CONTROL``
     - 0 ``ingest_enable``, 1 ``rate`` (0 48G on core_fast, 1 24G on core_slow)
     - RW
     - 0
     - dp (bit 0), core (bit 1)
   * - ``02``
     - ``APPLY``
     - write 1 to bit 0 to request an apply; any write is refused while
       ``pending`` is set. Read: 0 ``pending``, 1 ``dp_configured``, 2
       ``core_configured``, 3 ``drained`` (ingest stopped, every region and
       the line queue empty)
     - W / RO
     - ``8`` (``drained``)
     - 
   * - ``03``
     - ``STATUS``
     - 0 ``overflow``, 1 ``line_error``, 2 ``frame_error``, 3 ``underrun``, 4
       ``layout_refused``; sticky, write 1 to clear
     - W1C
     - 0
     - 
   * - ``04``
     - ``MODEL_HIGH``
     - bit s: slice s's model saturated at the buffer size; sticky
     - W1C
     - 0
     - 
   * - ``05``
     - ``MODEL_LOW``
     - bit s: slice s's model saturated at 0 while draining; sticky
     - W1C
     - 0
     - 
   * - ``06``
     - ``DROPPED_LINES``
     - 15:0 lines dropped for want of room, one for each overflow event,
       saturating at ``FFFF``; a write of any value clears it
     - RO, write clears
     - 0
     - 
   * - ``07``
     - ``UNDERRUNS``
     - 15:0 phy event slots in which the lanes underran, saturating at
       ``FFFF``; a write of any value clears it
     - RO, write clears
     - 0
     - 
   * - ``08``
     - ``CHUNK``
     - 11:0 ``chunk_size`` bytes (64 to 4095), 19:16 ``slices_per_line`` (1 to
       NUM_SLICES)
     - RW
     - 480, NUM_SLICES
     - layout
   * - ``09``
     - ``FRAME``
     - 15:0 ``lines_per_frame`` (1 to 65535)
     - RW
     - 2160
     - layout
   * - ``0A``
     - ``LINE``
     - 15:0 ``line_period`` beats, 31:16 ``line_active`` beats
     - RW
     - 1000, 800
     - core
   * - ``0B``
     - ``RC_SIZE``
     - 19:0 sink rate buffer size in bits
     - RW
     - ``FFFFF``
     - core
   * - ``10 + 4s``
     - ``REGION_s``
     - 10:0 ``base`` word, 27:16 ``size`` words (1 to 2048)
     - RW
     - equal split: size 2048 / NUM_SLICES rounded down, base s times size
     - layout
   * - ``11 + 4s``
     - ``DRAIN_s``
     - 19:0 drain per beat in bits, 8 integer and 12 fraction bits
     - RW
     - 0
     - core
   * - ``12 + 4s``
     - ``THRESHOLD_s``
     - 19:0 high threshold in bits
     - RW
     - ``FFFFF``
     - core
   * - ``13 + 4s``
     - ``DELAY_s``
     - 15:0 initial delay in beats
     - RW
     - 0
     - core

Unused bits read as zero. A region must not overlap another active one, must
hold at least ceil(504 / ``chunk_size``) + 1 chunks (``size`` at least
(ceil(504 / ``chunk_size``) + 1) x ceil(``chunk_size`` / 8) words) and must
not pass word 2047; the block does not check this. Where ``chunk_size`` is a
multiple of 8, ``chunk_size`` / 8 + 63 - gcd(``chunk_size`` / 8, 63) words are
enough (120 words for 480-byte chunks). A smaller region can leave a slice
short of a packet's 504 bytes with no room for its next chunk, and every later
line of the frame is then dropped. Only slices below ``slices_per_line`` are
active.

Event counters
--------------

``DROPPED_LINES`` and ``UNDERRUNS`` count the events that set the sticky
``overflow`` and ``underrun`` flags in ``STATUS``. They count in the ring
domain, on the same ``ring_clk`` edge that sets the flag, so after a clear of
both the flag and the counter, the flag is set exactly when the counter is
non-zero. Each counter steps by one for each event and stops at ``FFFF``,
which it holds on further events until it is cleared.

An event reaches the ring as a flip of a toggle, and a toggle flips at most
once in an event slot: 16 ``dp_clk`` cycles for ``overflow`` and 32
``phy_clk`` cycles for ``underrun``. Events that come closer together than a
slot are counted once. For ``DROPPED_LINES`` this means that a line dropped
less than 16 ``dp_clk`` cycles after the start of the previous dropped line
(possible only with lines shorter than 16 words) is not counted separately.
For ``UNDERRUNS`` it means that the register counts slots with an underrun,
not underruns. Underruns more than two slots apart (64 ``phy_clk`` cycles)
are counted exactly. Underruns closer together are counted at most once each,
and the count never falls.

An event is counted two to four ``ring_clk`` edges after its toggle flips,
depending on the phase at which the flip meets the first synchronizer stage.
A checker must accept any count within that window.

A read returns the count as it stands after the ``ring_clk`` edge that
samples the frame's address byte at ``ring_in``. The read data register loads
once then, so the four data bytes of the response come from that one value,
and a step at a later edge shows only in the next read. Bits 31:16 read as
zero.

A write of any value to ``06`` or ``07`` clears that counter when the write
takes effect, at the ``ring_clk`` edge after the one that samples the frame's
last byte at ``ring_in``, as for every write. The write is accepted (``80``)
even while an apply is pending, as for ``STATUS``.

Map versions
------------

Releases 2.1, 2.2 and 3.0 carry version 03 of the map. The earlier versions
differ from it only as the table gives, and no port, clock or other register
changed between them. The ``ID`` values are those of the ten-slice block.
Releases before 2.2 set no ``line_error`` for a word or chunk start after the
last line of a frame, which the map's version does not show.

.. list-table::
   :header-rows: 1

   * - Version
     - Releases
     - ``ID``
     - Differences from version 03
   * - ``01``
     - 1.0, 1.1
     - ``4946_0A01``
     - no event counters, so a read or a write of ``06`` or ``07`` is
       refused; a write to ``APPLY`` while an apply is pending is accepted
       and ignored, as in version 02
   * - ``02``
     - 1.2, 2.0
     - ``4946_0A02``
     - a write to ``APPLY`` while an apply is pending is accepted (``81``)
       and ignored, so the reply does not show that the request was not
       taken
   * - ``03``
     - 2.1, 2.2, 3.0
     - ``4946_0A03``
     - 

Software written for version 01 or 02 runs on version 03. A write to
``APPLY`` that those versions dropped while an apply was pending is now
refused, so its request is lost as before, but the reply says so. Software
that repeats a refused write until it is accepted will apply once more after
``pending`` clears, which sends the same staged set again (see Apply).

Apply
-----

Writing the configuration registers changes nothing in the datapath. An apply
request sends the staged values to the domains that use them, as one set for
each domain:

* The dp domain takes ``ingest_enable`` at once. It takes the layout fields
  (``CHUNK``, ``FRAME``, ``REGION_s``) only if, at that moment, its ingest was
  already stopped and every region was empty. Otherwise it keeps its layout,
  and sets ``layout_refused`` if the staged layout differs from it.
* The dp domain then passes its layout, new or kept, on to the core, so the
  two domains always hold the same layout.
* The core takes ``rate``, ``LINE``, ``RC_SIZE``, ``DRAIN_s``, ``THRESHOLD_s``
  and ``DELAY_s`` at the next beat boundary, all together. A model uses new
  ``DRAIN_s``, ``THRESHOLD_s`` and ``RC_SIZE`` from the next beat, and new
  ``LINE`` timing and ``DELAY_s`` from the next line or delay that starts, so
  a line in progress keeps its length.

``pending`` stays set until both domains have acknowledged. A dp or core
reset acknowledges an apply that is pending in that domain without taking it,
so the request is never taken after the reset. Writes to
configuration registers are refused while it is set, so the staged values
never change under an apply.

A write to ``APPLY`` while an apply is pending is refused as well (``C1``),
whatever its value, and the pending apply goes on as before. Version 02
accepted that write (``81``) and ignored it, so firmware that had lost track
of an earlier apply could not tell from the reply that its own request had
not been taken. A write to ``APPLY`` with no apply pending is unchanged. A
request refused this way and written again after ``pending`` clears starts a
second apply. That apply sends the same staged set, because the
configuration registers could not be written in between, so a domain that
took the first apply takes the same values again and nothing changes. A
layout that the first apply refused is refused again, since the ingest still
runs, and ``layout_refused`` is set again.

To change the layout, firmware disables the ingest with an apply, waits for
``drained``, writes the new layout with ``ingest_enable`` set, and applies
again. A layout applied while the ingest runs is refused as above, and nothing
else in that apply is lost. Rate fields can be applied at any time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write to a configuration register while an apply is pending
     - refused (``C0`` in the command byte), value unchanged
   * - ring write to ``APPLY`` while an apply is pending, of any value
     - refused (``C1``), no new request, the pending apply unchanged;
       version 02 accepted it (``81``) and ignored it
   * - an apply that ends between a write's address byte and its last data
       byte
     - the answer given at the address byte stands; a write to a
       configuration register or ``APPLY`` refused there stays refused and
       changes nothing
   * - ring read of ``APPLY`` while an apply is pending
     - accepted (``82``), with ``pending`` read as 1
   * - apply of a layout while the ingest runs
     - layout refused and flagged, the other fields taken
   * - apply of core fields while packets flow
     - taken together between two beats; no beat is lost or repeated
   * - a write and a read of one chunk buffer word
     - cannot meet: a word is read only after its whole line has been stored,
       and rewritten only after the core has released it
   * - a write and a read of one lane FIFO word
     - cannot meet: the PHY reads a word only after its write count has
       crossed, and the core rewrites it only after the read count has
       crossed back
   * - two slices ready at one packet start
     - round robin from the slice after the last one that sent a packet, from
       slice 0 after a flush
   * - ring reset during an apply
     - each domain has either the whole old or the whole new set of its own
       fields; the layout stays equal in both, since the core receives it only
       through the dp domain
   * - rate change while packets flow
     - the core clock switches glitch-free; no beat is lost
   * - an event and a clearing write of its counter at one ``ring_clk`` edge
     - the clear comes first and the event is counted, so the counter reads
       1; the matching ``STATUS`` flag is set as well
   * - an event and a write of 1 to the ``STATUS``, ``MODEL_HIGH`` or
       ``MODEL_LOW`` bit that it sets, at one ``ring_clk`` edge
     - the flag stays set
   * - an event at the edge that samples a read's address byte
     - the read returns the count after that edge, one value in all four
       bytes; since an event takes two to four edges to cross, a checker
       accepts the count before or after the event
   * - an event while the counter is at ``FFFF``
     - the counter stays at ``FFFF``
   * - an event during a ring reset
     - not counted, and no flag set. The counters are held at 0 during the
       reset, the event toggles are cleared by the ring reset in their own
       domains, and the ring's copies follow them in every cycle, so no step
       appears when the reset ends. An event after the ring reset has ended
       in the event's own domain (three cycles of its clock) is counted

Resets
------

Each domain has its own reset. The configuration that a domain has taken is
cleared only by that domain's reset. A dp, core or phy reset flushes the whole
datapath: the chunk buffer, the line queue, packet and Reed-Solomon state, the
rate models and the lane FIFOs, in every datapath domain, through a
synchronized flush. The stream then restarts with beat 0 of a block, no packet
in progress, and the ingest waits for the next frame start.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Effect
   * - ``dp_rst_n``
     - 48 ns
     - datapath flushed; dp configuration cleared, so the ingest drops input
       and ``dp_configured`` reads 0 until the next apply; event counters
       kept
   * - ``core_rst_n``
     - 48 ns
     - datapath flushed; core configuration cleared, so the core sends only
       gap and parity beats and ``core_configured`` reads 0 until the next
       apply; the core clock returns to core_fast; event counters kept
   * - ``phy_rst_n``
     - 48 ns
     - datapath flushed; configuration kept; lanes send ``IDLE`` until 16 words
       are stored, which is no underrun; event counters kept
   * - ``ring_rst_n``
     - 80 ns
     - staged registers and flags to their reset values; ``ring_out`` is ``00``
       during the reset; the datapath runs on as applied, and a ring reset
       never acts as an apply; event counters cleared and held at 0

The dp, core and phy minimum is eight cycles of ``phy_clk`` in 24G mode, the
slowest clock that a flush must reach, so every datapath domain is in its
flush at one time. The ring minimum is eight ``ring_clk`` cycles. The ring
reloads each request toggle from its synchronized acknowledge in every cycle
of its reset, and an acknowledge that was on its way when the reset began
(the dp acknowledge waits for the core to take the layout, about 10 ns) has
crossed within three of those cycles, so the toggles agree when the reset
ends. During a
reset, and for three cycles of the domain's clock after it ends, the
domain's inputs are ignored: the ingest takes no word, the ring node forwards
``00``, and the lanes send ``IDLE``. A word offered in the first cycle after
``dp_rst_n`` rises is therefore dropped.

Core clock switch
-----------------

``rate`` selects the core clock. A change takes effect at the beat boundary
after the apply crosses. The mux first stops the old clock on its falling
edge and then starts the new one, so no phase at the mux output is shorter
than half a core_fast period, and the switch completes within eight core_slow
cycles. ``phy_clk`` must be changed by the chip to the new mode's frequency.

.. list-table::
   :header-rows: 1

   * - Speed grade
     - Shortest phase
     - Switch within
   * - 1.125 GHz
     - 444 ps
     - 14.2 ns
   * - 1.25 GHz
     - 400 ps
     - 12.8 ns
