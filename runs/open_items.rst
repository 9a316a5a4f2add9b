Open items and weak points
==========================

Release 2.0 is signed off at both grades (Closure at 1.25 GHz, section
"Release run"). What stays open are targets that the layout reports rather
than meets in full, and weak points of the bench and the checks carried from
earlier releases. Each is given here with its cause and the run behind it.
Figures are those of the release 2.0 layout (``053fdaf``, record commit
``4fa53c3``) unless another release is named.

Hold
----

Register-file hold buffers are 702 against the target of 300 (485 in 1.1,
2,294 in 1.0), most of them one delay cell on each write data pin of 13
chunk_ram banks. The lead of a macro clock pin over its launch registers is
bounded by the 80 ps skew limit at SS, while hold binds at FF, where a delay
buffer gives half its SS delay. The five attempts at more lead are in Hold
buffers of the final layout, section "Target missed, and why", and the 2.0
counts by stage in Closure at 1.25 GHz, section "Hold buffers (P2)".

Hold at FF is +2.8 ps in every mode, on ``bank[14].write_enable_q`` into its
chunk_ram (Closure at 1.25 GHz, section "Timing by class"), and the layout
has 992 hold buffers against the bar of 1,000, so little is in hand on
either. Hold repair aims at a 5 ps margin at the tree stage. From global
route on it pads only ends that miss, so the routed wires can eat into that
margin. A 5 ps margin in the routed repair was tried on a layout before
release 1.0, where it added 646 buffers, resized 323 cells and rerouted
1,904 nets for seven ends (Timing repair on the routed layout, section "Hold
margin"). A wider routed margin would cost hold buffers, and 8 are left
below the bar.

The hold trace (``make hold-trace``) covered func48 only, not func24.

Timing and clocks
-----------------

P3 is met in part. The layout keeps SLVT through repair on the rate-model
loop's cone, but the setup repair after the hold cells took the packetizer's
byte count, the entry-end crossing and the Reed-Solomon cones from 37.1%,
34.2% and 14.0% SLVT to 33.7%, 31.1% and 4.8%. Keeping their Vt as well gave
1,008 hold buffers, over the bar of 1,000, so it was not taken (Closure at
1.25 GHz, section "Vt through repair (P3)"). Every class ends with more than
44 ps in hand at 800 ps.

The packetizer's byte count got no shared clock parent of its own, since it
met timing with 45 ps in hand. Its worst path sees 43 ps of skew.

The false path on scan flop D inputs in shift is justified by the cells'
function and the scan shift simulation, not by a formal proof.

Mutant 97
---------

Sign-off's mutant 97 holds ``layout_settled`` at 1 in
``rtl/itchen_ingest_config.sv``, so the clock gate of the derived layout
registers (``chunk_words``, ``last_line``, ``region_limit``, 146 flops) stays
open. It survives at both grades, and we argue that it changes nothing at
the ports, which is not proved.

The derived registers are computed from the layout registers, which load
only in a dp_clk cycle after ``layout_load`` was high. Take an edge t at
which the layout registers load:

- at t+1 both designs load the derived registers from the new layout, with
  ``region_limit`` still using the old ``chunk_words``;
- at t+2 both load them again, now with the new ``chunk_words``;
- from t+3 until the next layout load, the real design holds them, while the
  mutant reloads them in every cycle from the same layout registers and the
  same ``chunk_words``, so each reload writes the value already held;
- at the next load edge the mutant's extra load again reads the old layout,
  which is the value held.

Every reset holds ``layout_load`` high, so this holds from the third dp_clk
edge after the first reset, long before the ingest takes a word. With
``scan_en`` high both gates are open and the two designs load on the same
edges. The mutant differs only from a start with no reset at all, which no
port behaviour depends on. No own check sees it. Only the power figure would
rise a little, as the 146 flops are clocked in every cycle, as in 1.0. It
stays listed as a survivor.

Mutants and coverage
--------------------

Sign-off's mutant 8 survived at 1.25 GHz with the bench of release 2.0. It
inverts the clock into rate model 5's fraction gate, so that model drains
each draining beat's amount one draining beat early. The 1.125 GHz
configuration caught it (``counters_traffic,rate_model``, two threshold
errors of slice 5), but only because two of slice 5's threshold releases
there happened to stand one bit over the limit before a carrying beat; at
1.25 GHz none did (Closure at 1.25 GHz, section "Release run on a replaced
machine"). The bench of release 2.1 adds the test ``drain_carry``: every
slice drains one padded packet of 3,968 bits in one line of 441 draining
beats of 8 + 4095/4096 bits, which ends at exactly zero, while a drain one
beat early ends at -1 and sets the slice's ``MODEL_LOW`` bit whatever the
clocks. With it, sign-off's mutants of both 2.0 configurations score 30 of
30 and 19 of 20, and mutant 8 is caught at both grades (Version 03 as a
metal-only ECO, section "Release 2.0 with the bench of 2.1"). Earlier versions
of the README said that the grade's configuration runs no coverage or
mutants, which was wrong: sign-off runs both in every whole run of either
configuration.

The own mode-switch fault at 1.25 GHz that only that grade's bound can catch
is a bench-configuration fault (the 1.125 GHz phase bound given to the
1.25 GHz run). No design fault fails one grade's bound and passes the
other's.

The two ``else`` branches of the 1.1 gating logic
(``rtl/itchen_rate_model.sv``, ``rtl/itchen_slice_reader.sv``) are excluded
from coverage as unreachable. Each register group's clock gate is enabled by
exactly the conditions of its ``if``, so with ``scan_en`` low the ``else``
never runs. The exclusion matches the source line, so the taken arm on that
line is left out with it.

The inverted chunk_ram write-clock input is caught only by the own check
``make macro-clocks``, since sign-off's bench may not reach inside the
design.

The check in ``long_line`` that a slice sends no packet before its decode
starts has never been seen to fail on a planted fault, only once on a bench
defect during its writing.

Testbench
---------

The counters' saturation is reached only by the own check ``make
counter-saturation`` (65,535 events take 27 s and 218 s in Verilator, beyond
sign-off's 25 s a run), and on the netlist only through equivalence.

A clear of ``UNDERRUNS`` in the cycle of an underrun is checked only as 0 or
1 followed by one more count, because an underrun's step waits for a
free-running 32-cycle slot that the ports can't place. A fault that loses
that event is not caught. The same fault on ``DROPPED_LINES`` is.

Each counter test must lead the existing test it shares a run with, because
after ``rate_model`` or ``resets`` the bench's own record of past underruns
or its watchdog is not reset for it. Sign-off takes at most 12 runs, so the
counter tests share them.

The bench's runs take 89 s at 1.125 GHz and 114 s at 1.25 GHz in all in
Verilator, over the 40 s that sign-off advises, which makes gatesim and
mutants slow.

Gate-level simulation of the seeds run with seed 5 and of the combined
four-state run ``workload48,rate_model,seeds`` was not done.

Checks that sample or give no answer
------------------------------------

Antenna is not applicable: sign-off reports that the kit has no antenna
rules. The DRC deck ran on 51 of the die's 252 windows, as sign-off samples
them.

64 of the register next states in sign-off's RTL check (the Reed-Solomon
parity) rest on 64 random runs of 20,000 cycles rather than a proof.

The own equivalence check of release 1.2's ECO netlist against the patched
RTL has no answer (Version 02 event counters, an ECO on the 1.1 database,
sections "Release 1.2 against 1.1" and "The own equivalence check, traced").

Power
-----

Power at the 24G workload and in shift was not run (Power of release 1.1,
section "Not checked").

Slices 8 and 9, unused by the workload, keep their account gates open most
of the time, since the gate opens for any slice beyond ``slices_per_line``.
