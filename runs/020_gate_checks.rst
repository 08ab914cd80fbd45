.. ----------------------------------------------------------------------
.. 020_gate_checks.rst
.. Clock gate, equivalence and netlist checks of release 1.2
.. ----------------------------------------------------------------------

============================================================
Runs 068 and 069: clock gates of release 1.2 on the netlists
============================================================

1 Build
=======

Run 068 took commit 7bcd6cc, where the record store was still one array.
Run 069 repeated ``make gate-activity`` on the placed netlists of commit
c87b661, with each store word a register of its own block, and gave the
same figures in every run; it also refused survivor 31 of the partition's
draw of release 1.2 (``tests/cases/gate_faults/tributary_31.patch``: the
FFT's gate open for nothing in 55.4% of the workload's cycles). Both
levels were synthesized twice, floorplanned and placed from commit
7bcd6cc with ``THREADS=4`` (3 minutes for both levels, the partition's
views included). The gated synthesis left 54 clock gates in the partition
and 4 in the top, which the checks below find by query in the placed
netlists.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Unit
     - Level
     - Gates
     - Registers behind them
   * - record_buffer
     - partition
     - 16 (RTL)
     - one 64-bit store word each
   * - real_fft
     - partition
     - 1
     - 1,769 flops, on the unit's enable_q
   * - u_reorder
     - partition
     - 32
     - two 28-bit entries each
   * - moment_accumulator
     - partition
     - 4
     - 66 flops on enable_q, then dc_sum, power_sum and the done moments
   * - tributary
     - partition
     - 1
     - record_tag and flags_go (8 bits on record_go_q)
   * - cross_power
     - top
     - 1 (RTL)
     - 740 flops
   * - fit_engine
     - top
     - 1 (RTL)
     - 1,366 flops
   * - packet_port
     - top
     - 2
     - the two 32-bit entries of u_stream_in

2 Gate activity
===============

The inferred gates exist only in the netlists, so ``make gate-activity``
now runs the locked testbench on the placed top with the placed partition
linked in. The RTL of both levels, with its two netlist modules renamed, is
bound into the testbench beside the netlist as a twin that sees the same
inputs. Each of the 220 gate instances gets a monitor that counts the
cycles of its twin clock and calls a cycle closed when the gate's output
gives no edge in it. A cycle loads data when one of these holds:

- the twin's registers behind an inferred gate change across the edge;
- the unit's activity of release 1.1's check is true at the edge, for the
  RTL gates of cross_power and fit_engine and for the inferred gates on
  the enable_q of real_fft and moment_accumulator;
- for a record store word, release 1.1's write select (store_write,
  tap_buffer_q and tap_word_q) is true at the edge.

A word gate must be open on exactly its write edges, and after each of
them the netlist's word must hold the tap_data_q of that edge and hold it
until the next write. The run also compares the netlist's outputs with the
twin's in every cycle where the twin's are known. It fails on a load in a
closed cycle, on a gate open for nothing in more than 5% of a run's cycles
(for the activity gates, open with the unit idle), on a missed clock edge,
on a failed testbench, and on a unit that never loads outside ``idle``.

The counts of one partition and the top are given below. The other three
partitions gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 10 10 10 10

   * - Run
     - Unit
     - Gates
     - Cycles
     - Closed %
     - Loads
     - Closed in load
     - Open for nothing
   * - idle
     - record_buffer
     - 16
     - 88,544
     - 100.0
     - 0
     - 0
     - 0
   * - idle
     - real_fft
     - 1
     - 2,770
     - 100.0
     - 1
     - 0
     - 1
   * - idle
     - u_reorder
     - 32
     - 88,640
     - 100.0
     - 0
     - 0
     - 0
   * - idle
     - moment_accumulator
     - 4
     - 11,080
     - 100.0
     - 0
     - 0
     - 1
   * - idle
     - tributary
     - 1
     - 2,770
     - 100.0
     - 0
     - 0
     - 0
   * - idle
     - cross_power
     - 1
     - 2,771
     - 100.0
     - 0
     - 0
     - 0
   * - idle
     - fit_engine
     - 1
     - 1,384
     - 100.0
     - 0
     - 0
     - 0
   * - idle
     - packet_port
     - 2
     - 11,070
     - 99.9
     - 5
     - 0
     - 1
   * - workload
     - record_buffer
     - 16
     - 298,272
     - 99.3
     - 2,048
     - 0
     - 0
   * - workload
     - real_fft
     - 1
     - 9,324
     - 55.5
     - 4,150
     - 0
     - 11
   * - workload
     - u_reorder
     - 32
     - 298,368
     - 98.6
     - 4,096
     - 0
     - 0
   * - workload
     - moment_accumulator
     - 4
     - 37,296
     - 87.4
     - 4,708
     - 0
     - 16
   * - workload
     - tributary
     - 1
     - 9,324
     - 97.3
     - 256
     - 0
     - 0
   * - workload
     - cross_power
     - 1
     - 9,325
     - 56.0
     - 4,101
     - 0
     - 0
   * - workload
     - fit_engine
     - 1
     - 4,661
     - 30.6
     - 3,235
     - 0
     - 0
   * - workload
     - packet_port
     - 2
     - 37,286
     - 100.0
     - 5
     - 0
     - 1
   * - gaps
     - record_buffer
     - 16
     - 332,256
     - 99.9
     - 480
     - 0
     - 0
   * - gaps
     - real_fft
     - 1
     - 10,386
     - 82.4
     - 1,832
     - 0
     - 121
   * - gaps
     - u_reorder
     - 32
     - 332,352
     - 99.7
     - 960
     - 0
     - 0
   * - gaps
     - moment_accumulator
     - 4
     - 41,544
     - 96.4
     - 1,501
     - 0
     - 309
   * - gaps
     - tributary
     - 1
     - 10,386
     - 99.4
     - 60
     - 0
     - 0
   * - gaps
     - cross_power
     - 1
     - 10,387
     - 89.6
     - 1,078
     - 0
     - 0
   * - gaps
     - fit_engine
     - 1
     - 5,192
     - 19.3
     - 4,188
     - 0
     - 0
   * - gaps
     - packet_port
     - 2
     - 41,534
     - 100.0
     - 4
     - 0
     - 0

The worst gate was open for nothing in 3.0% of the gaps run (moment_accumulator's
enable_q gate), against 2.9% for the unit's gate of release 1.1. The gates
on the units' activity close as release 1.1's did (real_fft 55.5% of the
workload and 82.4% of gaps, against 55.5% and 82.5%). Every record store
word was written 128 times in the workload and 30 times in gaps, its gate
opened on exactly those edges, and no word held a wrong value after any
edge (8,192 and 1,920 writes over the four partitions). The netlist's
outputs matched the twin's in every compared cycle, and each run ended in
BENCH PASS.

3 Faults
========

Each fault below ended the run with exit 1. A run lists first the
earliest gate or word finding in simulated time, since a netlist that has
left its twin gives findings that follow from it. The patched partitions go
through the gated synthesis with the original's exclusions (five builds in
59 s) and are simulated as synthesized, with the twin patched alike.

.. code-block:: text

   gate_activity (planted fault fit): FAIL (157 faults, first: workload: first in time: gate top/u_fit_engine.u_clock_gate.u_cell
       closed in a cycle that loads data)
   tributary_4 refused: FAIL (12 faults, first: idle: u_tributary_xi/clockgate$_35 open for nothing in 88.9% of cycles, at most 5% allowed)
   tributary_30 refused: FAIL (8 faults, first: workload: u_tributary_xi/clockgate$_1 open for nothing in 55.4% of cycles, at most 5% allowed)
   tributary_91 refused: FAIL (12 faults, first: idle: u_tributary_xi/clockgate$_1 open for nothing in 100.0% of cycles, at most 5% allowed)
   tributary_105 refused: FAIL (15 faults, first: idle: first in time: gate u_tributary_xi/clockgate$_35 closed in a cycle that loads data)
   record_word_select refused: FAIL (20 faults, first: workload: first in time: store word ...u_store_xi_0_3 changed from
       xxxxxxxxxxxxxxxx to 16bbd3fdd2152cf0 with no write)
     workload: u_tributary_xi/u_record_buffer.g_buffer[0].g_word[3].u_word_gate.u_cell open in 896 cycles outside its word's writes

The four survivors still apply to the new RTL and still pass every bench
run, so they remain survivors that only the gate check sees. The patches of
4 and 30 apply with an offset and that of 91 with fuzz, since the comment
above enable_q changed. That of 105 no longer applied, because the
moment registers now sit under ``if (enable_q)``, so it was rebased to make
the same change on the new RTL; those of 15 and 91 were rebased too, so that
``make mutant-equiv`` applies every patch. ``record_word_select.patch`` drops the word select of buffer 0,
word 3 from its gate's enable, so that word is loaded on every write to
buffer 0.

4 Equivalence
=============

Each level's placed netlist was proved against its new RTL with the gated
build's hints (``build/LEVEL/hints``) and scan_en held at 0. Every gate is
read as the kit's cell, without ``clock_gates: as_enables``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Job
     - Verdict
     - Wall time
     - Note
   * - tributary, place.v against RTL
     - EQUIVALENT
     - 14 s
     - 856 tap cells dropped
   * - nabeul_fem, place.v against RTL
     - EQUIVALENT
     - 10 s
     - 8 boxes compared at their pins
   * - tributary, place.v with gate 10 of u_reorder on gate 11's enable
     - NOT-EQUIVALENT
     - 74 s
     - planted by hand, bin_data[12]
   * - tributary, release 1.1 RTL against the new RTL's build without
       inferred gates
     - EQUIVALENT
     - 545 s of 600
     - clock_gates: as_enables
   * - nabeul_fem, the same
     - EQUIVALENT
     - 10 s of 600
     - the top's RTL is that of release 1.1
   * - tributary, release 1.1 RTL against the record_word_select build
     - NOT-EQUIVALENT
     - 52 s
     - ``make equiv-release-fault``, bin_data[28]

The release proof of the partition depends on its budget. The following
trials were made with hints and 4 threads, while the machine was shared.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Job
     - 200 s
     - 300 s
     - 400 s
     - 600 s
   * - gates read as cells
     - no answer
     - EQUIVALENT at 276 and 278 s
     - no answer
     - no answer
   * - gates read as enables
     -
     - EQUIVALENT at 282 s
     - EQUIVALENT at 396 s
     - EQUIVALENT at 549 and 545 s
   * - gates as enables, no hints
     -
     - no answer
     -
     -
   * - gates read as cells, no hints
     -
     -
     -
     - no answer

Without ``as_enables`` eqcheck names the gates of release 1.1's real_fft
and moment_accumulator and the new word gates as registers without a
partner. ``make equiv-release`` therefore reads the gates as enables, with
a budget of 600 s, and each answer came near the end of its budget.

5 Scan shift, reset and divider copies
======================================

The project's netlist simulations passed on the gated netlists, and
``make check-sim-faults`` refused each of its planted faults (59 s).

.. code-block:: text

   scan_shift tributary: PASS (8 chains, every pattern out after exactly the listed length, 3285 cycles)
   scan_shift nabeul_fem: PASS (40 chains at the top's pins, partition netlists linked in, ..., 3285 cycles, ...)
   reset_xcheck tributary netlist: PASS (bin_valid, moment_dc, moment_power at their reset values in reset ...)
   reset_xcheck nabeul_fem netlist: PASS (tap_hold, cfg_ready, rpt_valid at their reset values in reset ...)
   divider_copies nabeul_fem: PASS (4 copy flops equal the balanced count in 575 cycles from X and 4 random seeds, ...)

The chains shift through every gated bank, since each gate's test enable
is scan_en. Scan shift took 4 s, the reset runs 2 s and the divider copies
101 s. ``make gate-activity`` took 178 to 214 s and each clean run about 6 s.

6 Not checked
=============

The gate activity runs are zero-delay and say nothing of the gates'
timing. The patched partitions are simulated as synthesized, not placed.
The reset runs of the bench are not run with the twin. The release proof
of the top compares the partitions as boxes, so it stands on the
partition's own proof. The survivors 15 and 105 of ``make mutant-equiv``
no longer apply to the new RTL, and that target was not run.
