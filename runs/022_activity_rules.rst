.. ----------------------------------------------------------------------
.. 022_activity_rules.rst
.. Activity rules, their checks and the draws' survivors
.. ----------------------------------------------------------------------

==========================================================
Runs 083 to 087: activity rules and the draws' survivors
==========================================================

1 Rules
=======

Release 1.2's power figures rest on its enables and clock gates closing
when a unit has no work. The interface specification, section 6.6, now
states when each of them opens and closes, and what the partition's outputs
do outside their bin cycles. The rules were taken from the design of commit
c87b661 (unchanged since), cycle for cycle, and none of them fails on it.

The checkers lie in ``tb/rules``. ``partition_rules`` watches one
partition's pins and holds six rules: bin cycles, bin order, bin command,
bin bus at rest, bin command at rest and moments at rest. In the RTL,
``unit_activity_rules`` holds the FFT's and the moments' enables to their
windows and checks that 421 and 204 of their register bits hold across an
edge that the enable leaves closed, and ``store_word_rules`` holds each of
the 16 record store words to its writes. Each copy samples in mid-cycle,
judges nothing before the first reset, and fails the run with ``$error``
when a rule fails. A report names the rule groups that the design
holds, so that a netlist, where only the partition's pins remain, says so
at the start of each run.

2 Where the rules run
=====================

The rules were first listed in the bench of both levels. The sign-off
refused that bench (run 083):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 16 s
         fail bench/inside: 5 places where the bench reaches inside the design:
         tb/rules/activity_binds.sv:33 bind nabeul_fem_tb, ... :101 bind record_buffer

The sign-off's testbench may not reach inside the design, and the locked
testbench top has no instance to add a checker to, so no rule on the
partition's pins or inside it can be part of the sign-off's runs. The
testbench's own checks see the block's ports, where gating shows nothing by
design. The rules therefore run in ``make activity-rules``
(``scripts/activity_rules.py``), which simulates the unchanged testbench
with the rule files bound in, every one of its nine runs, on these designs:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Design
     - Rule groups
     - Result
   * - RTL
     - all four
     - pass, 9 runs (runs 084, 086, 087)
   * - partition netlist, synthesized (the sign-off's files.synth), in the
       top's RTL
     - partition pins
     - pass, 9 runs (runs 086, 087)
   * - partition netlist, routed, in the top's RTL
     - partition pins
     - pass, 9 runs (runs 086, 087)
   * - top and partition netlists, synthesized
     - partition pins
     - pass, 9 runs (runs 086, 087)
   * - top and partition netlists, routed
     - partition pins
     - pass, 9 runs (runs 086, 087)
   * - the partition's mutated design as the sign-off writes it (run 072),
       mutants 4, 7, 14, 20, 31, 91, 93 and 108, in the sign-off's mutant
       build with the rule files added
     - partition pins
     - 14 fails bin bus at rest in 8 of 9 runs, the others pass (run 085)

The top's mutated design is one flat module, so no partition rule applies
there. Run 085 was made once by hand, from the sign-off's own build command
for the mutant bench with the four rule files appended, and is not part of
``make``.

Each rule was seen to fail. ``make activity-rules-rtl`` runs every RTL
patch in ``tests/cases/activity_faults/faults.txt``, nine runs each, and
requires each to fail exactly the rules listed for it. A list with a wrong
expectation must make the check fail, and does. Run 084 gave:

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Fault
     - Rules failed
     - Runs failed
   * - bin_valid_late
     - bin cycles, bin bus at rest, bin command at rest
     - 9 of 9
   * - bin_index_swapped
     - bin order
     - 9 of 9
   * - bin_slot_inverted
     - bin command
     - 9 of 9
   * - bin_command_early
     - bin command at rest, bin command
     - 9 of 9
   * - fft_gate_early (busy count 8 short)
     - FFT enable
     - 9 of 9
   * - reorder_read_cleared (loaded with the enable low)
     - bin bus at rest, FFT held registers
     - 9 of 9
   * - moment_copy_late
     - moments at rest
     - 9 of 9
   * - fft_phase_free (loaded with the enable low)
     - FFT held registers
     - 9 of 9
   * - moment_count_free (loaded with the enable low)
     - moment held registers
     - 9 of 9
   * - store_word_open (a word gate held open)
     - store word gate
     - 9 of 9
   * - survivor patches 4, 14, 30 and 91 (section 3)
     - moment enable; bin bus at rest and FFT held registers; FFT enable;
       FFT enable
     - 9 of 9 each
   * - survivor patches 15, 19, 93, 105, 108 and the top's 94
     - none
     - 0 of 9 each

The rules cover the partition. The top's gates (cross_power, fit_engine and
the stream input) are held to their RTL twin by ``make gate-activity``
(record 020), which checks every load of a gated register, but their open
cycles in section 6.6 have no checker of their own, and neither has the
record command's gate.

3 Survivors
===========

The draws are those of run 072 (design c87b661), and runs 086 and 087 drew
the same mutants with the same survivors. Patch names in
``tests/cases/mutants`` keep release 1.1's numbers where the survivor is
release 1.1's (record 012). Each survivor is given below with the check
that catches it or the trace of why no legal input shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - No.
     - Change
     - What it changes
     - Answer
   * - 4
     - moment_accumulator.sv:28, bit 3 of busy_count's next value inverted
       (patch tributary_4)
     - The count never rests, so the moments' gate stays open in 8 of 9
       idle cycles. The extra edges reload quad_sum, quad_square and the
       record sums, which the next quad_first overwrites. No pin changes.
     - moment enable (runs 084, 086, 087), inside the unit only
   * - 7
     - real_fft.sv:469, bit 4 of tag_early's next value inverted (patch
       tributary_15)
     - tag_early[4] toggles on every FFT edge after sample_first, and
       tag_middle takes it 16 edges later, where the parity restores it.
       Only two sample_first within 16 cycles would show it, and record_go
       comes at most once in 16 cycles (section 6.2).
     - none; no legal input shows it
   * - 14
     - fft_reorder.sv:59, reverse_even[8] stuck at 0 while the FFT's
       enable is low (patch tributary_14)
     - When the enable reopens at the next record, the split stage takes
       the cleared bit for one edge, and bin_data changes before the
       record's first bin. cross_power reads bins only in bin cycles, so
       the block's ports do not show it.
     - bin bus at rest on the partition's pins (runs 084 to 087) and FFT
       held registers in the RTL; not in the sign-off's bench
   * - 20
     - moment_accumulator.sv:50, flags_go[2] inverted at its output (patch
       tributary_19)
     - The power flag toggles on every cycle after record_go, and
       flags_record takes it two cycles after record_go, which is always
       the right value. Only two record_go within two cycles would show it.
     - none; no legal input shows it
   * - 31
     - real_fft.sv:43, ``busy_count != '0`` stuck at 0 in the count (patch
       tributary_30)
     - The count never runs out after the first record, so the FFT's gate
       never closes again. Every register reloads from inputs that hold
       while no record runs, so no pin changes.
     - FFT enable (runs 084, 086, 087), inside the unit only; make gate-activity
       (record 020)
   * - 91 (control)
     - real_fft.sv:52, ``busy_count != '0`` stuck at 1 in enable_q (patch
       tributary_91)
     - The FFT's enable never closes, as for 31, from reset on.
     - FFT enable (runs 084, 086, 087); make gate-activity (record 020)
   * - 93 (control)
     - fft_reorder.sv:59, reverse_odd loaded with the enable low (patch
       tributary_93)
     - The register reloads the entry at a read address that holds while
       the enable is low, so it keeps its value.
     - none; no legal input shows it
   * - 108 (control)
     - fft_split.sv:47, u_split_odd.odd_im loaded with the enable low (patch
       tributary_108, which changes both split lanes)
     - The register reloads a sum of forward and reverse, which hold while
       the enable is low.
     - none; no legal input shows it
   * - 8 (top)
     - fit_multiplier.sv:69, case item ``3'd1`` read as ``3'd0`` (patch
       nabeul_fem_7)
     - As release 1.1's 7 (record 012): the fit starts multiplies of 2 to
       5 digits only, so the misaligned product of one digit is never used.
     - none; no legal input shows it
   * - 26 (top)
     - clock_reset.sv:200, soft_transform_early inverted (patch
       nabeul_fem_26)
     - In zero-delay order the two inversions cancel and no output changes.
       With the crossing to soft_transform_half in the order that hold
       timing gives it, the partitions stay in reset (record 018).
     - none in zero-delay simulation; replayed in record 018
   * - 93 (top, control)
     - fit_engine.sv:479, take stuck at 1 for dc_sum (patch nabeul_fem_92)
     - As release 1.1's 92 (record 012): dc_sum reloads in idle, and the
       next take reloads it before any word of the next report.
     - none; no legal input shows it
   * - 94 (top, control)
     - fft_twiddle.sv:94, u_tributary_yi's u_twiddle_bottom.product_im
       loaded with the enable low (patch nabeul_fem_94, which changes every
       twiddle)
     - The product is recomputed from stage registers that hold while the
       enable is low, so it keeps its value.
     - none; no legal input shows it

Only 14 changes a pin of the partition, and only outside bin cycles. No
survivor changes a port of the block in the order that the sign-off
simulates. The sign-off's draw of the partition therefore stays at 25 of
30 caught, with 26 needed, and 17 of 20 in control logic (14 needed). The
draw, its seed and the design are unchanged.

4 Result
========

.. code-block:: text

   activity rules: PASS (1 designs, 20 faults as listed)                       run 084
   activity rules: FAIL (1 faults, first: store_word_open: rules failed:
                   store word gate, expected none), as expected                 run 084
   activity rules: PASS (5 designs, 0 faults as listed)                       run 087

In about one run of nine on the RTL the simulator notes one of its own
known faults at fit_engine.sv:258 (an always_comb block and a late table
result), under which values may differ from run to run, and names a setting
that avoids it. The setting was not tried. The results of runs 084, 086 and
087 were the same in every run and fault.

Not done: a check of the rules in the sign-off's own runs (refused, section
2); checkers for the open cycles of the top's gates and of the record
command's gate; the rules at two FFT lanes, where the partition checker
takes its lane count from its own parameter and no run sets it.
