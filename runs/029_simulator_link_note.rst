.. ----------------------------------------------------------------------
.. 029_simulator_link_note.rst
.. The simulator's note at fit_engine.sv:258, run 097
.. ----------------------------------------------------------------------

==================================================
Run 097: the simulator's note at fit_engine.sv:258
==================================================

1 Note
======

In some RTL runs the simulator prints a note of its own against the fit
engine. Its text, without the simulator's name and with the work folder
taken off the path, is:

.. code-block:: text

   note: known fault 1357: rtl/top/fit_engine.sv:258: a block outside compiled code waits
   on a net made of this block beside a late result of a table cell: values may part from
   run to run; way: (a setting of the simulator)

The whole line, with the setting that it names, is kept with the tools'
notes (``tools/README.rst``, section 6).

Line 258 opens the ``always_comb`` block that chooses the operands of the
fit engine's shared accumulator adder (``sum_base``, ``sum_addend`` and
``sum_subtract``, which make ``sum``) by ``state``. The block reads
``accumulator``, ``mult_product``, ``state`` and ``word``, which are
registers clocked by ``gated_clock``. That clock comes from
``u_clock_gate``, whose kit cell ``ICGx1_ASAP7_75t_R`` is modelled with a
table primitive (the latch ``altos_latch``) ANDed with the clock, so the
gated edge, and every register behind it, changes some delta steps after
clk_quarter in the same time step. That is the "late result of a table
cell". A process that the simulator runs outside its compiled code waits on
a net made by this block, and with its link step on, the simulator does not
fix whether that process wakes before or after the block has taken the
late values. A value read in that time step may then differ from run to
run. The ambiguity lies in zero-delay event order within one time step,
not in the design's cycle behaviour: the block's results are taken only at
the next edge of ``gated_clock``.

2 Runs with and without the setting
===================================

The project's runs on the RTL were made twice on commit 3bc4739, once as
the scripts make them and once with the setting that the note names in the
environment of every simulation:

- the testbench's nine runs, each as ``scripts/survivor_replay.py`` runs
  the testbench (the kit's cell models, the design's and the testbench's
  files of ``design.json``, ``+period_ns=0.888889``), judged by
  ``bench_faults``;
- ``make activity-rules-rtl``'s first command, the nine runs on the RTL
  and on the twenty faults of ``tests/cases/activity_faults`` (189 runs),
  with ``--jobs 4`` in place of 8.

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Runs
     - As the scripts run them
     - With the setting
   * - Testbench, nine runs
     - 9 BENCH PASS, exit 0; the note in arithmetic and workload
     - 9 BENCH PASS, exit 0; no note
   * - Workload figures
     - record_cycles 16.000, fft_lanes 4
     - record_cycles 16.000, fft_lanes 4
   * - Activity rules, RTL and 20 faults
     - PASS (1 designs, 20 faults as listed); the note in 49 of 189 logs
       (arithmetic, gaps and workload runs)
     - PASS (1 designs, 20 faults as listed); no note
   * - Time of the activity rules
     - 81 s
     - 60 s

Every log of both sets was compared line by line with its twin, after the
note lines, the work folder's name and the run times were taken out: all 9
testbench logs and all 189 activity logs are equal. They hold each
verdict, each FIGURE line, every window report word that the testbench
prints, each failed assertion of the faults and each rule's report. No run
gives a different result with the setting, so ``fit_engine.sv`` was not
changed: a change there would move the netlist and layout and belongs to
the next release.

3 Not checked
=============

The note was not seen on netlists, which have no ``always_comb`` block,
and the netlist runs were not repeated with the setting. The sign-off's
own runs are made in Verilator, which has no such step, and were not
repeated. The scripts still run the simulator without the setting, so the
note can still appear. The process outside compiled code that the note
means was not identified further than the note says.
