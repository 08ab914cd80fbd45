.. ----------------------------------------------------------------------
.. 027_partition_bench.rst
.. Partition testbench of its own, runs 091 to 095
.. ----------------------------------------------------------------------

===============================================
Runs 091 to 095: the partition's own testbench
===============================================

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
