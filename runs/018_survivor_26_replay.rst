.. ----------------------------------------------------------------------
.. 018_survivor_26_replay.rst
.. Replay of survivor 26's counterexample, run 054
.. ----------------------------------------------------------------------

================================================
Run 054: replay of survivor 26's counterexample
================================================

Survivor 26 of the top's draw stores soft_transform_early inverted in
clock_reset, hold path included (``tests/cases/mutants/nabeul_fem_26.patch``).
Record 012 judged it harmless after the first load, because
soft_transform_half reads it inverted a clk_fast cycle after each load, and
it left the boxed proof's difference on the partitions' rst_half_n pins
unreplayed. This run found the counterexample again, replayed it on the top
with the partitions as RTL, and traced the difference to the order of one
clk_fast to clk_half crossing. The figures are from the working tree on
commit 1276ccb with the release 1.1 RTL.

1 Counterexample
================

The boxed proof of ``make mutant-equiv-nabeul_fem`` was run again with a
300 s budget, and the proof job now writes the trace of the difference. It
ended NOT-EQUIVALENT after 59 s, on the same pin as in record 012:

.. code-block:: text

   NOT-EQUIVALENT: the designs differ at u_tributary_xi.rst_half_n in frame 34;
   suspect cell u_clock_reset.soft_transform_early$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)

The trace holds 35 frames of half a clk_fast cycle: rst_n low for eight
cycles (frames 0 to 15), then nine cycles of free inputs. Its record-starts
(the last in frame 21) and configuration words all come while the top is
still leaving reset, before cfg_ready rises, so none is taken. The same
proof with clears that end on a clock edge taken as settled ended the same
way (frame 34, 57 s), so the difference does not rest on a reset race.

2 Replay
========

``make survivor-replay`` drives the trace into ``nabeul_fem`` with the four
partitions and the banks as RTL (``scripts/survivor_replay.py``), the clocks
at each frame's start and the data half a frame later, then holds the last
inputs for 1,000 more clk_fast cycles. The original and the mutant run from
X and from three random starts, and every top output is compared in every
frame, with the four partitions' rst_half_n pins traced beside them. Each
run is made twice: in the simulator's zero-delay order, and with
soft_transform_early's update delayed by 0.2 ns, which gives the crossing
the order that sign-off's hold check holds it to (section 3). Every case of
the testbench, unchanged, then runs on the four designs.

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Order
     - Top outputs, 2,035 frames, 4 starts
     - Partitions' rst_half_n
     - Testbench cases passed, original and mutant
   * - zero-delay
     - equal in every frame
     - equal in every frame
     - 9 of 9 and 9 of 9
   * - crossing as timed
     - equal in every frame
     - from frame 33 on, 1111 in the original and 0000 in the mutant
     - 9 of 9 and 0 of 9

.. code-block:: text

   hold-timed  x      equal in all 2035 frames          rst_half_n from frame 33 (1111 against 0000)
   ERROR in cycle 60042: step 12 (operation 00000005, argument 144) waited 60001 cycles
   BENCH FAIL at a time-out
   survivor_replay nabeul_fem_26: SEEN (the mutant changes the top's behaviour, first: hold-timed:
   the testbench fails on the mutant (workload reset_port reset_capture reset_transform reset_fit
   windows arithmetic ports gaps))

Frame 33 holds the clk_half edge at which the half-domain reset
synchronizer releases. The proof reports frame 34, which repeats frame 33's
clock level and so shows the state after the same edge. A planted fault
(tap_hold low in reset, in the mutant) is seen from frame 1, as it must be.
The replay simulates in 35 s, and the whole target with the proof takes
2 min 9 s.

3 Cause
=======

The mutant toggles soft_transform_early on every clk_fast edge that does
not load it, and one of those is the edge on which clk_half rises. In
zero-delay simulation the clk_half register samples after the clk_fast
registers have updated, so it reads the toggled value and the two
inversions cancel, as record 012 found. In the layout the clk_half edge
reaches soft_transform_half before the new value does. The hold report of
the path on the release 1.1 top of the clean build (final database and the
flow's extraction, SS, propagated clocks) shows it:

.. code-block:: text

   Startpoint: u_clock_reset.soft_transform_early$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_fast)
   Endpoint: u_clock_reset.soft_transform_half$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_half)
   Path Type: min
      0.0    0.0   clock clk_fast (rise edge)
      0.0  610.2 ^ u_clock_reset.soft_transform_early$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     67.1  677.3 ^ u_clock_reset.soft_transform_early$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     66.4  760.6 v hold3019/Y (HB3xp67_ASAP7_75t_R)
     30.5  791.1 v hold3020/Y (HB1xp67_ASAP7_75t_R)
      0.0    0.0   clock clk_half (rise edge)
      0.0  714.5 ^ u_clock_reset.soft_transform_half$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           709.6   data required time
          -791.1   data arrival time
            81.5   slack (MET)

Every clk_fast to clk_half path is held to this, so a clk_half register
takes the value from before the coinciding clk_fast edge. The mutant's
soft_transform_half then holds the complement of soft_transform, and
rst_transform_half_n (rst_half_sync_n and not soft_transform_half) stays low
whenever no soft reset is asked. The partitions' clk_half logic never
leaves reset, no record completes, and every testbench case times out.
The proof models the crossing in this order, which is why it found the pin.

4 Bench gap
===========

The counterexample's own inputs change no top output within 1,000 cycles,
because they send no record and the partitions stay idle either way. The
mutant still changes the top's behaviour as the layout times it, and the
testbench catches it in all nine cases once the crossing is simulated in
that order. The gap is therefore in the simulation order, not in the
testbench's stimulus: the testbench, the sign-off's mutant runs and its
gate-level runs all simulate with zero delay, where a clk_fast register
that changes on a divided edge is read with its new value. The rule that
such registers load one clk_fast cycle ahead of the edge (the comment on
the load enables in ``rtl/top/clock_reset.sv``) is checked by nothing, so a
later release needs a check of it, such as an assertion that
soft_transform_early and the other early-loaded registers are stable at
every edge of the clock that reads them. The testbench and its cases are
locked for this release and were not changed.

5 Commands
==========

.. code-block:: text

   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_26.patch EQUIV_BUDGET_S=300
   make survivor-replay
   report_checks -path_delay min -to (input pins of u_clock_reset.soft_transform_half$_DFF_P_)
                                                (layout session on the clean build's final.odb and
                                                 final.spef, SS libraries, func constraints)

6 Open
======

Survivor 26 is a fault that the layout would show, and the descriptions of
it in record 012 and in the integration notes (section 9) must be corrected.
The sign-off's mutant bars are unaffected, since the draw still counts it as
a survivor. Not checked: a timed gate-level simulation of the mutant, and
the other clk_fast to divided-clock crossings in the same delayed order
(only soft_transform_early was delayed, and the original passes every case
with it). Survivors 7 and 92 and the partition survivors were not replayed.
