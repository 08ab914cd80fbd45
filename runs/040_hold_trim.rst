.. ----------------------------------------------------------------------
.. 040_hold_trim.rst
.. Repair buffers that the last repair's margins spare, runs 157 and 158
.. ----------------------------------------------------------------------

=================================================================
Runs 157 and 158: repair buffers that the last margins spare
=================================================================

1 Cause
=======

The top of run 155 carried 1,719 hold buffers against release 1.3's cap of
1,650 (record 036 tried three sets of margins, runs 130, 139 and 140). The
median hold slack through its buffers lay at 29 to 38 ps by class, above
the last repair's margins (11 ps for register paths, 18 ps for crossing
registers, 23 ps at partition and bank pins, 28 ps at ports), and 1,719
buffers stood in 1,480 chains. Each stage's repair pads a path up to its
own margin; the later stages move the clocks and wires under the padding,
so a buffer of the tree or global route stage can leave its paths above the
last margins, and a path padded at two stages ends behind two cells. The
repair option that pads only missed ends (``tools/``) keeps a stage from
padding again, but nothing took out what an earlier stage left.

A count on run 155's routed top with its extraction (a trial session on
``build/nabeul_fem/route.odb``) found 78 buffers whose worst path in each
scene kept its class margin after the buffer's own delay, and 239 cells
more than chains.

2 Fix
=====

After the repair on the extracted wires at detailed route, a level with
``HOLD_TRIM = 1`` (the top) runs ``flow/hold_trim.tcl``:

- Each repair buffer (holdN), in name order, is timed in every scene (func
  and shift at SS and FF) for the worst path to each of up to 200
  endpoints through its output. It is taken out where every such path
  keeps, less the buffer's own delay on it, its class margin of the last
  repair plus 1 ps: the boundary margin where either end is a port, the
  block margin where either end is a partition's or bank's pin, the
  crossing margin where either end is a crossing register or lockup latch,
  and the stage's margin otherwise. The timing is brought up to date after
  each, so a chain loses only what its paths can spare.
- Each chain of two or more repair buffers is then replaced by fewer of the
  level's hold cells, the first choice by count and then by area whose
  paths all keep their class margins plus 1 ps in every scene as timed with
  the new cells, and whose setup slack at SS stays no lower than before or
  than the floor (the route stage's setup margin, or the worst setup slack
  where that is higher).

The removed cells' nets are routed again by the stage's incremental global
route and detailed route.

3 Results
=========

Run 157 took out 25 buffers and replaced 172 of 200 chains by fewer cells,
173 buffers fewer. Figures are the sign-off's (run 158, ``--record``), those
of ``make hold-buffers-nabeul_fem`` on run 157's layout, and the flat and
crossing figures of the release build (run 159), whose layouts equal run
157's and which reads both levels on the sign-off's extraction, against run
155's (which read the partition on its own final extraction, record 039).

==================================  ============  ============
Figure                              Run 155       Run 157
==================================  ============  ============
top hold buffers                    1,719         1,521
in chains of two or more            440           126
hold buffer area, um2               128.989       119.702
sign-off setup, top, ps             +15.1         +15.1
sign-off hold, top, ps              +3.1          +2.8
flat setup, worst, ps               +7.4          +7.4
flat hold, worst, ps                +3.4 (shift,  +3.2 (shift,
                                    FF)           FF)
crossing pairs at SS, ps            77.2 - 90.4   77.2 - 90.5
block power at the workload, mW     37.374        37.366
strip utilization, routed           58.8%         58.3%
==================================  ============  ============

The worst flat setup path is still the tap_hold output from
``u_record_scheduler.u_capture.tap_hold``, whose 59 ps hold cell (HB2xp67)
the trim kept, as its port path needs the boundary margin. With the
partition read on its own final extraction, as in the working build, the
same layout read +27.9 ps, so that figure is not used. The cap of 1,650 is
met, and the project's row for it has left ``signoff/pending``.

4 Not checked
=============

The rule reads the worst path to at most 200 endpoints through a buffer in
each scene; a path to a further endpoint of a higher class margin is not
read. A buffer's delay on a path stands in for the change its removal
makes, and the merged wire is not extracted until the final stage; the
sign-off's and the flat check's slacks above are what confirm the result.
The trim runs at the top only; the partition's 277 buffers were left as
they were.

5 Excerpts of the release build
===============================

From ``make signoff`` on a clean checkout of commit 72b01ba (run 159),
whose layouts equal runs 141 and 157 byte for byte. The sign-off's
closing lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 444 of 11510 compare points rest on 20000 random cycles
   figures: ... power_mw=37.366 setup_slack_ns=0.015073 hold_slack_ns=0.002827 ...
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The crossing report (``build/reports/crossing_report.txt``), func at SS:

.. code-block:: text

   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           174     170.1     25.1            -80.8  ok
   clk_fast     clk_quarter        151     216.9     47.1            -88.6  ok
   clk_half     clk_fast           175      25.4    119.6             77.2  ok
   clk_half     clk_quarter        485     511.0     66.2             90.5  ok
   clk_quarter  clk_fast           145      35.6    181.5             84.9  ok
   clk_quarter  clk_half            53    1131.9     61.4            -83.3  ok
   crossing report: PASS, 0 flags in 6 modes and corners

The clock insertion report, func at SS, in ps from the clk_fast pin:

.. code-block:: text

   sinks                     count   mean  target       min    max  skew  result
   clk_fast                   5368  589.5  565.2-624.8  579.0  658.0  79.0  pass
   clk_half                  17113  702.0  674.5-745.5  645.5  723.9  78.4  pass
   clk_quarter                1605  692.6  674.5-745.5  624.7  718.4  93.7  pass
   clk_fast port registers     336  594.6  565.2-624.8  591.0  605.1  14.1  pass

The equivalence checker on the top's routed netlist (``make
equiv-final-nabeul_fem``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 8
