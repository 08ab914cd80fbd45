.. ----------------------------------------------------------------------
.. 006_flat_reports.rst
.. Flat timing, crossing report and insertion of the top
.. ----------------------------------------------------------------------

====================================================
Flat reports on the layouts of runs 014 and 018
====================================================

``make reports LAYOUT_STAGES="nabeul_fem=final tributary=final"`` linked the
four partitions' routed netlists into the routed top, read each level's
extracted parasitics (the partition's once for each copy) and timed the
design flat, one mode and corner a session. The tables below are excerpts of
``build/reports/``; the commit is 082cfbe.

1. Crossing report
==================

The crossing report gives, for each clock pair, the worst setup and hold
slack and the largest clock arrival difference between the launching and
capturing registers, as timed. In shift mode only scan_clk is timed, so it
has no pair.

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           160      87.5     40.3           -128.8  difference
   clk_fast     clk_quarter        151      32.5     71.6           -105.2  difference
   clk_half     clk_fast           162      84.0    103.7            131.9  difference
   clk_half     clk_quarter        484     628.7     74.5            140.3  difference
   clk_quarter  clk_fast           145      74.3    148.6            105.2  difference
   clk_quarter  clk_half            53     731.4    171.9           -121.5  difference

.. code-block:: text

   func at FF
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           160     271.3     10.1            -64.2  ok
   clk_fast     clk_quarter        151     367.4     80.3            -62.4  ok
   clk_half     clk_fast           162     371.6     43.1             65.8  ok
   clk_half     clk_quarter        484    1156.8     25.6            -71.0  ok
   clk_quarter  clk_fast           145     401.0     59.2             62.5  ok
   clk_quarter  clk_half            53    1259.6     65.1             71.2  ok

Every slack is positive at both corners. At FF every difference is within
72 ps, and at SS all six exceed the 100 ps target by 5 to 40 ps. The
divided registers reach about 720 ps and the clk_fast registers about
870 ps at SS, because the tree builder pads clk_fast to the divided branches
instead of delaying the few fast crossing registers and tapping the divided
ones early as the plan describes.

2. Insertion and skew
=====================

The insertion at SS, as the mean arrival at a domain's registers from the
clk_fast port, is given below.

.. code-block:: text

   sinks                     count   mean  target       top_mean  partition_mean    min    max   skew  result
   clk_fast                   5359  802.1  565.2-624.8     816.6           799.4  106.0  823.3  717.3  FAIL
   clk_half                  16853  778.7  674.5-745.5     777.2           778.8  752.8  792.7   39.9  FAIL
   clk_quarter                1605  795.3  674.5-745.5     795.3               -  783.9  800.6   16.7  FAIL
   clk_fast port registers     346  817.3  565.2-624.8     818.0           799.4  798.7  823.3   24.6  FAIL
   clk_half bank clock pins      4  796.5  -               796.5               -  789.2  804.9   15.7  info

All four targets are missed. The clk_fast skew of 717 ps comes from the early
reset synchronizer and the phase registers, which sit on the divider's leaf
near the root at about 106 ps, while the rest of the domain is padded.

3. Flat timing
==============

The partition and the top each pass at their own level. Timed flat, the
design misses as below, in func at SS and in shift at SS.

.. code-block:: text

   func at SS: slack by path group
   group         check  wns_ps  tns_ps  failing
   asynchronous  setup   660.7     0.0        0
   clk_fast      setup   -31.0   -31.0        1
   clk_half      setup    59.5     0.0        0
   clk_quarter   setup    32.5     0.0        0
   clk_fast      hold      9.1     0.0        0
   clk_half      hold     31.3     0.0        0
   clk_quarter   hold     41.0     0.0        0

.. code-block:: text

   shift at SS: slack by path group
   group         check  wns_ps  tns_ps  failing
   asynchronous  setup   660.7     0.0        0
   scan_clk      setup   890.9     0.0        0
   scan_clk      hold    -23.9  -413.4       51

At FF in func every group passes, and in shift scan_clk hold misses by 28.6 ps
on 128 endpoints. The partition's views, which the top is timed with, hide
these paths; the insertion rework above is the fix that the next layout
needs. Each item stands in the pending list with its figure.
