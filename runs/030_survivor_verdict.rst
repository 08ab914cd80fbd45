.. ----------------------------------------------------------------------
.. 030_survivor_verdict.rst
.. The proof's verdict required by the survivor replay, run 098
.. ----------------------------------------------------------------------

============================================================
Run 098: the proof's verdict required by the survivor replay
============================================================

1 Cause
=======

``make survivor-replay`` replays the counterexample of survivor 26's boxed
proof, which record 018 gives as NOT-EQUIVALENT at
u_tributary_xi.rst_half_n in frame 34. The replay printed the verdict of
the proof's report but required none: it replayed whatever trace it found
beside the report. The proof job empties its folder first, so a stale
trace is unlikely, but a trace beside a report of any other verdict would
still have been replayed as survivor 26's.

2 Fix
=====

``scripts/survivor_replay.py`` takes ``--verdict``, the verdict that the
proof must have given. It reads the report before the trace, and a report
with any other verdict ends the replay as "cannot run" (exit 2) before any
simulation. The Makefile passes the checker's difference verdict, which is
kept with the tools (``EQUIV_DIFFERENCE`` in ``tools/tools.mk``).

``make check-survivor-verdict`` runs the replay on a saved report of the
same proof that ran out of budget (``tools/log_faults/proof_budget.json``,
the proof of survivor 26 at a budget of 5 s, verdict INCONCLUSIVE, exit 2,
no trace). It passes only on exit 2 with the verdict named in the output.
``make survivor-replay`` runs it first.

3 Results
=========

The results are given in the following table, on commit ede9f50.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make check-survivor-verdict``
     - refused: "the proof ended INCONCLUSIVE, not NOT-EQUIVALENT (no
       answer within the budget: the wall budget ran out)"; exit 0
   * - the same with the INCONCLUSIVE verdict required
       (``EQUIV_DIFFERENCE=INCONCLUSIVE``)
     - not refused, the replay stops later on the missing trace; the
       target fails with "a proof with another verdict not refused"
   * - ``make survivor-replay``
     - the check above first, then the proof again (NOT-EQUIVALENT at
       u_tributary_xi.rst_half_n in frame 34, as in record 018), the
       planted fault seen, and the replay at starts x, 1, 2 and 3: SEEN,
       as in record 018; 2 min 2 s

.. code-block:: text

   survivor_replay nabeul_fem_26: FAIL (cannot run: the proof ended INCONCLUSIVE, not NOT-EQUIVALENT
       (no answer within the budget: the wall budget ran out))
   survivor replay: a proof with another verdict refused as expected

4 Not checked
=============

A report with the verdict EQUIVALENT was not made: the survivor's proof
cannot give it, and the check compares the verdict word alone. The one
absolute path in the saved report (the bank's Liberty) was made relative.
``make survivor-replay`` still ends with exit 1, because the replay
reports SEEN, the result that record 018 states, with exit 1. The target
requires the proof's verdict but not the replay's SEEN.
