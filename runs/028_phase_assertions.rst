.. ----------------------------------------------------------------------
.. 028_phase_assertions.rst
.. Clock phase assertions before the first reset, run 096
.. ----------------------------------------------------------------------

======================================================
Run 096: clock phase assertions before the first reset
======================================================

1 Failure
=========

``make survivor-replay`` on commit e604a30 (the design of release 1.2)
ran the proof of survivor 26 again (NOT-EQUIVALENT at
u_tributary_xi.rst_half_n in frame 34), saw the planted fault, and then
stopped at the zero-delay original from the random start of seed 2, as in
record 025:

.. code-block:: text

   survivor_replay nabeul_fem_26: FAIL (cannot run: zero-delay_original_2: simulator error:
       [ProcAssertFail] concurrent assertion failed, see build/sim/survivor_replay/zero-delay_original_2.log)

The run's log holds two failed assertions, both at time 0:

.. code-block:: text

   ERROR: rtl/top/clock_reset.sv:225: [ProcAssertFail] concurrent assertion failed
          Time: 0  Scope: survivor_replay_tb.dut.u_clock_reset.half_phase_at_edge
   ERROR: rtl/top/clock_reset.sv:228: [ProcAssertFail] concurrent assertion failed
          Time: 0  Scope: survivor_replay_tb.dut.u_clock_reset.quarter_phase_at_edge
   SURVIVOR REPLAY DONE frames 2035

2 Cause
=======

A random start draws every register of the top, the reset synchronizers
included. With seed 2, rst_early_n was drawn high and clk_half and
clk_quarter rose at time 0 from their drawn divider flops, while
half_phase and quarter_phase held drawn values of 0. rst_n is low from the
first frame, but rst_early_n had not yet fallen at time 0. The checks
were disabled while rst_early_n was not 1, which does not cover a start
in which it is already 1 before any reset has acted, so they judged a
state that no reset had set. The same holds for the phase checks on
clk_fast, whose antecedents or disables rest on rst_early_n alone.

3 Fix
=====

``clock_reset`` holds a flag, ``reset_acted``, that starts at 0 and is set
at the first clk_fast edge with rst_early_n low. The eight phase checks
(both phases at their edges, both phases followed by their edges, both
early cycles followed by their phases, the alternation of half_early and
half_phase, and both phases at release) are disabled until it is set. The
three checks that hold from any start (the divider held in shift and in
reset, and the count equal to the divider flops) are unchanged.

The start value is what keeps the flag at 0 in a random start: the
simulator draws only registers without one, as a small module showed at
six seeds. Only the assertions read the
flag. Synthesis drops it, with one warning that a start value is not held
by cells. The sign-off's design check refuses a condition on the tool in
the RTL, so the flag is not placed under one.

4 Results
=========

Synthesis of both levels was run with the change on commit 3bc4739
(``make synth-tributary synth-nabeul_fem``, with the partition's views
taken from run 087's build), and each result was compared with ``cmp``
against run 087's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - File
     - tributary
     - nabeul_fem
   * - ``synth.v``
     - equal
     - equal
   * - ``ungated/synth.v``
     - equal
     - equal
   * - ``gate_exclusions.txt``
     - equal (1,305 registers)
     - equal (3,097 registers)

The top's synthesis logs differ from run 087's only in the warning on the
flag's start value and the count of one kind of note, 246 in place of
245.

The replay and the sign-off's function checks are given in the following
table, before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - e604a30
     - 3bc4739
   * - ``make survivor-replay``, zero-delay order, starts x, 1, 2, 3
     - stops at start 2 (two assertions at time 0)
     - every top output and rst_half_n equal in all 2,035 frames at every
       start
   * - the same, hold-timed order
     - not reached
     - outputs equal, rst_half_n from frame 33 (1111 against 0000) at
       every start
   * - testbench cases on the four designs
     - not reached
     - 9, 9, 9 and 0 of 9 (the hold-timed mutant fails all nine)
   * - verdict of the replay
     - FAIL, cannot run (exit 2)
     - SEEN (exit 1), record 018's result
   * - ``signoff run signoff/nabeul_fem.toml --only design,bench,mutants``
     - (run 087: design and bench pass, mutants 28 of 30)
     - design 14 of 14, bench 13 of 13, mutants 28 of 30 and 18 of 20
       (the same 52 mutants with the same verdicts as run 087)

The sign-off's mutant table names the same mutants, changes and verdicts
as run 087's, with survivors 8, 26, 93 and 94, so the draw did not move.
Only the run named as the one that caught a mutant differs (reset_port
and reset_fit here, ports and workload in run 087). The testbench's nine
runs on the RTL and ``make activity-rules-rtl``'s runs on the RTL and its
twenty faults were made with the change too (run 097), and all pass as
before. The four-state reset check of the top's RTL passes, and its run
with the reset skipped fails, as before.

5 Not checked
=============

``make survivor-replay`` still ends with exit 1, because the replay
reports SEEN with exit 1. That is the result that record 018 states, not a
failure of a seed. The netlist runs (divider copies, reset, scan shift)
were not run, since the netlists are unchanged. The whole sign-off of the
top was not run.
