.. ----------------------------------------------------------------------
.. 034_stage_stamps.rst
.. Content stamps of the layout stages, runs 118 to 120
.. ----------------------------------------------------------------------

=====================================================
Runs 118 to 120: content stamps of the layout stages
=====================================================

1 Cause
=======

``build/`` is kept between sessions while the checkout is laid anew, so
every source file was newer than every output, and make redid every stage
of both levels. On a new clone of commit e1d9172 beside a kept partition
build, ``make -n final-tributary`` listed both syntheses, the gate
exclusions, the plan, floorplan, placement, clock tree, global route,
detailed route, final layout and GDS. A setting given on make's command
line, such as a level's margin, redid nothing, because only the dates of
files were compared.

2 Fix
=====

Each stage depends on a stamp, ``build/LEVEL/stamps/STAGE.hash``, and on
the earlier stages' outputs in ``build/``. The stamp holds the sha256 of
every source file that the stage reads and the value of every setting that
its recipe and scripts read (``scripts/stage_stamp.py``). The stamp's rule
runs on every call but writes the file only when its content changes, and
make reads the stamp's date again after the rule, so an unchanged stamp
leaves the stage alone. The stamps cover both syntheses, the gate
exclusions and every layout stage of both levels, the partition's views,
the top's views and the bank views (``flow/stamps.mk``). A stage that fails
keeps its new stamp and runs again next time.

The thread count is left out, because it changes no result (run 118).
Synthesis of both builds at 2, 4 and 8 threads, and floorplan to GDS at 2,
4 and 8 threads, gave netlists, databases, DEF, SPEF (date line aside) and
GDS equal byte for byte. Floorplan to GDS took 91 s at 2 threads, 76 s at
4 and 57 s at 8.

The hand-off constraints, the hold buffer report, the gate-patched
syntheses, the power reports, the survivor proof and the bank's committed
model still follow dates.

3 Results
=========

A copy of a kept partition build was stamped by one run, which redid every
stage once in 114 s at 4 threads with the same final timing (clk_fast
9.2 ps, clk_half 82.7 ps). The cases that followed are given in the
following table (run 119, ``make THREADS=4 final-tributary``).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Case
     - Date rules, e1d9172
     - Stamps, 0dfd217
   * - new clone beside the kept build
     - every stage, synthesis to GDS
     - nothing, make -q exit 0 (2.4 s)
   * - ``touch`` of ``flow/detail_route.tcl``, ``real_fft.sv`` and the
       constraints
     - every stage, synthesis to GDS
     - nothing (2.1 s)
   * - a comment line added to ``flow/final.tcl``
     - final layout and GDS
     - final layout and GDS (23.0 s), then nothing
   * - ``tributary_ROUTE_SETUP_MARGIN=0`` on the command line
     - nothing
     - detailed route, final layout and GDS (38.3 s), then nothing
   * - ``THREADS`` of 2 or 8 against a build at 4
     - nothing
     - nothing, make -q exit 0

Each stamp that changes names what changed, and ``make -n`` prints that
line ahead of the commands of the stages that would run. After the comment
line it began:

.. code-block:: text

   stamp tributary/final: changed flow/final.tcl
   echo "final layout of tributary"

The margin's run began with ``stamp tributary/route: changed
ROUTE_SETUP_MARGIN``.

``make check-stamps`` runs the same cases on a copy of the partition's plan
stage in 39 s (run 120). A stamp that hashes file names in place of their
content, and one written on every call, each fail it:

.. code-block:: text

   stamp check: PASS
   stage stamps: content ignored: stamp check: FAIL (make -q after a line was added to flow/floorplan.py: exit 0)
   stage stamps: written on every call: stamp check: FAIL (make -q after every source was touched: exit 1)

4 Open
======

Under ``make -n``, GNU make 4.4.1 does not take the outputs of a rule with
grouped targets as new, so after a change upstream of the placement or the
final layout it lists that stage but not the stages after it. The date
rules did the same. The tools, the kit's files and the text of the recipes
are not in the stamps, so ``make clean`` is needed after any of them
changes. The top was checked only by ``make -n``, whose stamps name its
shift tree, shift constraints and the partition's clock report, and was not
built.
