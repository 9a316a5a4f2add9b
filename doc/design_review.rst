Itchen-FRL design review
========================

The plan was checked twice by working concrete cases through it, and only
faults that could be shown with a failing case were kept. The first reading,
before any design work, gave R1 to R12, and the second gave S1 to S6. A
reading of the first whole sign-off and of the landed layout, constraints and
records gave C1 to C9. Every
finding was accepted, and the specification now carries the fix given here.
The last column names the testbench run, sign-off check or own script that
shows the fix. Each of them passed in the whole sign-off run recorded in the
runs table, and the own scripts in the run beside it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The capacity run clocks the PHY faster than the core can fill the lane
       FIFOs. They underrun, yet the ports still showed eight characters every
       PHY cycle, and a core sending only gaps would also have scored 4.0.
     - high
     - An empty lane FIFO sends ``IDLE`` (``1_3C00``), which only the PHY
       side sends and which differs from ``GAP``. The run counts characters
       other than ``IDLE`` per core cycle over a steady window, with the chunk
       buffer filled first, and fails on any ``GAP`` beat.
     - capacity, goal ``bench_chars_per_cycle`` of at least 4.0
   * - R2
     - At 8K60 with 8 slices and 12 bits per pixel a slice drains about 4.56
       bits a beat, so a whole-bit drain of 4 or 5 drifts by over 1,000 bits a
       line. The model also drained in blanking and before the decoder's
       initial delay, and hit 0 in every frame.
     - high
     - ``DRAIN_s`` has 12 fraction bits, summed in an accumulator outside the
       model loop. A model restarts at the first payload beat of a frame,
       waits ``DELAY_s`` beats and drains only in the first ``line_active``
       beats of each line. ``MODEL_LOW`` counts only while draining.
     - rate_model at both rates against the reference model
   * - R3
     - With 16-beat packets the 48G link carries 38.4 Gb/s of payload. A
       sustained 40 Gb/s input fills the pool in about 82 us and lines are
       dropped.
     - medium
     - A packet is a header and 63 payload beats, which gives 40.3 Gb/s at
       48G. The 24G capacity of 20.2 Gb/s and the burst length are stated in
       the interface document (see S6).
     - workload48 at a sustained 40 Gb/s with no overflow
   * - R4
     - With 12 slices a region is 170 words. A Gray pointer that wraps at 170
       changes several bits at once, and the other clock can sample a value
       that never existed.
     - medium
     - The counts that cross are free-running 12-bit word counts in Gray
       code. Each side keeps its own region offset, wrapping at the region
       size, and the fill is the difference of the counts.
     - seeds and limits with uneven region sizes over many wraps,
       sign-off crossings check
   * - R5
     - The chunk size changes from 480 to 720 bytes while chunks stored at
       the old size are queued. The dp and core domains adopt it at unrelated
       moments and misframe every queued chunk. After a core reset alone the
       core runs on reset values while dp keeps the programmed ones.
     - high
     - The dp domain takes a layout only when its ingest was already stopped
       and every region empty, and passes it on to the core. Otherwise it
       keeps its layout and sets ``layout_refused``. Core fields are taken
       together at a beat boundary. A dp or core reset clears that domain's
       configuration, and the datapath holds until the next apply.
     - apply_running, resets
   * - R6
     - After an odd number of applies the single apply toggle rests at 1. A
       ring reset returns it to 0, which the datapath takes as an apply of
       reset values in mid-line.
     - high
     - Each domain has a request and acknowledge toggle pair. A ring reset
       reloads each request from its synchronized acknowledge, and the domains
       ignore requests while the synchronized ring reset is asserted.
     - ring, a ring reset in mid-traffic after one and after two applies
   * - R7
     - A region with 40 free words takes the first 40 words of a 60-word
       chunk and loses the rest. Every later chunk of that slice lands 20
       words off, and the slices fall out of step.
     - high
     - A line is admitted at its first word only if every active region has
       room for a whole chunk and the line queue has two free entries.
       Otherwise the whole line is dropped and ``overflow`` is set.
     - overflow, one region nearly full
   * - R8
     - In shift only ``scan_clk`` runs. The root mux's flops and clock gates
       are then unclocked, and a clock gate enabled by ``scan_mode`` passes no
       ``scan_clk`` edge in static timing, so the core tree goes untimed.
     - high
     - The core root is one AO222 (core_fast and its enable, core_slow and
       its enable, scan_clk and ``scan_mode``), every other root one AO22, and
       no root mux holds a clock gate. The mux's flops are timed in the
       functional modes and kept out of the chains.
     - sign-off slack and constrained checks in shift, scan shift simulation
       through every chain on the final netlist
   * - R9
     - The floorplan gave the chunk buffer 100 um for 106.9 um of macro pairs
       and the lane column 8 um for an 8.36 um macro, so the macros overlapped
       the strips beside them.
     - high
     - Regions recomputed from the LEF widths. With 8 um channels a pair takes
       24.7 um, the chunk buffer spans x = 12 to 111 um and the lane column
       148.4 to 156.8 um.
     - floorplan check in CI, sign-off macros check
   * - R10
     - Core insertion was planned at 320 ps before the 5% late derate, and a
       58 ps clock gate stage on a gated group brought it to 397 ps against
       the 380 ps limit.
     - high
     - The limit is taken after derate, so the tree aims at 340 ps before it
       (about 290 ps estimated). The root mux is one stage, the tree uses SLVT
       buffers on M5 and above, the core clock pins sit mid-way along the
       south edge, and a clock gate takes the place of a tree level.
     - insertion-delay and skew script after clock tree synthesis, both
       functional modes at SS
   * - R11
     - With 80 ps of skew allowed at the macro clock pins, each of 1,472
       macro inputs needs about 105 ps of hold delay, some 13,000 buffers that
       the cell budget did not hold.
     - medium
     - Launch registers sit in the macro's channel on the same leaf, and the
       macro clock gates are driven one tree level up, so a macro clock pin
       arrives 20 to 40 ps early. About two hold buffers a pin remain, some
       3,000 cells, which the cell budget holds.
     - runs table, hold buffer count and FF hold in every mode after the
       first full pass, sign-off slack
   * - R12
     - The macros' Liberty charges 1.345 pJ for every clock edge. With
       free-running clocks the macros alone draw about 130 mW instead of 37,
       and the chunk buffer about 15 W/mm2.
     - medium
     - Each macro has its own read-clock and write-clock gate, enabled by its
       registered enable. Sign-off power adds 2.0 mW for each chunk_ram and
       1.2 mW for each lane_ram to the Liberty figure, so the drop is counted
       pessimistically.
     - sign-off power and ir at the first full pass
   * - S1
     - 8 slices, 480-byte chunks. The ingest stops after line 10 of a frame
       with 4,800 bytes in each slice. Nine packets take 4,536, and 264 bytes
       per region wait for a frame end that never comes. The next layout apply
       waits for empty regions, is never acknowledged, and blocks every later
       apply.
     - high
     - Disabling the ingest closes the frame, and a closed frame that stored
       a line sends its remainders as padded packets, so the regions drain.
       A layout change is one apply that disables the ingest and a second
       with the new layout once ``drained`` reads 1. A layout applied while
       the ingest runs is refused and flagged, never left pending.
     - apply_running, a stop in mid-frame followed by a layout change
   * - S2
     - Each lane had its own FIFO counts and synchronizer. If lanes 0 to 2 see
       the start level one cycle before lane 3, lane 3 runs two characters
       behind until a reset, and every packet and RS block is wrong.
     - high
     - The four lane FIFOs share one write count and one read count, so they
       start, underrun and resume in the same cycle and always carry the same
       beat.
     - capacity (repeated underruns), resets
   * - S3
     - Padding and model restarts happen at frame ends, but the DP port had
       only line and slice starts and the ring no frame height. A line counter
       restarted by a dp reset at line 1,000 pads and restarts the models
       mid-picture in every later frame.
     - high
     - A ``dp_frame_start`` port and a ``lines_per_frame`` field. Frames are
       tracked in the dp domain only, counting dropped and discarded lines
       too, and each frame end reaches the core as an ``END`` entry in the
       line queue. After a reset the ingest waits for the next frame start.
     - workload48, workload24, limits (frame errors), resets
   * - S4
     - A ring reset falls after dp has taken and acknowledged a new layout
       but before the core has. Reloading the request from either acknowledge
       makes one domain load reset values, and separate toggle pairs leave dp
       writing by the new layout while the core reads by the old.
     - high
     - One toggle pair per domain. The layout reaches the core only through
       the dp domain, which acknowledges the ring after the core has taken it.
       Each domain then holds its whole old or whole new set, and both hold
       the same layout.
     - ring, a ring reset in each cycle of an apply
   * - S5
     - ``phy_rst_n`` alone falls at payload beat 30 of a packet and beat 10
       of a block. Only the lane FIFO counts were cleared, so the output
       resumed inside a packet and a block, and a sink counting 25 beats took
       the wrong beat as parity.
     - high
     - A dp, core or phy reset flushes every datapath domain. The stream
       restarts at beat 0 of a block with no packet in progress, and the
       ingest waits for the next frame start. The 48 ns minimum length puts
       every domain in its flush at one time.
     - resets, each reset alone in mid-packet at its minimum length
   * - S6
     - In 24G mode with the default layout, a 40 Gb/s burst brings a line
       every 768 ns. Packets leave every 200 ns in round-robin order from
       about 773 ns. When the sixth line starts at 3.84 us, slice 7 holds
       about 217 words, and its 39 free words cannot take a 60-word chunk, so
       the line is dropped. The plan had stated 6.6 us.
     - medium
     - The burst length is stated from whole-chunk admission, line-granular
       visibility to the core and packet order. With 8 slices of 256 words and
       480-byte chunks at 24G, a burst above 20.2 Gb/s of payload must stay
       within four lines from empty regions; the fifth, at about 3.1 us, is
       the first that can be dropped.
     - workload24, a burst of four lines from empty regions with no drop
   * - C1
     - The first whole sign-off failed gate-level simulation on the seeds run
       with seed 2 from an all-ones start ("line 6 of frame 1 not sent after
       15000 ns"), and the RTL failed the same way. A later bench change
       altered the random draw, so that configuration no longer ran.
     - medium
     - The configuration was drawn again from the old bench and typed in as
       a directed run. Its models finish each frame about 3.6 us after the
       first payload beat while the lines take about 10 us to arrive, so
       slices 1 and 4 end above their thresholds and are held, as the
       specification gives. This is no design fault. The specification now
       names slow input as a cause of the hold, and the run's wait limit
       comes from the configuration.
     - held_slice, the hold, ``drained`` low, and release by an apply
   * - C2
     - Sign-off's ``clock_skew_ns`` read 82.5 ps against the 80 ps limit.
       It was scan_clk in shift over all trees, from the ring tree
       (``u_ring.cfg_threshold[128]`` at 215.5 ps) to the core tree
       (``u_core.u_lanes.write_count_gray[1]`` at 298.0 ps). The own report
       had measured the placed tree only.
     - medium
     - The specification defines the figure (late arrival at every register
       and macro clock pin, SS with the late derate, routed layout, each mode,
       scan_clk over all trees and per tree). The tree stage puts delay
       buffers on the scan leg of each early root mux, which leaves the
       functional trees alone. The clock report measures the final layout.
     - own clock report, sign-off clocks (figures in the runs table)
   * - C3
     - Three mutants survived the bench: an inverted clock into a chunk_ram
       write gate, the scan gating of the slow enable in the core mux, and
       the slice reader's issue condition.
     - low
     - The second is killed by a scan capture count at the end of
       workload24, which now really runs at 24G. The first changes only the
       macro's write clock pin, so the own check macro-clocks binds a checker
       into the macro models that holds each macro clock edge to its root and
       enable; sign-off's bench may not reach inside the design, so the
       mutant still survives there. The third moves only the chunk_ram read
       address while its read clock is gated. No port or rule of the
       specification sees it, and it is not proved equal, so it stays open.
     - workload24, own check macro-clocks; the issue condition is listed open
   * - C4
     - The exceptions covered 16,315 of 52,019 timed endpoints with no
       account of which endpoints each one covers.
     - low
     - A table by mode and exception with its endpoints and design elements
       was made from the final layout, and each count reconciled with its
       crossing or reset reason. Six crossing pairs per functional mode named
       the idle core clock and covered nothing, so they now name the running
       one.
     - ``runs/exceptions.rst``, sign-off exceptions
   * - C5
     - No record showed which paths set the setup and hold margins.
     - low
     - The ten worst setup paths at func48 SS and hold paths at FF in every
       mode are recorded with their class and limit, and the register-file
       paths apart as estimates.
     - ``runs/worst_paths.rst``
   * - C6
     - About 3,400 hold buffers with no account of their cause. Most sat on
       register-file inputs, whose clock pins came out only about 19 ps early
       at FF against the 25 ps that their hold needs.
     - medium
     - Still open. The hold buffers are counted by class in the record
       (3,009 on the rebuilt layout, 2,294 of them on register-file inputs,
       against 3,415 before). A trial that aimed the macro clock pins at 30
       to 55 ps early gave 3,237 hold buffers and 11 ps less func48 setup in
       the flow's timer, so it was not taken. A fix must judge the pins' lead
       on the routed arrival at FF.
     - ``runs/hold_buffers.rst``, listed open in the README
   * - C7
     - The flow's scan_en-free constraint variant missed hold on scan_out by
       7 ps at FF.
     - low
     - The variant bounded scan_out to 380 ps after the edge at both
       corners, about 190 ps more than shift asks at FF. It no longer bounds
       scan_out, which the shift scene times against scan_clk as sign-off
       does. The hold chains that the bound had put on chain-end nets also
       cost functional setup.
     - flow timing report, sign-off slack in shift
   * - C8
     - The flow had no ECO stage.
     - low
     - ``flow/eco.tcl`` repairs setup, hold, slew and capacitance on the
       routed database, routes incrementally, extracts again and writes the
       final files. It mended 10 hold misses on a routed trial and found
       nothing to repair on the release layout.
     - ``runs/eco.rst``
   * - C9
     - Antenna was not applicable and the DRC deck sampled 51 of 252
       windows, with no reason given in the README.
     - low
     - The README gives the sign-off's reason for each.
     - README

A later change to the architecture gets the same review before it lands, and
its findings join this table with the same columns.

Version 02: lane polarity, the first proposal
---------------------------------------------

The first proposal for version 02 inverted the lanes' polarity at the PHY
output registers. It was read the same way, and L1 removed it. L2 set how
every ECO of this block is patched.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A lane carries 17-bit characters, 16 bits and a control flag, that the
       PHY encodes into its line code. Inverting all 34 bits of a word turns
       ``IDLE`` into a data character and payload ``0000`` into ``FFFF`` with
       the flag set, and the code of an inverted character is not the
       complement of the original's code, so the sink decodes neither.
     - high
     - Dropped. Polarity belongs in the PHY or on the board, and version 02
       became the event counters.
     - none needed; the interface's section on lanes still says what the PHY
       receives
   * - L2
     - Copying each changed register's whole new fan-in cone replaces at
       least one select gate in front of every changed D pin and, for a field
       read on the ring, the whole read mux over the ring map, hundreds of
       gates. The ECO then breaks its 50 removed and 400 added cells.
     - high
     - In release 1.2 the change was written at the points that change, as
       a module of its own: new terms OR'ed in ahead of registers whose old
       mux reads zero there, the changed decode and the changed constant. Its
       netlist was proved equal to the patched synthesis. Version 02 is now
       part of the RTL.
     - ``runs/eco_event_counters.rst``: 196 cells added, 0 removed or
       resized; sign-off equiv against the patched synthesis
   * - L3
     - A core reset alone cleared the core's copy of a setting that only the
       phy domain used, so the lanes changed behaviour on a reset of a domain
       that did not use it.
     - medium
     - A setting is held and cleared only by the domain that uses it. The
       counters are cleared only by the ring reset.
     - bench ``counters_resets``: each datapath reset alone mid-traffic
       leaves both counters as they were
   * - L4
     - The stated crossing latency of three phy_clk cycles ignored the output
       register after the two synchronizer stages and the phase of the first
       capture, so the change lands at the third or the fourth edge.
     - low
     - A latency across a crossing is stated as a range from the arrival at
       the first stage, and checkers accept any value inside it.
     - bench ``counters_traffic``: single underruns launched at a
       spread of phases, each counted; ``counters_read``: a drop whose step
       is placed at each edge from one before to eight after a read's
       address byte

Version 02: event counters
--------------------------

The counter section of the plan was read against the requirements and the 1.1
design as built. All five findings were accepted, and the specification
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - After an odd number of dropped lines the dp event toggle is 1. If a dp
       reset alone cleared it, or the ring reset cleared the ring's copy while
       the toggle stayed 1, the counter would step with no event. The plan did
       not say which reset clears what. In 1.1 the toggles are cleared only by
       the ring reset and the copies follow every cycle, so the fault was in
       the plan's text.
     - high
     - The counters step on the term that sets the flag and never in a ring
       reset. The toggles stay cleared only by the ring reset, and they have
       crossed back within three of the reset's eight cycles.
     - bench ``counters_resets``: an odd and an even number of events,
       then each reset alone and all together, both counters read after each
   * - E2
     - A read of ``06`` at ``00FF`` with an event while the response bytes
       leave returns ``01FF`` if the bytes come from the live counter, or a
       mix if the new terms join the read register's hold path.
     - medium
     - The new terms join the register value ahead of the read data
       register, which loads once in the address byte's cycle. The
       specification says which cycle's count a read returns.
     - bench ``counters_read``: a read at ``00FF`` with the step at
       each edge of the response, which must return exactly ``00FF`` or
       ``0100``; ``counters_read_underruns``: reads across ``00FF`` to
       ``0100``, never mixed or falling; sign-off equiv
   * - E3
     - The 1.1 database is filled. Each new cell displaces fill, so a refill
       of the whole block removes and adds hundreds of thousands of cells and
       breaks the frozen placement.
     - medium
     - Fill comes out only in the ECO's window, 22 rows by 40 um, and goes
       back there. Fill, tap and decap are no logic cells and are counted
       apart, and the fill rows are a [frozen] exception with that reason.
     - ``runs/eco_event_counters.rst``: fill by row; sign-off frozen
   * - E4
     - 32 new flops on the nearest ring leaf double its load. Every old flop
       on it is clocked 5 to 15 ps later at FF, and a shift hop with 6 ps of
       hold slack into that leaf fails, on nets that a repair of new nets
       alone never visits.
     - medium
     - The new flops get a leaf buffer of their own, the master of the
       neighbouring leaf, from the same parent. Setup and hold are repaired
       over every end under target in every mode and corner. The leaf's
       input still delayed a sibling leaf by 2.4 ps at FF, and one delay cell
       mended the scan hop that it put under target.
     - ``runs/eco_event_counters.rst``: ring skew and insertion before and
       after; sign-off hold at FF in every mode
   * - E5
     - Where the lanes underrun more than once in a 32-cycle event slot, the
       slot toggle flips once, so ``UNDERRUNS`` cannot count one per
       underrun, and a bench that expects that fails.
     - low
     - ``UNDERRUNS`` counts event slots with an underrun, the events that set
       the flag, and the specification says so.
     - bench ``counters_traffic``: exact counts where underruns lie more
       than two slots apart; for back-to-back underruns never above the
       underruns at the pins, never falling

Release 2.0: the 1.25 GHz grade
-------------------------------

The plan for release 2.0 (version 02 in the RTL, a 1.25 GHz grade on the same
layout, and spare cells) was read the same way, against the requirements and
the landed design's constraints and worst-path records. Five faults were
shown with a failing case, and the specification carries the fix for each.
G3's failing case assumed that a beat lasts one core cycle. Checked against
the scheduler, a beat follows the link, so the range that G3 asked to be
stated is the same at both grades, and the fields are not widened. The
release is split in two so that the testbench is ready for the grade before
it is locked. The trial placement and the grade's bench belong to the first
part. The grade's sign-off and G5's checks come with the second, together
with the spare cells themselves. The last column names what will cover
each fault, and a result counts only once its run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The dp-to-core crossing is bounded to the shorter period with clock
       latency ignored. The entry-end select had +69.3 ps at 1.125 GHz and
       has about -20 ps at 800 ps, and the Reed-Solomon update falls from
       +88.0 to about +2 ps. The plan named only the model loop and the
       packetizer's byte count as binding, and its first means, the clock
       tree, cannot help a bound that ignores latency.
     - high
     - All four classes are binding. The crossing gets SLVT on its select
       cone. If that is not enough, the entry-end bits are registered in the
       core every cycle. They are stable two synchronizer cycles before use,
       so the latency does not change. The bound stays the shorter period.
     - trial placement at 1.25 GHz with the worst paths by class
       (``runs/grade_1250_trial.rst``); the grade's sign-off slack and
       exceptions in the second part
   * - G2
     - Sign-off clocks every run at the design JSON's first period. At 0.8
       ns the capacity run's 625 MHz PHY drains 5.0 G characters/s, as fast
       as the core fills, so ``chars_per_cycle`` would measure the PHY. At
       exactly 0.8 ns every dp_clk edge meets the core clock at one phase, so
       each crossing is tried at one latency only. The reset, rate-model and
       seed runs were left at 888.9 ps.
     - high
     - The capacity run takes the PHY period as a plusarg, about 1.4 ns
       (5.72 G characters/s) at the grade, set to 7/4 of the core period
       (1.398775 ns) so that its window holds whole cycles of both clocks.
       Its window was checked again and cut from 1.5 to 1 us, since at the
       grade the first gap beat came 1.27 us after the first header, and a
       gap anywhere in the window now fails the run. Every run of the grade
       runs at 0.7993 ns, so the phases drift. The testbench also kept its
       core clock at 0.800 ns for 0.7993 ns, since it rounded each half
       period to 1 ps, and now places the core and PHY edges on an exact
       grid. The testbench is locked only after these changes.
     - the grade's bench (``signoff/itchen_frl_1250.toml`` with
       ``design_1250.json``): every run at 0.7993 ns, the capacity run with
       the PHY at 1.398775 ns, ``chars_per_cycle`` at least 4.0 (4.000)
   * - G3
     - ``line_period``, ``line_active`` and ``DELAY_s`` are 16-bit beat
       counts. Taken as core cycles they reach 58.3 us at 1.125 GHz but only
       52.4 us at 1.25 GHz, and a 720p25 line (53.3 us) would need 66,667,
       which wraps to 1,131, so the model would drain and end its frame 59
       times a line.
     - medium
     - The models count the beats that the scheduler sends, which the lane
       credits pace at the link's rate, 1.5 ns a beat at 48G and 3.0 ns at
       24G, at either grade. The range is therefore 98.3 us at 48G and 196.6
       us at 24G at both grades. DSC over FRL carries 1080p and above
       (longest line 37.0 us, 1080p24), and 720p24 and 720p25 (37,038 and
       35,556 beats at 48G) fit too. The specification and the integration
       notes state the range and how the fields are worked out, with real
       timings. The fields are not widened.
     - the bench's ``long_line`` test (run ``capacity,long_line``): lines
       and an initial delay of 65,535 beats at 0.888889 and 0.7993 ns, the
       next header checked to the beat
   * - G4
     - The loop launches and captures behind different level gates, one per
       rate model since the clock gating of 1.1, so common leaves cannot be
       had without removing the gates and part of 1.1's power saving. The
       1.1 tree already held the skew on these paths to 38 to 58 ps.
     - medium
     - The ten level gates and the scheduler's leaf take one shared parent
       with matched loads, and their skew is measured from gate output to
       gate output against a goal of 20 ps. SLVT and the precomputed compare
       are planned from the start, not kept as fallbacks.
     - own clock report on the gate outputs;
       ``runs/grade_1250_trial.rst``, worst paths by class at placement and
       after the clock tree; ``runs/grade_1250.rst`` (14.4 ps routed). The
       scheduler's flops hang on a buffer of the same parent, which is no
       gate, so its registers are reported beside the gates (19.2 ps)
   * - G5
     - ASAP7's scan flops (SDFH, SDFL) have no reset, and spare flops with
       tied scan pins break the rule that every flop but the synchronizers
       and the core mux's is in a chain, so the floorplan and scan checks
       fail on any layout with spares.
     - low
     - Spare flops are SDFHx1 without reset, and a fix that needs one builds
       a synchronous reset from the cluster's AND2. The spare flops are the
       one named exception to the scan rule and in its checks.
     - own spare-cell report; scan shift through every chain; floorplan
       check with the exception, seen to fail on a spare flop in a chain or
       a logic flop left out; all three are sign-off faults of release 2.0
       (``runs/grade_1250.rst``)

The requirements bound the phases of a core clock switch by half the 1.125
GHz period (444 ps), which a 1.25 GHz clock cannot meet in its own cycles. The
bound is read per grade: 444 ps at 1.125 GHz and 400 ps at 1.25 GHz, with
the switch ending within 8 core_slow cycles of the grade.

Release 2.1: version 03 as a metal-only ECO
-------------------------------------------

Release 2.1 refuses a write to ``APPLY`` while an apply is pending and reads
version 03 in ``ID`` (Itchen-FRL interface, sections "Apply" and "Map
versions"). Release 2.0 is handed off and its base layers are fixed, so the
change is a respin of the metal masks on the routed 2.0 database. Only spare
cells of 2.0 are used, no cell is added, moved, removed or resized, fill
included, and only M1 to M3, V1 and V2 change. The plan was read the same
way, against the 2.0 netlist and DEF, and four faults were shown with a
failing case. The last column names the ECO sign-off's checks and the ECO
bench's test that cover each fault. Each of them passed in the whole
sign-off runs of both ECO configurations, recorded in Version 03 as a
metal-only ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The plan took its gates from clusters c05 and c06 and held every mask
       from V3 and M4 up. Any spare used there changes the pins of its
       cluster's tie net (``spare_c05_lo``, ``spare_c06_lo``), and in the
       2.0 DEF both tie nets cross on M4 with VIA34 cuts. A tie net rerouted
       whole has those shapes redrawn or dropped, so the held M4 and V3
       masks differ and the frozen check fails, or the respin grows by two
       masks. ``apply_pending`` and the address byte's load enable also run
       on M4 and M5, and tapping them would do the same.
     - high
     - No tie net is rerouted whole. Only the stub to a freed input is cut,
       or the spare is chosen so that its stub leaves the M4 part intact, or
       it comes from a cluster whose tie net lies on M1 to M3 only (c07).
       The patch taps only nets on M1 to M3, such as the existing combined
       refusal and address terms. The frozen table of the ECO's sign-off
       configuration names the held layers, so sign-off proves them
       unchanged.
     - ECO sign-off's frozen check with the held layers, at both grades;
       the record "Version 03 as a metal-only ECO", which lists each
       changed net and its layers
   * - M2
     - The plan budgeted 10 to 16 gates and 15 to 30 nets from an estimate
       at RTL level. The 2.0 netlist already decodes addresses 02 and 00,
       and the load values of ``accepted`` and ``read_value[0]`` pass
       through one gate ahead of the enable logic, so about two gates and 7
       nets make the change. A budget four times the need would hide a
       patch that grew without reason.
     - low
     - The patch is planned at about two gates and 7 nets besides the tie
       nets, and at most 20 nets rerouted.
     - ECO sign-off's frozen figures; the record "Version 03 as a
       metal-only ECO"
   * - M3
     - The plan told firmware never to repeat a refused ``APPLY`` write, for
       fear of a second apply. A repeat after ``pending`` clears sends the
       same staged set, because configuration writes are refused while an
       apply is pending, so it changes nothing.
     - low
     - The integration notes (section "Firmware") say that a repeat applies
       the same set again and is harmless, and advise polling ``pending``
       before an apply.
     - ECO bench, test ``apply_while_pending``: an ``APPLY`` write while an
       apply is pending is refused, and a write after ``pending`` clears is
       accepted and changes no field
   * - M4
     - The bench expects ``81`` for an ``APPLY`` write while an apply is
       pending. Version 03 answers ``C1``, so the unpatched bench fails on
       the ECO netlist.
     - low
     - The ECO's bench patch expects ``C1`` there, and adds a write of 0 to
       ``APPLY`` while an apply is pending, which must be refused as well.
     - ECO bench on the patched RTL and on the ECO netlist, at both grades

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 lays version 03 out a second time in a slot of at most 19,150
um^2 of die, beside release 2.1 (Itchen-FRL design specification, section
"Compact derivative"). The plan was read against the 2.0 netlist, its placed
area and the own checks, and four faults were shown with a failing case.
The last column names the checks that cover each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The statement of work fixes the block's outline at 53% starting
       utilization, which the slot cannot take, so a main that moved to the
       compact outline would no longer meet it. An outline derived from
       62% would overrun the slot after about 21 um^2 of netlist growth.
     - high
     - Release 2.1 stays main's design in its own outline. The derivative's
       die comes from the slot: the largest core on whole rows and sites at
       an aspect of 1.3, within 0.02, whose die is at most 19,150 um^2
       (155.088 x 119.61 um, die 19,148.1 um^2), with its starting
       utilization reported (61.9%).
     - own floorplan check, which derives the outline from the slot by
       itself; sign-off goal ``die_area_um2`` of both compact
       configurations; fault ``compact_core_one_row_taller``
   * - D2
     - The clock report fails a layout whose cells, taps and macros exceed
       70% of the core, and 2.0's placed cells on the compact core come to
       69.8%. CI's floorplan check runs at global placement, so the miss
       would first show at the end of sign-off.
     - high
     - The derivative's ceiling is derived from its rows: the block's 70%
       leaves its logic cells 65.1% of the row area beside macros,
       keep-outs and taps, and that fill on the compact rows gives 71%. The
       floorplan check and the clock report hold each layout to its own
       ceiling.
     - own floorplan check in CI and clock report on the final layout;
       faults ``compact_floorplan_ceiling_too_low`` and
       ``compact_ceiling_too_low``
   * - D3
     - With the die goal of the block's configurations changed to the slot,
       a later 2.x change signed off from its own commit fails the lock
       check, or the die goal.
     - medium
     - The derivative has its own configurations, ``itchen_frl_compact`` and
       ``itchen_frl_compact_1250``, with their own locked limits, and the
       2.x limits stay as they are.
     - lock check of all six configurations in CI
   * - D4
     - Three faults of the 1.125 GHz configuration are tied to 2.0's
       geometry (the core size, a pin position, a cluster on the 2.0 grid),
       so copied to the derivative they no longer apply.
     - low
     - The compact configurations carry their own faults for the outline,
       the pins (out of order, on the other edge), the spares and the
       ceiling, made against the compact floorplan.
     - sign-off faults of both compact configurations
