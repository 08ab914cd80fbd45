.. ----------------------------------------------------------------------
.. 031_stage_messages.rst
.. Summary lines of the synthesis and route logs, run 099
.. ----------------------------------------------------------------------

======================================================
Run 099: summary lines of the synthesis and route logs
======================================================

1 Cause
=======

After synthesis, global route and detailed route the Makefile printed lines
of the tool's log, chosen by the tools' own message codes (two of synthesis,
one of global route and one of the router). Those codes are the tools' own
messages, which belong with the tools, and the Makefile was the only file
outside ``tools/`` that held them.

2 Fix
=====

``tools/stage_messages.sh STAGE LOG`` holds the codes and prints the same
lines for the stages ``synth``, ``global_route`` and ``detail_route``,
with the same number of last matches. Under ``pipefail`` a log that holds
none of them still fails the stage, as the Makefile's grep did, and an
unknown stage or a missing log fails too. ``STAGE_MESSAGES`` in
``tools/tools.mk`` names the script, and the three stage rules call it.
No line of the Makefile now names a tool's message code.

3 Results
=========

On the saved logs of the clean build of run 087, the script printed the
same lines as the three former grep commands, byte for byte, for both
levels and all three stages. Synthesis of the partition was run again
through the Makefile on commit 3e3a724, printed its four lines as before
and wrote a netlist equal to run 087's. The script's exit codes on saved and cut logs are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Log
     - Exit
     - Printed
   * - run 087, synthesis of either level
     - 0
     - the four summary notes (gates, fanout, cells and clock, latest path)
   * - run 087, global route of either level
     - 0
     - the two congestion report headings
   * - run 087, detailed route of either level
     - 0
     - the two antenna counts
   * - the partition's synthesis log cut after two lines
     - 1
     - nothing, the stage fails
   * - the partition's global route log without the matched lines
     - 1
     - nothing, the stage fails
   * - a missing log
     - 2
     - the reader's error, the stage fails

4 Open
======

The lines moved unchanged, and two of the patterns print little. The
global route pattern matches the heading of the congestion report but not
the overflow lines, which hold a capital letter, and the last two matches
of the router's pattern are the antenna counts, not the router's last
violation count (186 in the partition). Both
can be mended in ``tools/stage_messages.sh`` alone.
