.. ----------------------------------------------------------------------
.. 005_tributary_signoff.rst
.. Whole sign-off of the partition
.. ----------------------------------------------------------------------

==================================
Run 014: partition signed off
==================================

The routed partition of run 006 was signed off whole with ``signoff run
signoff/tributary.toml`` at commit a73d948, after the pending list was
cleared of the rows that no longer covered a failure. An earlier whole run on
the same layout failed only the record check, because the figures of the
bench were missing from ``runs/signoff.csv``; ``signoff run --only bench
--record`` wrote them, and the run below was the next one.

The verdict lines of the run are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 141 s
   PASS  equiv        5 of 5 items passed, 155 s
   PASS  bench        12 of 12 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  corners      11 of 11 items passed, 201 s
   PASS  slack        30 of 30 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  constrained  19 of 19 items passed, 505 s
   PASS  clocks       13 of 13 items passed, 505 s
   PASS  sdc          21 of 21 items passed, 505 s
   PASS  gatesim      16 of 16 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  drc          3 of 3 items passed, 728 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  rtl          6 of 6 items passed, 816 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tributary: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The main figures are in the following table.

=========================  ==================
Figure                     Value
=========================  ==================
Setup slack                +39.9 ps
Hold slack                 +15.2 ps
Synthesized cells          23,271
Die                        126.90 x 63.45 um
Cell area                  4,119 um2
Power at the workload      6.09 mW
=========================  ==================

The partition's figures are judged at its own level with its own port
budgets. Flat timing through the top, the crossing report and the insertion
targets are judged with the top and are not part of this verdict.
