.. ----------------------------------------------------------------------
.. 037_gated_branches.rst
.. Late gated branch of clk_half in the partition, run 126
.. ----------------------------------------------------------------------

=====================================================
Run 126: the late gated branch of clk_half
=====================================================

1 Cause
=======

In release 1.2 the partition's dc_sum bank (moment_accumulator's gate
``clockgate$_36``, 26 registers) landed at 175.1 ps at FF on the flow's
extraction, against a median of 164.6 ps for the gated branches of clk_half.
The tree builder had taken the small gate for a leaf sink: its clock pin
sat at 136.2 ps, one level below the other gates (96 to 104 ps), with a
single buffer behind it. The same held for the record tag's gate
(``clockgate$_34``, 8 registers).

2 Fix
=====

After the tree is built, the partition's tree script
(``flow/tributary/cts.tcl``) measures every gated branch of clk_half at SS
and FF against the median of the gated branches. A branch more than 5 ps off
at either corner has its gate moved to the clock net of the nearest gate on
the common level, and then takes one BUFx4 or BUFx8 behind the gate where
that lands nearer the median; the arrangement nearest the median at the
worse corner is kept. The branches are printed in the tree stage's log.

3 Results
=========

In run 126 the script moved two gates, as given in the following table
(mean register arrival, placement estimates, median 301.8 ps at SS and
160.4 ps at FF).

====================  ===========  ============  ===================
Gate                  Before       After         Arrangement
                      SS / FF ps   SS / FF ps
====================  ===========  ============  ===================
clockgate$_36 dc_sum  307.4/166.5  295.9/160.4   moved, BUFx4
clockgate$_37         314.0/170.0  303.6/164.6   moved, BUFx4
====================  ===========  ============  ===================

On the routed layout the gated branches of clk_half lie within 161.0 to
168.1 ps at FF on the flow's extraction, with dc_sum at 163.1 ps and the
median at 164.0 ps.

4 Not checked
=============

The balance was judged on the flow's extraction, not the sign-off's. The
clk_fast word gates were not balanced by the script; they lie within 99.5
to 104.7 ps at FF in release 1.2 and were not measured again.
