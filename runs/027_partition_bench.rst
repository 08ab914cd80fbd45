.. ----------------------------------------------------------------------
.. 027_partition_bench.rst
.. Partition testbench of its own, runs 091 to 095 and 100 to 102
.. ----------------------------------------------------------------------

=============================================================
Runs 091 to 095 and 100 to 102: the partition's own testbench
=============================================================

1 Cause
=======

Release 1.2's partition was tested where it stands, by the top-level
testbench, and its mutant draw stayed open at 25 of 30 (record 022).
Survivor 14 changes bin_data between records after an idle gap, which only
the partition's pins show, and the top's testbench could carry no checker
on them. The top also drives both partition resets together and keeps
record_go away from the end of a reset, so each reset alone and the first
cycle after it were never tested, although the interface specification,
section 6.5, states them.

2 Testbench
===========

``designs/tributary.json`` now names ``tb/tributary/tributary_tb.sv`` as
the partition's bench. The design file of the top and the locked testbench
are unchanged. The bench instantiates ``tributary`` once as ``dut`` and
``partition_rules`` on the same port nets, with no bind. It drives every
input from a replay file, one entry per change of the pins, holds scan_en
and scan_in at 0, and draws a fresh idle tap word with ``$urandom`` in every
clk_fast cycle without tap_write. clk_half moves on the same rising edges of
clk_fast as the replay's parity gives, and half_phase is derived from it.
In every clk_half cycle the bench compares bin_valid, and in each bin cycle
bin_index, bin_data, bin_slot, bin_set, bin_first and bin_last, with the
expected file; moment_dc and moment_power are compared in every cycle with
the last value loaded. Nothing is judged before the first reset has settled,
nor in the three clk_half cycles in which a reset takes effect. The at-rest
rules of section 6.6 are the rules checker's.

The expected files are written by ``scripts/partition_expect.py`` from the
replay files alone, with the reference model's FFT, bin words and moments,
the record store taken from the replayed writes, the latencies of section
14 and the resets of section 6.5. It refuses stimulus outside the
specification: a record_go for a word never written, a write into a buffer
while its record is read, record_go closer than 16 clk_half cycles, a reset
shorter than four cycles, or a first record after a reset without
record_first. The two runs of the bench's own, ``own_resets`` and
``own_first``, come from ``scripts/partition_own.py`` in the same format.

The twelve runs are listed below. Every replay starts at its own cycle 0, and
the copies of one run follow each other with the clk_half phase kept.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Content
     - Bin cycles
     - Moment values
   * - test=workload
     - the top's workload on u_tributary_xi's pins, from time 0 for its
       18,682 clk_fast cycles (the power run)
     - 4,096
     - 5
   * - test=workload_copies
     - the workload on XQ, YI and YQ
     - 12,288
     - 15
   * - test=reset_port to test=gaps
     - the top's other eight runs, each on the four copies
     - 1,280 to 9,344
     - 20 to 52
   * - test=own_resets
     - records back to back; rst_fast_n alone during words 2 to 5 of a
       write, and across a record's read with ignored writes into both
       buffers; rst_half_n alone 10 cycles after record_go and again in a
       record's bins; a window with a record left out of the power sum; a
       record after 120 idle cycles
     - 229
     - 11
   * - test=own_first
     - tap_write in the first clk_fast cycle with rst_fast_n high and
       record_go in the first clk_half cycle with rst_half_n high, each
       reset alone and both together; a record after 120 idle cycles
     - 128
     - 10

3 Results
=========

The sign-off was run with ``-j 8`` as below. Run 091 (commit 2d6dcf7)
passed every group but the pending row of the draw, which nothing failed
under any more. Runs 092 and 093 were made on the same design and bench,
before the replay files' comment lines changed. Run 094 is the last commit
of this work (00b4125).

.. code-block:: text

   091  signoff run signoff/tributary.toml -j 8 --only design,bench,coverage,mutants --out build/signoff/pb1
   092  signoff run signoff/tributary.toml -j 8 --only gatesim --out build/signoff/pb_gs1
   093  signoff run signoff/tributary.toml -j 8 --only power --out build/signoff/pb_pw1
   094  signoff run signoff/tributary.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/pb2

.. code-block:: text

   094  PASS  lock         3 of 3 items passed, 0 s
   094  PASS  design       14 of 14 items passed, 16 s
   094  PASS  bench        16 of 16 items passed, 24 s
   094  PASS  coverage     3 of 3 items passed, 25 s
   094  PASS  mutants      2 of 2 items passed, 120 s
   092  PASS  gatesim      24 of 24 items passed, 86 s
   093  PASS  power        4 of 4 items passed, 146 s
              total pass 4.116 mW on the run test=workload, mode func, corner TT

The twelve runs take 1.9 s together in the bench item (0.003 to 0.47 s
each); the rest of the item's 24 s is the build. The figures against
release 1.2, whose bench was the top's, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Own testbench
   * - Mutants, all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - Line coverage
     - 95.9% (run 087)
     - 95.8% (367 of 383)
   * - Branch coverage
     - 93.3% (run 087)
     - 93.3% (222 of 238)
   * - Gate simulation, files.synth and final, 4 starts
     - 9 runs each, pass
     - 12 runs each, pass
   * - Partition power on the workload, TT
     - 4.112 mW
     - 4.116 mW
   * - Bench item
     - 72.9 s
     - 24 s

The power differs by 0.1%: the replay holds the pins of the top's run, but
the idle tap words are drawn anew, and clk_half runs through the first
reset, where the top's divider is still stopped. ``make partition-mutants``
sets the two draws side by side and fails if a mutant caught before is not
caught now. Only survivor 14 changed:

.. code-block:: text

       14  all      survived   caught     test=own_first   rtl/tributary/fft_reorder.sv:59: ...reverse_even[8] stuck at 0
   draw all      caught 25 of 30 before, 26 of 30 after
   draw control  caught 17 of 20 before, 17 of 20 after
   compare_mutants: PASS (every mutant caught before is caught after)

Every other mutant keeps its verdict: 26 caught in the draw of all, 17 in
control logic, 3 proved equivalent. The survivors are 4, 7, 20 and 31, and
91, 93 and 108 in control logic, as traced in record 022. With nothing
failing under it, the pending row of the partition's draw was removed, as
the sign-off asks.

4 Seen to fail
==============

``make check-partition-bench-faults`` runs the twelve runs on the RTL and
on each patch of ``tests/cases/partition_faults/faults.txt`` in the
simulator (four-state), and requires the RTL to pass and each patch to fail
some run with a failing line that holds the listed text. It took 22 s on
commit 00b4125 (run 095):

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Patch
     - Runs failed
     - First failing line
   * - survivor 14
     - 9 of 12
     - RULE FAIL bin bus at rest, cycle 916 of reset_port
   * - bin_lsb_off (bin_data bit 0 inverted at bin_index 6)
     - 12 of 12
     - bin_data ...33 at bin_index 6, expected ...32
   * - moment_copy_late (record 022's fault)
     - 12 of 12
     - moment_dc 0 and moment_power 0, expected 6147 and 118528027
   * - store_write_in_reset (tap_write kept while rst_fast_n is low)
     - own_resets
     - moment_dc 330, expected -271
   * - first_write_dropped (rst_fast_n registered twice)
     - own_resets, own_first
     - moment_dc 78, expected -271
   * - first_go_dropped (record_go gated by the registered reset)
     - own_first
     - moment_dc 0, expected 1600

The three reset faults fail only the bench's own runs, since no replay of
the top tests a reset alone or a first cycle. ``make
check-partition-expect`` writes the own stimulus and every expected file
afresh, requires them equal to the committed ones, and requires a changed
expected file to be refused, in 3.6 s (run 095).

5 Not checked
=============

- Outputs before the first reset has settled and in the three clk_half
  cycles in which each reset takes effect.
- bin_index and bin_data outside bin cycles, except by the at-rest rules,
  which exempt the cycles after a reset before the first bin.
- The window sums across a reset: the specification leaves them as they
  are and requires record_first on the next record, so no legal input
  shows them.
- Survivors 7 and 20 need two record_go closer than 16 cycles, which the
  expected-file generator refuses as outside the interface; 4, 31, 91, 93
  and 108 change only the units' gating.
- scan_out, which the routed netlist drives from a chain.

6 Probe of the testbench, runs 100 to 102
=========================================

6.1 Findings
------------

A probe of the testbench found designs that passed all twelve runs. No
stimulus sent record_go while rst_half_n was low, so a partition whose
record_go overrides the reset passed. The command pins held their value
from one record_go to the next, so a partition that samples the command,
the buffer or the power flag a cycle late passed too. Most comparisons of
the bench, four of the six partition rules and five refusals of the
expected-file generator had never been seen to fail. No rst_half_n reset
was shorter than six cycles, none came right after a record_go, and the
branch that joins two copies of different clk_half parity never ran,
because every replay has parity 1 and an even length. The generator's
write refusal ended two clk_fast cycles before the end of the read that
the interface specification, section 6.2, now gives, and an expected file
was tied to its replay only by length and parity.

Four planted faults written for the probe passed every run of the
testbench at commit e73d0cf, as the probe said:

.. code-block:: text

   go_wins_reset                runs failed: 0 of 12 (none); no failing line
   command_late                 runs failed: 0 of 12 (none); no failing line
   buffer_late                  runs failed: 0 of 12 (none); no failing line
   power_late                   runs failed: 0 of 12 (none); no failing line

6.2 Changes
-----------

The two own runs now join two copies each: ``own_resets`` (parity 1,
1,160 cycles) is followed by ``own_go`` (parity 0) and ``own_first``
(parity 0, 900 cycles) by ``own_edges`` (parity 1). Both joins take the
branch that starts the second copy one clk_fast cycle later (``copy own_go
from cycle 1161``). The new copies hold the following cases.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Copy
     - Cases
   * - own_go
     - record_go in the cycle before a 4-cycle rst_half_n reset falls
       (taken, then abandoned); ignored record_go in the first low cycle,
       in the last low cycle and inside a 12-cycle reset, each followed 16
       cycles later by a record that is taken; a 4-cycle rst_fast_n reset;
       a buffer write from the first clk_fast cycle of clk_half cycle 18
       after the record_go that read it
   * - own_edges
     - both resets for exactly 4 cycles at the start and a tap write in the
       first cycle after; four records back to back, each buffer written
       again from the first clk_fast cycle of cycle 18; rst_fast_n low for
       4 cycles in words 3 to 6 of a write; rst_half_n low for 4 cycles in
       a record's bins, with record_go in the first cycle after it; both
       resets for 4 cycles with record_go in the cycle before

In every own copy the command pins carry the inverse of the command in
the clk_half cycles before and after each record_go, and random values in
every other cycle without record_go. In the replays of the top's runs the
testbench draws random command pins in every clk_half cycle in which
record_go is low. This departs from the top, which holds the pins from
one record_go to the next, and is allowed because the pins are read only
with record_go. The workload run (``test=workload``) is replayed
unchanged, so that it still gives the partition's power.

The expected-file generator refuses a tap write into a buffer from
clk_half cycle 0 to cycle 17 of a record that reads it, and accepts one
from the first clk_fast cycle of cycle 18. Every expected file now holds
a second header word with two running 32-bit sums over the replay's entry
words, and the testbench compares it with the replay it loads. With
``+rules=warn`` the rules print their violations without ``$error``, so
that the bench's own comparison is reached, and the run still fails on
the violation count; without it the rules stay fatal. ``+folder`` and
``+watchdog`` serve the bad-input cases. The fault check also showed that
an error found after the last copy (no bin cycle judged) printed an empty
run name, which now names the test.

6.3 Seen to fail
----------------

``make check-partition-bench-faults`` takes a third column of plusargs and
a patch ``-`` for the RTL as it is, and a text that starts with ``ERROR:``
must begin a message of the bench's own comparison. It passed in 88 s
(run 102). The following table gives each planted fault and the line it
was required to print.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Patch (plusargs)
     - Runs failed
     - Line required
   * - survivor 14
     - 9 of 12
     - RULE FAIL bin bus at rest
   * - bin_lsb_off (warn)
     - 12 of 12
     - bin_data ...33 at bin_index 6, expected ...32
   * - bin_valid_gap (warn)
     - 12 of 12
     - bin_valid 0 in a bin cycle, bin_index 6 due
   * - bin_valid_gap
     - 12 of 12
     - RULE FAIL bin cycles
   * - bin_valid_tail (warn)
     - 12 of 12
     - bin_valid 1 outside the bin cycles
   * - bin_index_off (warn)
     - 12 of 12
     - bin_index 7, expected 6
   * - bin_index_off
     - 12 of 12
     - RULE FAIL bin order
   * - bin_first_lost (warn)
     - 2 of 12
     - bin command 10110 at bin_index 0, expected 11110
   * - bin_first_lost
     - 2 of 12
     - RULE FAIL bin command
   * - bin_command_rest
     - 12 of 12
     - RULE FAIL bin command at rest
   * - moment_copy_late (warn)
     - 12 of 12
     - moment_dc 0 and moment_power 0, expected 6147 and 118528027
   * - moment_copy_late
     - 12 of 12
     - RULE FAIL moments at rest
   * - store_write_in_reset (warn)
     - 2 of 12
     - moment_dc 330 ..., expected -271 ...
   * - first_write_dropped (warn)
     - 2 of 12
     - moment_dc 78 ..., expected -271 ...
   * - first_go_dropped (warn)
     - 1 of 12
     - moment_dc 0 ..., expected 1600 ...
   * - go_wins_reset (warn)
     - 1 of 12
     - bin_valid 1 outside the bin cycles (own_go, cycle 580)
   * - command_late (warn)
     - 11 of 12
     - bin command 00110 at bin_index 0, expected 01000
   * - buffer_late (warn)
     - 11 of 12
     - bin_data fee40e7fac00db at bin_index 0, expected 046ff10fdbc157
   * - power_late (warn)
     - 11 of 12
     - moment_dc -9199 and moment_power 209275923, expected -9199 and
       148561313

The three faults of the command fail every run but the workload, because
the replayed runs now carry random command pins. Fourteen bad inputs,
written by ``scripts/partition_bad_inputs.py``, each fail one run on the
RTL with the bench's message: a replay without its magic word, a parity
of 2, an expected file of another length, a changed checksum, two entries
swapped, an entry and an expectation past the copy's end, an expectation
between clk_half edges, one of unknown kind, no moment clear after the
reset, a run with no record (``no bin cycle was judged``), the watchdog at
100 cycles, an unknown test and an unknown ``+rules`` value. The good case
of the same set passes.

The new target ``make check-partition-expect-faults`` regenerates the bad
inputs, requires them equal to the committed ones, and requires the
generator to refuse each stimulus file with its message and to accept the
good file and one with a write in the first free clk_fast cycle. It passed
in 5.2 s:

.. code-block:: text

   short_half_reset: rst_half_n is low for 3 clk_half cycles from 241
   short_fast_reset: rst_fast_n is low for 3 clk_fast cycles up to 202
   half_pin_mid_cycle: record_slot changes inside the clk_half cycle that ends at 121
   unwritten_word: record_go at 73 for buffer 1, whose word 7 was never written
   no_first: the first record after a reset, at 241, lacks record_first
   write_in_read_first: buffer 0 is written at 44, in clk_half cycle 2 of the record taken at 41, which reads it in cycles 2 to 17
   write_in_read_last: buffer 0 is written at 75, in clk_half cycle 17 of the record taken at 41, which reads it in cycles 2 to 17
   go_too_close: record_go at 71, 30 clk_fast cycles after the one before
   no_reset: rst_half_n is never low, so no output can be judged

A list with a wrong expected message and a refused file listed as passing
each failed the target. The fault check failed once on the bench itself
(the empty run name above) before it passed.

6.4 Figures
-----------

The sign-off was run with ``-j 8`` on commit 94bc351:

.. code-block:: text

   100  signoff run signoff/tributary.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/b2f
   101  signoff run signoff/tributary.toml -j 8 --only gatesim --out build/signoff/b2g

.. code-block:: text

   100  PASS  lock         3 of 3 items passed, 0 s
   100  PASS  design       14 of 14 items passed, 21 s
   100  PASS  bench        16 of 16 items passed, 30 s
   100  PASS  coverage     3 of 3 items passed, 31 s
   100  PASS  mutants      2 of 2 items passed, 124 s
   101  PASS  gatesim      24 of 24 items passed, 98 s

   draw all      caught 25 of 30 before, 26 of 30 after
   draw control  caught 17 of 20 before, 17 of 20 after
   compare_mutants: PASS (every mutant caught before is caught after)

The figures before and after the change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 094
     - Run 100
   * - Runs
     - 12
     - 12
   * - test=own_resets, clk_fast cycles, bin cycles, moment values
     - 1,160, 229, 11
     - 2,041, 293, 20
   * - test=own_first, clk_fast cycles, bin cycles, moment values
     - 900, 128, 10
     - 1,661, 242, 18
   * - Twelve runs in the bench item
     - 1.9 s
     - 1.7 s (0.03 to 0.52 s each)
   * - Bench item
     - 24 s
     - 30 s
   * - Mutants, all and control logic
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 95.8%, 93.3%
     - 95.8%, 93.3%
   * - Gate simulation, 24 items
     - 86 s (run 092)
     - 98 s
   * - Planted faults and bad inputs refused
     - 6
     - 33, and 1 good input passed
   * - Refusals of the expected-file generator seen
     - none
     - 9, and 2 good files accepted
   * - make check-partition-bench-faults
     - 22 s
     - 88 s

The survivors are the same seven, and the new cases catch none of them.
The four faults of the probe are not in the sign-off's draw, which
mutates one bit of the RTL as written.

6.5 Not checked
---------------

- Partition power was not measured again. The workload run and its file
  are unchanged, so run 093's figure is expected to hold.
- The testbench's own code has no coverage measure, so the copy join is
  shown only by the ``from cycle 1161`` and ``from cycle 901`` notes of
  the own runs.
- The top's testbench still holds the command pins between record_go, as
  the top does. The random pins are this testbench's only.
- record_go pulses that a reset ignores are kept 16 cycles from any other,
  so the reading of the interface specification, section 6.2, in which
  they count towards the 16-cycle interval, is met. The generator counts
  only records taken.
- The rules' violations in the sign-off's own simulator stop a run at the
  first one. ``+rules=warn`` is used only by the fault check.
