.. ----------------------------------------------------------------------
.. 033_partition_bench_limits.rst
.. Partition testbench at the datapath's limits, runs 111 to 115
.. ----------------------------------------------------------------------

=================================================================
Runs 111 to 115: the partition testbench at the datapath's limits
=================================================================

1 Cause
=======

The partition's testbench is locked before the next release, which is a
power and area job, so it was probed once more for designs that a lock would
let pass. The widths that its records reach were measured through the
reference model by a scratch script (not committed) on every replay and own
file of commit 1a3c32d (run 114). No run came near the datapath's widths,
which the interface specification states (sections 7.1 and 8), and the
rounding steps almost never met an exact tie. The figures are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Value
     - Width
     - Largest reached by the twelve runs (2,599 records)
   * - moment_dc
     - 26 bits, signed
     - 16 bits
   * - moment_power
     - 39 bits
     - 32 bits
   * - bin imaginary part, and real part of odd bins
     - 14 bits, signed
     - 12 bits
   * - records with an exact tie in the split rounding
     - real, imaginary
     - 1 and 0
   * - records with an exact tie in the twiddle rounding
     - real, imaginary
     - 1 and 0

Planted faults that cut those widths or move a rounding constant by one
passed every run of that testbench (run 114, commit 1a3c32d with the fault
patches of commit 943b6b4 added):

.. code-block:: text

   moment_narrow.rules_warn: every run passes
   split_im12.rules_warn: every run passes
   z_im13.rules_warn: every run passes
   z_re13.rules_warn: every run passes
   f_im12.rules_warn: every run passes
   split_tie.rules_warn: every run passes
   twiddle_tie_im.rules_warn: every run passes
   partition bench faults: FAIL (7 faults, first: moment_narrow.rules_warn: every run passes)

split_re13, split_tie_re and twiddle_tie were caught by one run each
(arithmetic, and workload_copies twice). Reading the testbench also showed
that a run without ``+test`` ran the workload, so a misspelt plusarg in the
bench's run list would have passed as a second workload run.

2 Fix
=====

``scripts/partition_own.py`` writes two more own stimulus files (commit
943b6b4):

- own_range: 264 records back to back in windows of eight. 256 are square
  waves at full scale (127 and -128) that take the real and imaginary part
  of every bin and every output of the 32-point stage to full scale with
  both signs. Eight are random records drawn until two meet an exact tie in
  each of the twiddle and split roundings, real and imaginary. The model's
  ``complex_fft32`` takes the rotation as an optional argument, so the
  generator can see each rounding step.
- own_long: one window of 4,095 records, the longest, each with 48 samples
  at -128 and 16 at 127 (s1 = -4,112, ac = 49,939,200), which takes
  moment_dc to bit 25 and moment_power to bit 37. No legal input sets bit 38
  (the largest ac, 66,585,600, gives 2.73e11 over 4,095 records).

The sign-off's notes on function allow the bench twelve runs at most, so
own_range runs after own_resets and own_go in test=own_resets, and own_long
after own_first and own_edges in test=own_first. The testbench refuses a
run without ``+test``. The expected files come from
``scripts/partition_expect.py`` as before. The fault list gains the ten
width and rounding faults, eight reset faults, three faults that leave
outputs unknown and two that move the sampling edge, and the missing
``+test``.

3 Results
=========

With the new files, the same measurement reads 6,958 records, moment_dc
at 26 of 26 bits, moment_power at 38 of 39 (bit 37), every bin part at 14
of 14 bits, and exact ties in 3 and 2 records (real and imaginary) of each
rounding step. The sign-off figures before and after are given in the
following table, both on the layouts of run 110.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (run 111, commit 1a3c32d)
     - After (run 115, commit 943b6b4)
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 95.8%, 93.3%
     - 95.8%, 93.3%
   * - Gate simulations
     - 24 of 24
     - 24 of 24
   * - Shortest and longest run (bench_min_cycles, bench_max_cycles)
     - 1,661 and 275,192
     - 10,842 and 275,192
   * - Faults refused by make check-partition-bench-faults
     - 33 (run 112)
     - 57 (run 115)

The draw's survivors are the same seven (4, 7, 20, 31, 91, 93 and 108), none
of which touches the datapath's widths. make partition-mutants keeps every
catch of run 087. The replay and expected files of the other cases are
unchanged (make partition-replay and check-partition-expect, run 115). The
own_long files hold 4.9 MB of the 5.2 MB that the two cases add.

Not checked: the two-lane build (P = 2), which this testbench does not
build; record_slot 3, which the top never sends; and ties in the
eighth-turn twiddle, which no search reached.
