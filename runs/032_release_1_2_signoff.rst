.. ----------------------------------------------------------------------
.. 032_release_1_2_signoff.rst
.. Release 1.2 signed off with the partition's testbench
.. ----------------------------------------------------------------------

=========================================================
Runs 103 to 107: release 1.2 signed off at both levels
=========================================================

1 Cause
=======

Release 1.2 (design of commit c87b661) met every target, but the
partition's mutant draw stayed open at 25 of 30 (record 022), so neither
level was signed off. The partition now has a testbench of its own
(records 026 and 027), and this record gives the sign-off of release 1.2
with it. The design, the layout scripts, the draw and its seed are
unchanged.

2 Runs
======

The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Run
     - Commit
     - What
   * - 103
     - f9efe56
     - ``make signoff`` from a fresh clone with ``build/`` empty, before the
       record was renewed and the testbench was strengthened: every check
       of both levels passed but the partition's record, which the new
       bench's figures moved (bench_cycles new; bench_fft_lanes and
       bench_record_cycles no longer printed), and the top's levels, which
       follow it. Every project check passed. Exit 2 after 2,595 s.
   * - 104
     - 7fcbab0
     - ``signoff run --record`` at both levels on the layouts of run 103
       with the strengthened testbench: SIGNOFF PASS at both levels
   * - 105
     - 6469b74
     - ``make signoff`` from a fresh clone with ``build/`` empty
   * - 106
     - 6469b74
     - ``signoff run --release`` at both levels on the build of run 105
   * - 107
     - 6469b74
     - ``.ci/run`` on a fresh clone with an empty HOME

3 Results
=========

Commit 6469b74 was cloned afresh into an empty ``build/``. ``make
signoff`` ended with exit 0 after 3,243 s (54 minutes, while the test
command ran beside it for 18 of them). Its sign-off lines were:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 498 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   draw all      caught 25 of 30 before, 26 of 30 after
   draw control  caught 17 of 20 before, 17 of 20 after
   compare_mutants: PASS (every mutant caught before is caught after)

Every project check of ``make signoff`` passed, the partition testbench's
file and fault checks among them. The synthesized netlists, DEF, SPEF,
routed netlists and GDS of both levels are equal byte for byte to those of
run 087, so the clock phase assertions' flag and the scheduler's corrected
comment changed no netlist. The main figures are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 087
     - Run 105
   * - Partition mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Partition lines and branches
     - 95.9%, 93.3%
     - 95.8%, 93.3%
   * - Top mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Top lines and branches
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - Partition power, TT
     - 4.112 mW
     - 4.116 mW
   * - Block power, TT
     - 37.805 mW
     - 37.822 mW
   * - Verdicts
     - OPEN, OPEN
     - PASS, PASS

The release bars (run 106) gave:

.. code-block:: text

   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Power
=======

The partition's sign-off power now comes from its own testbench's
workload run, which replays the XI copy's pins of the top's workload run
over its whole length (18,682 clk_fast cycles), with fresh idle tap words.
``make power-workload-tributary`` runs the top's workload with the routed
partition in the XI place and times the same table, so both figures come
from one build. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure, TT
     - Top's run (XI)
     - Own testbench
   * - Partition power_mw
     - 4.112 mW
     - 4.116 mW
   * - Block power_mw (four partitions at the partition's figure, the top's
       own logic, four banks at 2 mW)
     - 37.805 mW (release 1.2, run 065)
     - 37.822 mW

The difference is 0.1%. The replay holds the top's record, reset and write
cycles, but its idle tap words are drawn anew, and its clk_half runs while
both partition resets are low at the start, where the top's divider is
still stopped. The block stays within 41.6 mW.

5 Survivors
===========

The partition's draw is that of release 1.2, mutant by mutant, and only 14
changed verdict (``make partition-mutants``). Each survivor is given below,
with its trace in record 022.

- 4: the moments' busy count never rests, so their gate stays open; the
  extra loads are overwritten before use. Gating only.
- 7: tag_early[4] toggles and is restored 16 edges later; only two
  record_go within 16 cycles would show it, which section 6.2 forbids.
- 20: flags_go[2] toggles and holds the right value at its only read; only
  two record_go within two cycles would show it.
- 31 and 91 (control): the FFT's busy count or enable never closes its
  gate. Gating only; the activity rules and ``make gate-activity`` refuse
  both.
- 93 and 108 (control): a register reloads with the enable low from inputs
  that hold while idle, so it keeps its value.

The top's survivors are 8 and 26, and 93 and 94 in control logic, as in
record 022.

6 Not checked
=============

- The window sums across a partition reset (the specification requires
  record_first on the first record after a reset).
- scan_out in the partition's testbench; the scan shift simulation covers
  the chains.
- Outputs in the three clk_half cycles in which a partition reset takes
  effect.
