.. ----------------------------------------------------------------------
.. 007_nabeul_fem_signoff.rst
.. Whole sign-off of the top
.. ----------------------------------------------------------------------

==================================
Run 019: top passes its sign-off
==================================

The top of run 017 (the layout that run 018 judged) was signed off whole with
``signoff run signoff/nabeul_fem.toml --record`` at commit 082cfbe, after the
pending rows that covered no failure were removed. The record check writes
the run's figures to ``runs/signoff.csv`` instead of comparing them, and is
not applicable in this run; every other check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  bench        12 of 12 items passed, 111 s
   PASS  crossings    3 of 3 items passed, 126 s
   PASS  macros       11 of 11 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  gatesim      16 of 16 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  power        3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 664 s
   PASS  constrained  19 of 19 items passed, 664 s
   PASS  exceptions   3 of 3 items passed, 664 s
   PASS  sdc          21 of 21 items passed, 667 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nabeul_fem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are in the following table.

=========================  ==================
Figure                     Value
=========================  ==================
Setup slack                +12.1 ps
Hold slack                 +12.9 ps
Synthesized cells          17,925
Die                        178.36 x 310.23 um
Cell area                  3,698 um2
Power at the workload      45.7 mW (four partitions at 6.09 mW each included)
=========================  ==================

The power and drop of the banks rest on the generated bank views and the
specification's 2 mW a bank, so they are estimates. The sign-off command
times the top with the partition's views. The project's own flat timing,
crossing report and insertion script, which it does not make, still miss
(``006_flat_reports.rst``), so the design is not signed off as a whole.
