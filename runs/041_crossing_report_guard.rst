..
   ----------------------------------------------------------------------
   041_crossing_report_guard.rst
   The crossing report's own check, runs 164 to 166
   ----------------------------------------------------------------------

=====================================================
Runs 164 to 166: the crossing report's own check
=====================================================

1 Cause
=======

``scripts/crossing_report.py`` flagged a session on ideal clocks in the
``else`` branch of its region test (``if west is not None``), which is read
at the top in every run. At the top a session on ideal clocks therefore
printed ``-`` for every arrival difference, flagged nothing and passed; at
the partition level every section was flagged as ideal, also on built
trees. The count of endpoints whose two ends lie in two clock regions,
which ``region_lines`` returns, was dropped, so such a crossing was printed
and never judged. ``make check-report-scripts`` planted only a cut clock
period, which fails on slack, and so caught neither.

2 Fix
=====

At every level a pair with endpoints but no measured difference is flagged
(``difference not measured``), and a mode and corner with two or more clocks
is flagged when a level it reads has no clock tree (``arrival differences
not measured on ideal clocks``). At the top a pair is flagged for its
endpoints whose launching and capturing registers lie in two clock regions
(``N endpoints in two regions``). ``--expect-flag`` makes a planted input
pass only when it is refused for the flag planted, and ``--floorplan`` reads
the west channel from another settings file.

``make check-report-scripts`` now runs, besides the cut period (held to
``setup``), three planted inputs:

- ideal clocks at the top: the top's placed database with the partition's
  sign-off layout, the fallback of ``make reports`` while the top has no
  tree,
- ideal clocks at the partition: its placed database,
- two regions: ``tests/cases/west_fit_engine.floorplan.toml``, a west
  channel that also takes the fit engine, so that the fit engine's
  registers lie on the other divider from the strip's units that feed it
  and that it feeds.

3 Runs
======

Run 164 is ``make signoff`` from a clean checkout of commit 7afb7c0 (release
1.3 as landed) with ``build/`` empty, 35 minutes, exit 0: SIGNOFF PASS
tributary (28 checks) and nabeul_fem (30), the sign-off figures of run 159
again (top setup +15.1 ps, hold +2.8 ps, power 37.366 mW; partition 4.032
mW), every project check passing, and the crossing report as in run 159.

Run 165 reads the crossing report on run 164's layouts, before and after the
fix, func at SS for the planted inputs and every mode and corner for the
release layouts:

.. code-block:: text

   input                                 before (7afb7c0)              after (230aa36)
   top, release layout                   PASS, 0 flags                 PASS, 0 flags, figures unchanged
   partition, release layout             FAIL, ideal clocks (wrongly)  PASS, 0 flags
   top, placed database (ideal)          PASS, 0 flags                 FAIL, 7 flags: 6 pairs 'difference not measured', ideal clocks
   partition, placed database (ideal)    FAIL, ideal clocks            FAIL, 3 flags: 2 pairs, ideal clocks
   top, fit engine in the west channel   PASS, 0 flags                 FAIL, 2 flags: 481 and 30 endpoints in two regions
   top, cut clock period                 FAIL, setup                   FAIL, 5 flags: setup

The top's ideal session, as the planted input read it before the fix
(every slack positive, so only the new flags refuse it):

.. code-block:: text

   clocks      ideal, because nabeul_fem has no clock tree yet
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           174     120.0     79.5                -  ok
   clk_fast     clk_quarter        151     262.4    109.4                -  ok
   clk_half     clk_fast           175     197.4     46.2                -  ok
   clk_half     clk_quarter        485     682.6     62.5                -  ok
   clk_quarter  clk_fast           145     278.9     92.6                -  ok
   clk_quarter  clk_half            53    1189.5    107.2                -  ok
   crossing report: PASS, 0 flags in 1 modes and corners

The release layout after the fix (``make crossing-report``, both levels on
the sign-off's extraction), func at SS:

.. code-block:: text

   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           174     170.1     25.1            -80.8  ok
   clk_fast     clk_quarter        151     216.9     47.1            -88.6  ok
   clk_half     clk_fast           175      25.4    119.6             77.2  ok
   clk_half     clk_quarter        485     511.0     66.2             90.5  ok
   clk_quarter  clk_fast           145      35.6    181.5             84.9  ok
   clk_quarter  clk_half            53    1131.9     61.4            -83.3  ok
   clk_fast to clk_half: strip to strip 2, west to west 129
   clk_fast to clk_quarter: strip to strip 147
   clk_half to clk_fast: strip to strip 3, west to west 128
   clk_half to clk_quarter: strip to strip 482, west to west 1
   clk_quarter to clk_fast: strip to strip 141, west to west 1
   clk_quarter to clk_half: strip to strip 51
   crossing report: PASS, 0 flags in 6 modes and corners

TT lies within 67.1 ps and FF within 53.9 ps, as in run 159, and no
register endpoint lies in two regions at any corner. The partition alone
(``--level tributary``) reads 65.9 and -65.6 ps at SS, 41.5 and -41.3 ps
at TT and 29.7 and -27.9 ps at FF on its 34 endpoints each way, every slack
positive.

Run 166 is ``make signoff`` in run 164's build on commit 0708503, after the
fix and the specification corrections. The comment above ``budget_copy`` in
``flow/nabeul_fem/cts.tcl`` changed the clock tree stage's stamp, so the top
was built again from its tree stage: its DEF, GDS, SPEF and netlist, and
the partition's DEF, GDS and SPEF, are equal byte for byte to run 164's
(sha256). SIGNOFF PASS at both levels with the same figures, every project
check passing, the four planted inputs of the crossing report refused for
their own flags, exit 0 in 32 minutes.

4 Not done
==========

The partition's crossing report is not part of ``make reports``, which
reads the top with the partitions flat; it was run by hand for this record.
The cut period plant does not flag the clk_quarter to clk_half pair, whose
setup slack stays positive at the cut period; the other five pairs carry it.
