.. ----------------------------------------------------------------------
.. 012_mutant_survivors.rst
.. Survivors of the mutant draw, traced to their behaviour
.. ----------------------------------------------------------------------

==========================================
Run 037: survivors of the mutant draw
==========================================

1 Survivors
===========

The clean build (run 030) left six survivors of the partition's draw and two
of the top's. Each was traced from its place in the RTL to what it changes,
then run against a new bench case and put to the equivalence checker at the
top's ports. The partition is tested where it stands in the top, so the
top's ports are the ports that count for both draws.

The mutants were repeated by hand in ``tests/cases/mutants/*.patch``, one
patch each, and the patched RTL passed every bench run as the sign-off's
mutated netlist did, which confirms that the patches match the draw.

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 12 18

   * - No.
     - Place and change
     - What it changes
     - Verdict before, after
     - Answer
   * - 4
     - moment_accumulator.sv:30, bit 3 of busy_count's next value inverted
       on every path
     - The count runs 8, 15, 6, 13 and so on and never rests at 0, so the
       moments gate stays open in 8 of every 9 idle cycles from reset on.
       The extra edges load only quad_sum, quad_square and the running
       record sums, which the next quad_first overwrites.
     - survived, survived
     - power only; refused by ``make gate-activity`` (run 038), no proof
   * - 15
     - real_fft.sv:447, bit 4 of tag_early's next value inverted
     - tag_early[4] (record_last) is stored inverted at sample_first and
       toggles on every FFT edge after it. tag_middle takes it exactly 16
       edges later with the gate open throughout, so the parity restores
       the right value. Only a second sample_first within 16 cycles would
       show it, and record_go comes at most once every 16 clk_half cycles.
     - survived, survived
     - no port-level run; proof not finished
   * - 19
     - moment_accumulator.sv:57, flags_go[2] inverted at its output
     - record_power is seen inverted and, through the hold path, toggles on
       every clk_half cycle after record_go. flags_record takes it two
       cycles after record_go, which is always the right value. Only two
       record_go within two cycles would show it.
     - survived, survived
     - no port-level run; proof not finished
   * - 30
     - real_fft.sv:45, ``busy_count != '0`` stuck at 0 in the count
     - The count never decrements after the first record, so the FFT gate
       never closes again. The idle edges change bin_data while bin_valid
       is low, which cross_power never reads.
     - survived, survived
     - power only; refused by ``make gate-activity``, no proof
   * - 91
     - real_fft.sv:52, ``busy_count != '0`` stuck at 1 in enable_q
     - The FFT gate never closes, as for 30, from reset on.
     - survived, survived
     - power only; refused by ``make gate-activity``, no proof
   * - 105
     - moment_accumulator.sv:104, collecting inverted in the hold branch
     - After a record, collecting rises again on the next gated edge and
       quad_count counts on from 0. A false quad_last needs 16 more gated
       edges with no sample_first, but the gate closes 31 cycles after
       record_go with quad_count at 13, and the next record_go reopens it
       one edge before sample_first, at 14.
     - survived, survived
     - no port-level run; refused by ``make gate-activity`` on an internal
       net, no proof
   * - 7 (top)
     - fit_multiplier.sv:69, case item ``3'd1`` read as ``3'd0``
     - The product is misaligned only for a multiply of one digit (or of
       none). The fit starts multiplies of 2, 3, 4 and 5 digits only
       (fit_sums 2 and 3, the line fit 3 and 4, the pair product 5), and
       ``used`` is loaded from these alone.
     - survived, survived
     - no port-level run; proof not finished
   * - 92 (top)
     - fit_engine.sv:479, take stuck at 1 for dc_sum
     - dc_sum reloads the moments on every gated edge in STATE_IDLE. Apart
       from the take, such edges come only with report_taken, after the
       last word of the report, and in reset, where result_valid falls at
       the same edge. The next take reloads dc_sum before any word of the
       next report is sent.
     - survived, survived
     - no port-level run; proof not finished

The divider copy of release 1.1 added one register of the top that the
draw reaches, and the top's draw in the build of run 036 left a third
survivor:

.. list-table::
   :header-rows: 1
   :widths: 6 24 40 12 18

   * - No.
     - Place and change
     - What it changes
     - Verdict before, after
     - Answer
   * - 26 (top)
     - clock_reset.sv:200, soft_transform_early inverted at its output,
       hold path included
     - Outside its load cycles the register now toggles, and its readers
       see the complement; soft_transform_half samples it one clk_fast
       cycle after each load, where the two inversions cancel, so after the
       first load it carries the same value a clk_half cycle later as the
       design. Before the first load it differs only while the clk_half
       reset synchronizers still hold the transform in reset.
     - new, survived
     - no port-level run; the proof with the partitions as boxes found a
       difference on the partitions' rst_half_n pins, not replayed and not
       decided at the top's ports

The patch ``tests/cases/mutants/nabeul_fem_26.patch`` repeats it and survives
all runs of the top's bench, like the draw's mutated netlist.

2 Bench case gaps
=================

The bench had no run in which record-starts come at every spacing between
the FFT rate and past the partitions' gate hold. ``gaps`` (``tb/gen_cases.py``)
sends 60 records in windows of five, the DSP waiting 24 + i clk_fast cycles
after record-start i, so that the gates of both partition units close and
reopen at every phase of a record. It passes on the design, every report
checked against the model, and is now the ninth run of both benches. It
caught none of the eight survivors, run on the sign-off's mutated netlists
(``+signoff_mutant=N``) and again in the sign-off runs below, as the
analysis above expects. The same case, with ``idle``, also gives the gate
counts of run 038.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 103 s       (tributary, nine runs)
   PASS  mutants      2 of 2 items passed, 449 s
         note: survivor 4, 15, 19, 30, 91, 105 as before
   PASS  bench        13 of 13 items passed, 141 s       (nabeul_fem, nine runs)
   PASS  mutants      2 of 2 items passed, 1522 s
         note: survivor 7 (all), survivor 92 (control) as before

The nine runs simulate in under a second together (rtl_simulation_s 0.81 s
at the partition), within the 40 s that the sign-off allows for one level;
the rest of each bench figure is the build on one core (``-j 1``), as are
the longer mutant times.

3 Proofs at the ports
=====================

``make mutant-equiv`` proves each patch against the original RTL with
``tools/equiv_mutant.sh``: the reference is the original RTL, the candidate
the patched RTL through the project's synthesis script, with free registers
judged from the end of a reset of eight cycles, scan_en and scan_mode held
at 0 and a wall budget (``EQUIV_BUDGET_S``, 600 s by default).

At the partition's own ports the proof of 105 ended NOT-EQUIVALENT at
moment_dc[10] in frame 236, with record_go held high for many clk_half
cycles and clk_half free against clk_fast. Neither happens under the top
(section 6.2 of the interface), so the partition's ports are not where these
survivors can be judged, and every proof is run at the top's ports.

The attempts so far are given in the following table. None ended with an
answer, and an undecided proof is no pass.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Survivor
     - Scope
     - Budget
     - Result
   * - 105
     - partition ports, partition as RTL
     - 300 s
     - NOT-EQUIVALENT (exit 1), record_go held high, out of the top's reach
   * - 7
     - top ports, partitions flat as RTL (110,261 cells)
     - 900 s
     - INCONCLUSIVE (exit 2) at 819 s, 95,809 compare points open
   * - 7
     - top ports, partitions as boxes (18,405 cells)
     - 300 s
     - INCONCLUSIVE (exit 2) at 272 s, 14,035 compare points open
   * - 92
     - top ports, partitions as boxes
     - 300 s
     - INCONCLUSIVE (exit 2), 104 compare points open
   * - 92
     - top ports, partitions as boxes
     - 1,200 s
     - INCONCLUSIVE (exit 2) at 848 s, the same 104 compare points open
   * - 26
     - top ports, partitions as boxes, whose input pins count as outputs
     - 600 s
     - NOT-EQUIVALENT (exit 1) at 65 s, on u_tributary_xi.rst_half_n; the
       counterexample was not replayed, and with the partitions flat the
       proof was not run

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 819 s;
   no-proof no relation between the registers was found

The partition survivors 4, 15, 19, 30, 91 and 105 were not run at the top:
with the partitions flat the top's proof of 7, whose change is the smaller,
found no relation between the registers in 900 s, and these change register
contents in every partition.

4 Commands
==========

.. code-block:: text

   python3 tb/gen_cases.py gaps idle
   signoff run signoff/tributary.toml --only bench,mutants -j 1 --out /var/cache/nabeul_hbench/so_tributary
   signoff run signoff/nabeul_fem.toml --only bench,mutants -j 1 --out /var/cache/nabeul_hbench/so_nabeul_fem
   make mutant-equiv-tributary PATCH=tests/cases/mutants/tributary_105.patch THREADS=3
   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_7.patch THREADS=3 EQUIV_BUDGET_S=900
   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_92.patch THREADS=3 EQUIV_BUDGET_S=300
   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_7.patch THREADS=3 EQUIV_BUDGET_S=300
   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_92.patch THREADS=3 EQUIV_BUDGET_S=1200
   make mutant-equiv-nabeul_fem PATCH=tests/cases/mutants/nabeul_fem_26.patch
   make gate-activity

5 Open
======

No survivor was caught by a port-level run and none is proved, so all eight
stay survivors of the sign-off's draw, which still passes its bars (26 of 30
and 18 of 20 in the partition, 29 of 30 and 19 of 20 at the top before the
divider copy; with it the top's draw leaves 7, 26 and 92, 28 of 30 and 19 of
20). Survivor 26 is listed with them; the bench lacks a run that checks the
transform's clk_half reset at the cycle level after a start from an
arbitrary state. Survivors
4, 30 and 91 waste clock power alone and 105 holds collecting high with its
gate closed; ``make gate-activity`` refuses all four, outside the sign-off
bench.

What the bench lacks for each of the others is a stimulus that the design
cannot receive through the top: a second record_go within 16 clk_half cycles
(15) or within two (19), a multiply of one digit (7), or a read of the fit's
DC words between the release of a report and the next take (92). Their
proofs at the top's ports stay open. A longer budget for the boxed top, or a
proof of the partition with its record commands constrained as the interface
states them (section 6.2), are the next attempts.

A later replay of survivor 26's counterexample (record 018) shows that the
judgement above holds only in zero-delay order. With the crossing from
soft_transform_early to soft_transform_half in the order that hold timing
gives it, the mutant holds the partitions' clk_half logic in reset and the
bench fails every case.
