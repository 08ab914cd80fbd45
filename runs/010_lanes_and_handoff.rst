.. ----------------------------------------------------------------------
.. 010_lanes_and_handoff.rst
.. Two-lane build and stand-alone hand-off constraints
.. ----------------------------------------------------------------------

===================================================
Two-lane build and stand-alone hand-off constraints
===================================================

1 P = 2
=======

The top was made generic in its FFT lane count (commit 01b4bf0), because the
two-lane bench could not run with the four-lane cross_power and record
scheduler. At P = 4 the new RTL synthesizes to a netlist byte-identical to
the one before, and the equivalence checker proved the two RTLs equal in both
directions at the top, with the partitions as boxes compared at their pins.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... scan_en=0; golden_x: dont_care; boxes, compared at their pins alone: 8

The top's reference gives x where the packet port reads past the end of an
array, so the job lets such an x take any value. Without that the same proof
of the unchanged RTL against its own netlist ends with no answer. A mutant
that drops one bit from the saturation flag was refused.

Every bench run passed at both lane counts in the simulator, and the
sign-off bench passed at P = 4. The workload at P = 2 printed the figures of
the two-lane build.

.. code-block:: text

   FIGURE elaborated_fft_lanes 2 2 2 2 2 2 2
   note: record-start intervals from record 2 to 255: 64 to 64 clk_fast cycles
   FIGURE record_cycles 32.000
   FIGURE fft_lanes 2
   BENCH PASS

``make bench-lanes2`` passes (8 runs) and failed on a planted inversion of
the bin parity in every run. A lane count of 3 is refused at elaboration,
since three lanes do not divide a 64-sample record. The cell counts at both
lane counts are in the plan, section 12.

2 Hand-off constraints
======================

``make handoff`` on the layouts of runs 020 and 027 wrote the stand-alone
constraints of each level and mode and read each back in a fresh session on
the final netlist and parasitics, one corner a session. Every file read back
with no unmatched name and no unconstrained endpoint, and with the slack of
the committed constraints. Excerpts of the read-back follow.

.. code-block:: text

   check handoff: nabeul_fem.func.sdc at FF: pass, 3 clocks, 7397 constrained endpoints, 0 unmatched names,
       0 unconstrained endpoints; worst setup 143.6 ps, hold 11.6 ps, within 0.00 ps of the committed constraints'
   check handoff: nabeul_fem.shift.sdc at SS: pass, 1 clocks, 7386 constrained endpoints, 0 unmatched names,
       0 unconstrained endpoints; worst setup 725.2 ps, hold 33.0 ps, within 0.00 ps of the committed constraints'
   check handoff: nabeul_fem: 6 passed, 0 failed
   check handoff: nabeul_fem: misspelt pin and dropped clock refused as expected

The partition's files read back alike (2 clocks and 10,414 constrained
endpoints in func). Each port delay counts from one reference register, the
one nearest its clock's mean at every corner. In the partition's shift mode,
where scan_clk reaches its registers in two groups, no register lies near
the mean, and the chosen one is 9.7 to 15.6 ps off it, so hold on the shift
port paths reads 20.2 ps at FF with the hand-off file against 0.9 ps with the
sign-off's own reference. That is listed as a weakness of one reference
register per mode.
