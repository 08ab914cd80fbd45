.. ----------------------------------------------------------------------
.. 013_clock_gate_activity.rst
.. Closed cycles and load checks of the four clock gates
.. ----------------------------------------------------------------------

========================================
Run 038: clock gate activity of the RTL
========================================

1 Check
=======

The clock gates of real_fft and moment_accumulator in each partition, and of
cross_power and fit_engine at the top, are the reason the slow clocks are
divided rather than enabled. ``make gate-activity`` shows that each gate
closes while its unit is idle and is open in every cycle in which the
registers behind it load data. ``scripts/gate_activity.py`` runs the
testbench in the four-state simulator with ``scripts/gate_activity_bind.sv``
bound into the four units, on three cases: ``idle`` (reset, WINDOW and
CONTROL.run written, then 4,000 clk_fast cycles with no record-start),
``workload`` (the sign-off's sustained run) and ``gaps`` (record-starts
spaced from the FFT rate to past the partitions' gate hold). Each run must
also end in BENCH PASS, so no window report is lost or changed.

A monitor counts every cycle of the unit's clock from the first release of
the unit's reset, and calls a cycle closed when the gated clock gives no
edge in it. A cycle loads data when one of the conditions in the following
table holds at the edge that ends it, or when the unit's reset has been low
at that edge and the one before, since the partitions' enables are
registered.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Loads data at the edge
   * - real_fft
     - clk_half
     - sample_first, any bit of start_line, write_active, read_active or
       any bit of out_valid: a record from its first sample until its last
       bin and tag have left the split stage
   * - moment_accumulator
     - clk_half
     - sample_first, collecting, quad_first, record_done, power_ready or
       copy_ready: a record from its first sample until the window copy is
       cleared
   * - cross_power
     - clk_half
     - bin_valid or any of s1_valid to s4_valid, or window_done: bins in S1
       to S4, the bank writes and the close
   * - fit_engine
     - clk_quarter
     - take, state other than STATE_IDLE, or report_taken with
       result_valid: the take, every fit step and the release of the set

The run fails on any load in a closed cycle, on a failed testbench, when a
gate is open with no load in more than 5% of a run's cycles (which leaves room
for the hold after a unit's last load), and when a unit never loads outside
the idle run.

2 Counts
========

The counts of one partition are given below for the three runs; the other
three partitions gave the same figures in every run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 12 12 10

   * - Run
     - Unit
     - Cycles
     - Closed
     - Closed %
     - Loads
     - Closed in load
   * - idle
     - real_fft
     - 2,770
     - 2,769
     - 100.0
     - 0
     - 0
   * - idle
     - moment_accumulator
     - 2,770
     - 2,769
     - 100.0
     - 0
     - 0
   * - idle
     - cross_power
     - 2,771
     - 2,771
     - 100.0
     - 0
     - 0
   * - idle
     - fit_engine
     - 1,384
     - 1,384
     - 100.0
     - 0
     - 0
   * - workload
     - real_fft
     - 9,324
     - 5,174
     - 55.5
     - 4,139
     - 0
   * - workload
     - moment_accumulator
     - 9,324
     - 5,211
     - 55.9
     - 4,100
     - 0
   * - workload
     - cross_power
     - 9,325
     - 5,224
     - 56.0
     - 4,101
     - 0
   * - workload
     - fit_engine
     - 4,661
     - 1,426
     - 30.6
     - 3,235
     - 0
   * - gaps
     - real_fft
     - 10,386
     - 8,564
     - 82.5
     - 1,701
     - 0
   * - gaps
     - moment_accumulator
     - 10,386
     - 9,034
     - 87.0
     - 1,048
     - 0
   * - gaps
     - cross_power
     - 10,387
     - 9,311
     - 89.6
     - 1,076
     - 0
   * - gaps
     - fit_engine
     - 5,192
     - 1,004
     - 19.3
     - 4,188
     - 0

In idle the only open cycle of a partition gate is the one after the release
of reset, since its enable is registered. Open cycles with no load were at
most 0.1% of a run except in ``gaps``, where the partitions' hold after each
record gave 1.2% (real_fft) and 2.9% (moment_accumulator). The workload's 256 records take
4,096 clk_half cycles at the FFT rate, during which the three clk_half gates
stay open, and the run then waits for the fits and drains, so the closed
share of the workload counts that tail. In ``gaps`` the partition gates close
between most records, and real_fft stays open about 4 cycles beyond its last
load (68 busy cycles against 65 from record_go to the last bin).

3 Planted faults
================

Two faults, each set by a define of the bind file, were seen to fail:

.. code-block:: text

   gate_activity (planted fault fit): FAIL (2 faults, first: workload: the testbench did not pass ...)
     workload: u_fit_engine closed in 14453 cycles that load data
   gate_activity (planted fault fft): FAIL (4 faults, first: workload: the testbench did not pass ...)
     workload: u_tributary_xi.u_real_fft closed in 127 cycles that load data

``fit`` drives the fit's gate enable without its take term, so the take
edge is lost and the window never starts. ``fft`` holds the enable of
u_tributary_xi's FFT low after reset.

Four survivors of the partition's mutant draw (run 037), applied with
``--patch``, also fail, although each passes the testbench:

.. code-block:: text

   gate_activity (mutant tributary_4.patch): FAIL (12 faults, first: idle: u_tributary_xi.u_moment_accumulator
       open with no load in 88.9% of cycles, at most 5% allowed)
   gate_activity (mutant tributary_30.patch): FAIL (8 faults, first: workload: u_tributary_xi.u_real_fft
       open with no load in 55.4% of cycles, at most 5% allowed)
   gate_activity (mutant tributary_91.patch): FAIL (12 faults, first: idle: u_tributary_xi.u_real_fft
       open with no load in 100.0% of cycles, at most 5% allowed)
   gate_activity (mutant tributary_105.patch): FAIL (12 faults, first: idle: u_tributary_xi.u_moment_accumulator
       closed in 2769 cycles that load data)

The last is seen on an internal net: collecting stays high with the gate
closed, which by the definition above is a load. ``make gate-activity`` runs
the clean runs, then the ``fit`` fault and the four mutants, each of which
must end with exit 1.

4 Run time
==========

``make gate-activity`` took 9.5 s of wall time: three clean runs of about 1 s
each, the fault run and the four mutant runs. It needs only the RTL and is not part of the
sign-off bench. It is listed in ``make signoff`` beside the scan shift and
reset simulations.

5 Not checked
=============

The check is of the RTL with the kit's cell model of the gate, not of a
netlist, so it says nothing of the gate's timing. The loads of the fit engine
and cross_power are close to their own enables, so there the check mainly
guards the gate's wiring and the registered take. The reset runs of the
sign-off bench are not run here.
