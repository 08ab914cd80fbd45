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
173 buffers fewer. Figures are the sign-off's (run 158, ``--record``) and
those of ``make reports`` and ``make hold-buffers-nabeul_fem`` on run 157's
layout, against run 155's.

==================================  ============  ============
Figure                              Run 155       Run 157
==================================  ============  ============
top hold buffers                    1,719         1,521
in chains of two or more            440           126
hold buffer area, um2               128.989       119.702
sign-off setup, top, ps             +15.1         +15.1
sign-off hold, top, ps              +3.1          +2.8
flat setup, worst, ps               +7.4          +27.9
flat hold, worst, ps                +3.4 (shift,  +3.2 (shift,
                                    FF)           FF)
crossing pairs at SS, ps            77.2 - 90.4   77.2 - 90.5
block power at the workload, mW     37.374        37.366
strip utilization, routed           58.8%         58.3%
==================================  ============  ============

The flat setup margin rose because the 59 ps hold cell on the tap_hold
output path of run 155 was among those taken out. The cap of 1,650 is met,
and the project's row for it has left ``signoff/pending``.

4 Not checked
=============

The rule reads the worst path to at most 200 endpoints through a buffer in
each scene; a path to a further endpoint of a higher class margin is not
read. A buffer's delay on a path stands in for the change its removal
makes, and the merged wire is not extracted until the final stage; the
sign-off's and the flat check's slacks above are what confirm the result.
The trim runs at the top only; the partition's 277 buffers were left as
they were.
