.. ----------------------------------------------------------------------
.. 025_log_parsing.rst
.. Tool log checks of the project's scripts, runs 080 to 082
.. ----------------------------------------------------------------------

=====================================
Runs 080 to 082: reading of tool logs
=====================================

1 Cause
=======

Several scripts judged a simulator or timer run by searching its log for
the word "error" in any case and any place (``"rror" in line`` in the
timing and hand-off sessions). Such a search fails a run whose note happens
to hold the word, and passes one that the tool ended in its own words: a
fatal message of the simulator holds no "error", a session of the timer
that caught an error still writes its done marker, and nothing required the
log to reach its end. The two-lane bench passed a log with a failed
assertion wherever the exit code was 0, and the survivor replay and the
gate activity run took no notice of the simulator's exit code in their
testbench cases. The hand-off read-back counted any line holding
"Warning" or "Error".

2 Fix
=====

The message formats of both tools are now kept in ``tools/``, one name and
one Python regular expression a line: ``tools/simulator_messages.txt``
(run-time errors, fatal messages and failed assertions, and errors of the
build) and ``tools/timer_messages.txt`` (the timer's own warnings and
errors, and the Tcl error that ends a script). ``scripts/tool_logs.py``
reads them, and every script that reads a log passes a run only when all of
these hold:

- the tool exited with 0;
- no line matches the tool's error patterns;
- the log holds the closing line of the script's own harness or session.

The closing lines are the harnesses' own (``SHIFT DONE``, ``RESET TRACE
DONE``, ``DIVIDER COPIES DONE``, ``SURVIVOR REPLAY DONE``, ``BENCH PASS``
with the gate monitors' and twin's reports) and a new last line of each
timer session (``flat_timing: tables written to``, ``estimate_parasitics:
written to``, ``handoff_sdc: tables written to``, ``check_handoff: tables
written to``, and the power session's existing ``power_activity: written
to``). Where a harness closes with a count, the count is checked too (shift
cycles, replay frames, divider mismatches). A failed run gives a FAIL line
that quotes the tool's own message or names the missing line. The
read-back lists the timer's errors as misses of the file, since reading a
faulty file must give them, and its warnings are only the timer's
``[WARNING ...]`` lines.

Each judging function takes a log's text and an exit code.
``scripts/check_log.py`` runs one of them on a saved log, and ``make
check-log-faults`` runs every case of ``tools/log_faults/cases.txt``
(43 cases on 33 logs, 13 functions): each good log must pass, and each bad
one must end with exit 1 through the Makefile's ``expect_fault``. The
target takes a few seconds and needs no build, so it is added to ``make
ci`` and ``make signoff``.

3 Results
=========

The table below gives each function, the log it reads, the lines it now
matches, the bad logs it was seen to fail on in ``make check-log-faults``,
and the result of the script's own make target on the build of commit
95c1529 with these changes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 24 20

   * - Script
     - Log
     - Lines matched
     - Refused
     - Normal run
   * - scan_shift
     - simulation.log of the shift harness
     - ``SHIFT DONE N cycles`` (N equal to the stimulus), simulator errors
     - cut before the closing line; R4 errors; exit 1
     - ``make scan-shift``: PASS at both levels
   * - reset_xcheck
     - simulation.log of the reset harness
     - ``RESET TRACE DONE``, simulator errors
     - failed assertions; empty log; a build error with exit 1
     - ``make reset-xcheck``: PASS, netlist and RTL of both levels
   * - divider_copies
     - start_S.log of each start
     - ``DIVIDER COPIES DONE checked C shift S mismatches M``, simulator errors
     - cut after START; R20 errors
     - ``make divider-copies``: PASS, 575 cycles from X and 4 seeds
   * - survivor_replay
     - each replay's log, each testbench case's log
     - ``SURVIVOR REPLAY DONE frames F`` (F equal to the frames driven);
       ``BENCH PASS`` or ``BENCH FAIL``, simulator errors, exit code
     - failed assertions; empty log; and, as a testbench case, BENCH FAIL,
       a failed assertion under BENCH PASS, a build error
     - ``make survivor-replay``: cannot run (exit 2) at seed 2, see below
   * - bench_lanes
     - each run's log
     - ``BENCH PASS``, the FIGURE lines, simulator errors
     - no verdict and no figures; a failed assertion under BENCH PASS
     - ``make bench-lanes2``: PASS, 9 runs
   * - gate_activity
     - each case's log
     - ``GATE``, ``WORD`` and ``TWIN compared`` lines, ``BENCH PASS``,
       simulator errors (the first gate or store word finding leads)
     - cut before the twin's line and the verdict; exit 1
     - ``make gate-activity``: PASS, and all 7 planted faults refused
   * - power_activity
     - simulation.log and power.log
     - ``BENCH PASS``, simulator errors; ``power_activity: written to``,
       timer errors
     - BENCH FAIL; empty log; session cut short; a timer error
     - ``make power-idle-tributary``: PASS, 1.262 mW
   * - flat_session
     - each flat session's log and each wire estimate's log
     - ``flat_timing: tables written to``, ``estimate_parasitics: written
       to``, timer errors
     - cut short; an error that the session survived; the corrupted SPEF's
       session with exit 1; exit 1
     - ``flat-timing``, ``crossing-report``, ``clock-insertion``: PASS,
       reports equal to those before the change
   * - handoff_sdc
     - each writer session's log
     - ``handoff_sdc: tables written to``, timer errors
     - cut short; a timer error
     - four hand-off files written
   * - check_handoff
     - each read-back session's log
     - ``check_handoff: tables written to``, timer errors and warnings
     - the misspelt pin's session; exit 1
     - ``make check-handoff``: 6 of 6 pass at each level, both planted
       faults refused

``make check-sim-faults`` (57 s), ``make check-report-scripts`` (16 s),
``make check-power-faults`` and ``make power-signoff-tributary`` (4.127 mW)
passed as before. On the misspelt pin the read-back now names the timer's
own message:

.. code-block:: text

   check handoff: tributary.func.pin.sdc at SS: FAIL 1 timer errors: [ERROR STA-0130] set_input_delay: -reference_pin names nothing.

A wire estimate was run once on the top's global route
(``--stage nabeul_fem=grt``, func at SS). Its session passed the log check,
and the timing of that stage missed by 1.6 ps of setup and 10.5 ps of hold
on clk_fast, before the detailed route's repair.

4 Survivor replay
=================

``make survivor-replay`` first ran the proof of survivor 26 again, since
the build held no trace of it (NOT-EQUIVALENT at frame 34, as in record
018). The planted fault was seen. The replay then stopped at seed 2 of the
zero-delay original, whose random start trips the phase assertions of
clock_reset at time 0, before any reset:

.. code-block:: text

   survivor_replay nabeul_fem_26: FAIL (cannot run: zero-delay_original_2: simulator error: [ProcAssertFail]
       concurrent assertion failed, see build/sim/survivor_replay/zero-delay_original_2.log)

The simulator exits 1 on that run, so the earlier check stopped there too.
The assertions postdate record 018. With starts x, 1 and 3 the replay gives
record 018's result: every top output equal in all 2,035 frames, and the
testbench fails on the hold-timed mutant in all nine cases (SEEN, 31 s).

5 Not checked
=============

The top's power runs need the top's sign-off folder, which this build does
not hold, so ``make power-report`` was run for the partition alone. The
option errors of the simulator have a pattern but no saved case. The
equivalence checker's report, which the survivor replay prints, is not held
to its verdict, and the Makefile's synthesis, route and proof targets still
print lines of their logs by the tools' message codes and judge the tools
by exit code alone.
