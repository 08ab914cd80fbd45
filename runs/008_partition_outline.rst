.. ----------------------------------------------------------------------
.. 008_partition_outline.rst
.. Partition outline and offset taps, runs 020 and 021
.. ----------------------------------------------------------------------

===========================================
Runs 020 and 021: partition at its outline
===========================================

The partition of run 014 filled 54.2% of an outline sized from its netlist
times a growth factor. Run 020 sizes it from the routed cell area of run 014
(4,119 um2) at 58% as a 2:1 core, rounded down to whole rows, which gives a
die of 122.04 x 61.02 um (7,447 um2 against the goal of 7,500). The root
padding of the old tree is gone. The registers on paths between clk_fast and
clk_half sit on offset taps, clk_fast ones 55 ps late and clk_half ones 50 ps
early, and the scan chains begin and end on clk_fast registers with the
offset registers on branches of their own behind lockup latches.

The figures before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014
     - Run 020
   * - Die
     - 8,052 um2
     - 7,447 um2
   * - Routed utilization
     - 54.2%
     - 58.8%
   * - Worst setup and hold at sign-off (runs 014 and 021)
     - 39.9 and 15.2 ps
     - 24.8 and 19.8 ps

The partition's mean insertion from its pins at SS is 144.0 ps on clk_fast
and 286.9 ps on clk_half in run 020, which the top's clock budget takes from
the partition's clock report.

Run 021 is the whole sign-off of this layout. Every check passed except
record, whose figures were those of the old outline. The SIGNOFF PASS of the
partition with the new figures is run 029.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 133 s
   PASS  clocks       13 of 13 items passed, 270 s
   FAIL  record       13 of 16 items passed, 0 s
           fail die_area_um2: 7446.9, recorded as 8051.8 (within 161)

The partition's cells by the step that added them in run 020 are given in
the following table (``scripts/repair_report.py`` on the synthesized and
routed netlists). Run 014 was not counted by class, and had 26,216 routed
cells against 26,338 here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Synthesis
     - Routed
   * - hold
     - 0
     - 1,382
   * - setup
     - 0
     - 1,287
   * - slew and load
     - 0
     - 501
   * - port buffers
     - 0
     - 228
   * - clock tree
     - 0
     - 201
   * - scan lockup
     - 0
     - 32
   * - logic
     - 23,271
     - 22,707
   * - total, physical cells left out
     - 23,271
     - 26,338
