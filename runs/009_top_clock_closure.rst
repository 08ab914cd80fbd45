.. ----------------------------------------------------------------------
.. 009_top_clock_closure.rst
.. Top clock structure, crossings and outline, runs 022 to 028
.. ----------------------------------------------------------------------

=====================================================
Runs 022 to 028: the top's clocks built to a budget
=====================================================

The first full pass padded stock trees until the clocks met, which left the
flat insertion at 779 to 802 ps, 717 ps of clk_fast skew and every crossing
pair 105 to 140 ps apart at SS (run 018). These runs replace the padding by
trees built to the budget of Nabeul-FEM specification, floorplan and clocks,
section 7, and move the top to its outline. Figures are flat at SS from
``make reports`` unless stated.

1 Clock point and trees by area
===============================

Run 022 stopped at the tree. The placer had drawn the clock muxes into the
strip, a die's width from the divider and from the partitions' clock pins,
and the tree builder stacked five levels on one spot at the root before
reaching the strip.

.. code-block:: text

   clkbuf_5_0_0__04114_   BUFx4   7074 129060  arr 232.2
   clkbuf_4_0_0__04114_   BUFx12  6858 129330  arr 197.1
   clkbuf_3_0_0__04114_   BUFx12  5940 129600  arr 168.9
   cts: divider to partition clk_half pins 519.1 ps, divider clocked at -96.0 ps

From run 023 the clock generation cells stay beside the clk_fast pin, each
clock has one tree for the west channel and one for the strip, and each clock
gate a root of its own, each behind a chain to the budget. The top's own
trees fell from about 570 to 140 to 250 ps deep. The router's crosstalk
cures, which sign-off does not time, were turned off at the top, and hold
repair may use the kit's hold buffers.

Run 023 routed 27 to 40 ps under its placement estimate, unevenly by branch
(clk_fast 583.5 ps with 113.7 ps of skew). With estimates that follow the
extraction rules (run 024), the global-route estimate came within 5 ps of the
routed clocks, and the chains were retuned, with the last cell sized, once
all were built.

2 Crossing taps
===============

Fixed crossing budgets (clk_fast registers at 650 ps, divided ones at 660)
left registers between clk_fast port registers and clk_half launchers, and
the clk_half and clk_quarter pairs, far apart (run 024, four pairs at SS
134.7 to 174.9 ps). From run 025 every register on a path between two
clocks gets a target midway between the earliest and latest of its partners,
within its clock's window, with the budgeted port registers, the banks and
the partitions (at their pin plus their own insertion) held. Run 026 retunes
the chains and taps again at global route, after the tree stage's repair and
legalizing had moved them, and adds two stages of trunk common to every clock
ahead of the divider, which raised the reconvergence credit from 9.8 to
14.2 ps.

On-chip variation sets a floor. The 5% early and late derates and the slew
on about 700 ps of tree that the two clocks share only up to the divider put
a pair with equal nominal arrivals about 90 ps apart at SS. Four pairs at SS
stay over 100 ps, and they are listed as open.

3 Outline and the last fixes
============================

Run 027 narrows the strip beside the banks to 8 um of logic, sized at 58% of
the top's routed logic, for a die of 158.868 x 280.800 um (44,610 um2), and
narrows the crossing windows to what each domain's skew allows. Its sign-off
failed one item, clock slew at TT: a tap group ended on a BUFx6f that drove
19 registers.

.. code-block:: text

   fail slew/func/TT: 60.278 ps (at most 60), u_record_scheduler.u_transform.records_seen[10]$_DFF_P_/CLK; 2 of 3333 pins over

Run 028 keeps each group's last cell at BUFx8 or larger, and raises the
clk_half window to 660 ps, since a group aimed at 645 ps then landed at 629 ps
and took the domain's skew to 107.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 018
     - Run 026
     - Run 028
   * - clk_fast mean, skew
     - 802, 717 ps
     - 595.9, 67.7 ps
     - 596.4, 76.1 ps
   * - clk_half mean, skew
     - 779 ps
     - 708.4, 85.8 ps
     - 709.1, 91.2 ps
   * - clk_quarter mean, skew
     - 795 ps
     - 705.2, 100.5 ps
     - 683.6, 91.8 ps
   * - Port registers, mean and spread
     - 817 ps
     - 596.7, 23.8 ps
     - 594.9, 17.6 ps
   * - Crossing pairs at SS
     - 105 to 140 ps
     - 78.1 to 109.3 ps
     - 78.6 to 127.3 ps
   * - Crossing pairs at TT and FF
     - within 72 ps at FF
     - within 75 ps
     - within 90.0 ps
   * - Flat setup at SS, hold at FF
     - -31.0, -28.6 ps
     - 3.0, 7.4 ps
     - 26.8, 8.1 ps
   * - Die, strip utilization
     - 55,333 um2, 26.2%
     - 45,353 um2, 48.8%
     - 44,610 um2, 56.9%

The crossing report of run 028 at SS reads as follows.

.. code-block:: text

   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           165     147.9     51.9            -78.6  ok
   clk_fast     clk_quarter        150     153.8     77.8           -127.3  difference
   clk_half     clk_fast           165     103.5     73.3             78.9  ok
   clk_half     clk_quarter        485     461.7    115.6            121.9  difference
   clk_quarter  clk_fast           146      54.5    160.9            123.3  difference
   clk_quarter  clk_half            52     980.2    101.0           -117.6  difference

4 Repair
========

The top's cells by the step that added them are given in the following table
(``scripts/repair_report.py`` on the synthesized, placed and routed netlists
of run 028). Run 018 was not counted by class, and had 28,046 routed cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Class
     - Synthesis
     - Placement
     - Routed
   * - hold
     - 0
     - 0
     - 2,952
   * - setup
     - 0
     - 1,893
     - 2,029
   * - slew and load
     - 0
     - 665
     - 579
   * - port buffers
     - 0
     - 407
     - 407
   * - clock tree
     - 0
     - 0
     - 408
   * - scan lockup
     - 0
     - 4
     - 4
   * - logic
     - 17,988
     - 17,276
     - 17,162
   * - total, physical cells left out
     - 17,988
     - 20,245
     - 23,541

The hold buffers were traced forward to the pins they delay. Most serve the
stream and crossing registers of packet_port (353 ends), cross_power's inputs
from the partitions' bin and moment pins (316), the tap inputs (312 ends in
tap_capture), where the 40 ps minimum input delay meets the port registers'
on-chip variation, fit_engine's crossing inputs (251) and shift paths (267
scan inputs). The rest end in logic ahead of registers and bank pins.

5 Not checked here
==================

These runs were judged by the project's own reports. Sign-off of the layout
of run 028 is run 029, and the build from a clean checkout is run 030.
