.. ----------------------------------------------------------------------
.. 002_tributary_route.rst
.. Clock tree, routing and sign-off of the partition
.. ----------------------------------------------------------------------

==============================================
Runs 003 to 007: partition clock tree and route
==============================================

The partition was taken from placement to GDS with ``make final-tributary``
and ``make views``, and signed off whole with ``signoff run
signoff/tributary.toml``. Each stage writes its own database
(``cts.odb``, ``grt.odb``, ``route.odb``, ``final.odb``), and repair runs
with the SS and FF corners loaded together.

1. Clock tree
=============

The first tree missed setup by 115.7 ps on the ``scan_out`` ports. The gated
clk_half tree is eight levels deep and reached its registers at 314 ps, while
the clk_fast tree took three levels and 140 ps. The last flop of each chain
is a clk_half register, and ``scan_out`` is timed against the clk_fast mean,
so the whole difference fell on those ports.

.. code-block:: text

   u_real_fft.u_eighth_bottom.product_im[5]$_DFF_P_/CLK   338.7 clock network delay
   scan_out[6] (output)                                   391.05  506.77 -115.73 (VIOLATED)

A chain of ``BUFx4`` cells now stands at the clk_fast root, added one at a
time until clk_half lies within 20 ps of clk_fast at SS. Five were needed.
The same balance keeps the fast-to-half crossings of the record buffer
inside one tree depth.

2. Sign-off of the first route
==============================

The first whole run failed hold in shift mode at SS by 14.7 ps on 36 tap
inputs. In shift both trees carry scan_clk, so the port budgets count from the
mean of all registers, which the clk_half majority pulled 34 ps ahead of the
clk_fast port registers. The chain was stopped one buffer earlier, the hold
margin raised from 12 to 20 ps, and a repair on extracted wires was added
after detailed routing. The global route's capacity cut went from 0.25 to
0.2, which removed its last overflowing edge.

3. Results
==========

The table gives the figures of each decisive run. Slack is the flow's own
report at SS (setup) and the worse of SS and FF (hold), with extracted wires
after routing. Sign-off figures are from its own extraction.

=====  ============  ===========  ==========  ========  =====  ======================
Run    Stage         Setup (ps)   Hold (ps)   Overflow  DRC    Note
=====  ============  ===========  ==========  ========  =====  ======================
003    clock tree    -115.7       12.0        n/a       n/a    no root delay
004    final         +49.8        +10.9       0         0      six root buffers
005    sign-off      +49.2        -14.7       0         0      hold in shift at SS
006    final         +39.3        +20.0       0         0      margin 20 ps, post-route repair
007    sign-off      +39.9        +15.2       0         0      layout and timing pass
=====  ============  ===========  ==========  ========  =====  ======================

The final partition holds 26,216 placed cells (4,119 um2, 54.2% of the core)
with under 3% SLVT cells. Its registers see clk_fast at 290 ps and clk_half
at 280 ps at SS. Sign-off reads 73 ps of clock skew, 30 ps of clock-pin slew
at TT and 25 ps of spread at the port registers. The static drop is 0.22%
against the partition's share of 1.0%, and the deck's markers all lie in
rules that stock blocks break too. Run 007 passed every layout and timing
check. Its only failures are the function checks, which could not build the
bench from an unfinished edit of the top's assertions, and the rows of the
pending list that no longer cover a failure.

4. Not checked
==============

The insertion targets are met only flat, through the top, and were not
measured here. The netlist simulation of the sign-off fails an assertion in
clock_reset of the top's bench, outside the partition, and the run record
needs a committed row before the check passes.
