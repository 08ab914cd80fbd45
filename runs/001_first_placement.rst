.. ----------------------------------------------------------------------
.. 001_first_placement.rst
.. First full-size placement of both levels
.. ----------------------------------------------------------------------

==================================
Run 001 and 002: first placement
==================================

Both levels were synthesized at full size from the first RTL that passed the
eight bench runs, then floorplanned, scan-swapped, placed and stitched with
``make place-tributary`` and ``make place-nabeul_fem`` at commit ad4db45.
Timing is at the SS corner with 5% derates, the specification's uncertainty
and ideal clocks, from ``build/LEVEL/reports/place_timing.txt``. Hold is not
judged before the clock tree.

The partition synthesized to 23,227 cells (3,467 um2, 5,122 registers) at
P = 4, against the plan's 26,000. The P = 2 build synthesized to 23,308 cells.
It keeps the P = 4 butterfly and twiddle datapath and only serializes the split
stage's output over 32 cycles, so its count says nothing about a single-path
P = 2 structure, which was not built. P stays at 4, the plan's value, which
meets the throughput goal with the smallest record interval. The top's
own logic came to 20,044 placed cells against the plan's 16,000, mostly
because the fit engine holds about 8,800 cells where the plan had 5,500.

The following table gives the placed slack per clock.

==========  ===========  ============  ============  ====================
Level       Clock        WNS (ps)      TNS (ps)      Worst endpoints
==========  ===========  ============  ============  ====================
tributary   clk_fast     +82.8         0             scan_out ports
tributary   clk_half     +111.8        0             twiddle and reorder SI pins
nabeul_fem  clk_fast     +116.9        0             tap record-start, tap_hold
nabeul_fem  clk_half     +120.1        0             cross_power accumulator
nabeul_fem  clk_quarter  +276.4        0             fit_engine
==========  ===========  ============  ============  ====================

The partition is 126.90 x 63.45 um, exactly 2:1, at 52.1% after placement. The
top's die is 158.71 x 312.66 um. The top's own logic fills 38.9% of the east
strip and south band where the plan asks for 58%. The strip's width is set by
the bank column and its height by the partition stack, and the south band is
already at its least height, so no outline change reaches 58% without a
different arrangement of the banks.

Not checked in this run: the clock tree, routing, hold and every figure that
rests on extracted parasitics.
