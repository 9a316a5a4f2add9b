Testbench at the 1.25 GHz grade
===============================

Sign-off clocks every run at the design JSON's first period, so the grade's
configuration runs the whole testbench with core_fast at 0.7993 ns and
core_slow at twice that. Three things had to change for that to measure the
design, and one test was added. The figures come from
``signoff run signoff/itchen_frl.toml --only lock,design,bench,coverage,mutants``
and ``signoff run signoff/itchen_frl_1250.toml --only lock,design,bench`` on
the files of commit ``32a92c6``.

Core clock rounding
-------------------

Each half-period delay of the core clocks was rounded to the 1 ps step, so
0.7993 ns ran as 0.800 ns, where every dp_clk edge meets the core clock at the
same phase, and 0.888889 ns ran as 0.888 ns. The 4.004 characters a cycle of
release 1.2 and before came from dividing by 0.888889 ns while the clock ran
at 0.888 ns. The core and PHY clocks now keep a running edge time, so their
periods average what is asked for (sign-off's probe prints ``core_fast_clk
0.799300``).

Capacity run
------------

At a 1.25 GHz core a 625 MHz PHY drains 5.0 G characters/s, as fast as the
core fills, and the run saw no restart at all. The PHY period is now the
plusarg ``+capacity_phy_ns`` (1.6 ns by default). The measuring window lies
between restarts after an underrun, and restarts fall on PHY edges. With
1.4 ns, which has no simple ratio to 0.7993 ns, the count was off by up to one
PHY cycle over about 810 ns and read 3.999. The grade's design JSON therefore
gives 1.398775 ns, 7/4 of the core period and 0.09% faster than 1.4 ns, so
that the window holds whole cycles of both clocks. At 1.125 GHz 1.6 ns is
9/5 of the core period, which is why that grade's count was already exact.

The window was checked again with ``+debug`` at both grades:

.. csv-table::
   :header: Figure, "1.125 GHz, PHY 1.6 ns", "1.25 GHz, PHY 1.4 ns"
   :delim: |

   restarts | every 272.0 ns | every 201.6 or 203.0 ns
   first gap beat after the window opens | 1,897.6 ns | 1,271.2 ns
   gap beats in the old 1.5 us window | 0 | 133
   restarts in the new 1 us window | 4 | 5

The pool holds four lines a slice when the slices are released, and the
ingest's 40 Gb/s refills it more slowly than the core empties it, so at the
grade the slices run short after 1.27 us. The window is now 1 us, which holds
at least three restarts at any phase at both grades, and a gap beat anywhere
from the first header to the end of the window fails the run.

.. csv-table::
   :header: Grade, chars_per_cycle, payload_chars_per_cycle, runs in all
   :delim: |

   1.125 GHz, default PHY | 4.000 | 3.778 | 89 s
   1.25 GHz, PHY 1.398775 ns | 4.000 | 3.781 | 114 s

Lines at the 65,535-beat limit
------------------------------

The new test ``long_line`` shares the capacity run (``+test=capacity,long_line``),
so the testbench keeps 12 runs. It sets ``line_period`` to ``FFFF``, two lines
a frame, 500-byte chunks on four slices and a PHY of 1.8 core periods, so that
a beat goes out every core cycle.

- Slices 0 and 3 (slice 3 with an initial delay of ``FFFF``) must send their
  second header exactly 65,537 beats after their first payload beat, or at the
  next beat if that one is a parity slot. The beat is worked out from the
  configuration, not from the model, and a new check fails on any gap beat
  while a watched slice qualifies, so a late header is caught to the beat.
- Slice 1 drains to exactly zero on the last draining beat of line 2 and slice
  2 goes two bits below, so ``MODEL_LOW`` fixes the number of draining beats
  from both sides and shows a third line or a wrapped frame.

Measured: the second header 65,537 beats after the first payload beat at both
grades (beats 3,578 and 69,115 at 1.125 GHz, 3,775 and 69,312 at 1.25 GHz).
The shared run takes 10.6 s at 1.125 GHz in Verilator.

Faults planted in scratch copies
--------------------------------

Each new check was seen to fail. None of these faults is in the tree.

.. csv-table::
   :header: Fault, Run, Failing message
   :delim: |

   RTL line counter narrowed to 15 bits | ``long_line``, both grades | ``slice 0 second header at beat 36345, expected 69113``
   RTL initial delay counter narrowed to 15 bits | ``long_line``, both grades | ``slice 3 second header at beat 36545, expected 69313`` (1.25 GHz)
   RTL line counter of 17 bits, loaded sign-extended | ``long_line``, both grades | ``gap beat 69113 while slice 0 qualified``
   model frame one line short | ``long_line``, 1.125 GHz | ``MODEL_LOW 00000004, model gives 000``
   capacity window back to 1.5 us | ``capacity``, 1.25 GHz | ``133 gap beats from the first header to the end of the capacity window``
   capacity PHY plusarg ignored | ``capacity``, 1.25 GHz | ``only 0 restarts in the capacity window``
   rate-model PHY fixed at 1.6 ns | ``counters_traffic,rate_model``, 1.25 GHz | ``underrun flag 0, expected 1``
   frame-end wait of 1,000 beats | ``long_line``, 1.125 GHz | ``beat 70742 at the end, frame ends at beat 134780``
   slice 3 threshold one bit higher | ``long_line``, 1.125 GHz | ``slice 3 second header at beat 3975, expected 69313``

With the three RTL faults, the whole 12-run list at 1.125 GHz failed only in
``capacity,long_line``, so no earlier test caught them.

What stays weak
---------------

- The check that a slice sends no packet before its decode starts failed only
  once, on a defect of the testbench during its writing, never on a planted
  fault.
- The exact-beat check is armed only in ``long_line``; the other tests keep
  the 40-beat look-back.
- The runs take 89 s in all at 1.125 GHz and 114 s at 1.25 GHz, over the 40 s
  that sign-off advises. ``long_line`` adds about 9.6 s.
- Gate-level simulation of the new test was not run in this state.
