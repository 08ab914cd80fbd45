.. ----------------------------------------------------------------------
.. 004_nabeul_fem_fixes.rst
.. Bank pins, bank clocks and shift hold of the top
.. ----------------------------------------------------------------------

====================================================
Runs 015 to 018: bank pins, bank clocks, shift hold
====================================================

Run 013 signed off the top whole and failed on three layout faults: the
M4.S.2 markers at the bank pins, the slew at two bank clock pins and hold in
shift mode. Each was mended at its cause, the top was taken again from
synthesis to GDS with ``make final-nabeul_fem``, and signed off whole with
``signoff run signoff/nabeul_fem.toml``. The partition was routed again by
the same make call, because the route script changed, and came out
identical (same DEF, GDS and views hashes as run 014).

1. Bank pins
============

The bank abstract put its M4 supply straps 24 nm east of the 24 nm deep
signal pins. The straps are 96 nm wide, and the tech LEF's M4 spacing table
asks 72 nm between a wire over 25 nm wide and any other M4, so the deck
flagged every routed bank input. The generator now starts the straps at
the pin depth plus 72 nm (x from 0.096 um), in the style of the kit's
fakeram7 views otherwise. The pin names of the LEF, the three Liberty
files and the behavioural model were compared after the views were
written again, and all 143 signal pins agree.

2. Bank clocks
==============

The banks were joined to the net one buffer ahead of the nearest ungated
clk_half leaf, and the 20 fF clock pin at the end of a long wire gave
u_bank_0_0 and u_bank_0_1 343 and 332 ps of slew against 320. Each bank now
has a BUFx8 of its own, placed at the leaf buffer and fed from the leaf
buffer's input, so that it sees its clock with the leaf's registers. The
flow's extracted slew at u_bank_0_0 is now 103 ps.

3. Shift hold
=============

In functional mode scan_clk is a plain net, so the repairs after the shift
balance (global route and routed repair) buffered the net to the
clk_quarter mux again and put about 250 ps back on that branch. The nets
and buffers from the scan_clk port to each bypass mux are now marked
don't-touch once the balance is done. The balance reports the gated and
ungated registers behind each mux apart and brings the earlier group up to
the clk_fast branch. At placement the two groups lay within 2 ps of each
other, so the gate was not what moved the branch.

The hold repair on the extracted wires now times the shift mode beside the
functional one (two modes, each at SS and FF), so that padding in one mode
is checked in the other. Before it, shift hold missed by 17.8 ps on 151
ends, and 795 hold buffers closed it with functional setup met.

The first sign-off of this layout (run 016, stopped once slack and
electrical had reported, because the layout was then rebuilt) passed shift
hold and the bank pins, but found 39 pins of the scan_en tree at 327.8 ps
against 320. Timing gives a net under case analysis no slew, so no repair
had seen it. The routed repair now frees scan_en from its case analysis
and runs a slew repair with a 5% margin (48 buffers), on the top only.

4. Results
==========

The table gives the figures before and after, from the whole sign-off
runs 013 and 018.

==========================  ==============  ==============
Figure                      Run 013         Run 018
==========================  ==============  ==============
Setup at SS, func (ps)      +14.3           +12.1
Hold, func (ps)             +10.6           +12.9
Hold at SS, shift (ps)      -152.8          +19.4
Hold at FF, shift (ps)      -70.7           +12.9
Bank clock slew (ps)        343             < 320
M4.S.2 markers              206             0
VDD drop (%)                1.45            1.45
Placed cells                29,046          28,046
==========================  ==============  ==============

The verdict lines of run 018 are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    3 of 3 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 202 s
   FAIL  electrical   13 of 14 items passed, 202 s
   FAIL  slack        42 of 43 items passed, 203 s
   PASS  corners      11 of 11 items passed, 205 s
   PASS  bench        12 of 12 items passed, 265 s
   PASS  macros       11 of 11 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  gatesim      16 of 16 items passed, 401 s
   PASS  power        3 of 3 items passed, 486 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  constrained  19 of 19 items passed, 548 s
   PASS  exceptions   3 of 3 items passed, 549 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  lvs          7 of 7 items passed, 735 s
   PASS  rtl          7 of 7 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 1328 s
   FAIL  drc          3 of 4 items passed, 2267 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL nabeul_fem (not signed off): 25 passed; failed: drc, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

5. Open items
=============

Every check of run 018 passed on its own items: DRC (no M4.S.2 marker
left), slack in both modes at SS, TT and FF, electrical, clocks, LVS, drop
and the levels. The verdict is still FAIL, for two reasons that no layout
change mends. The pending list keeps rows for the drc, slack (shift hold),
electrical and levels items, which now cover nothing, and the record check
finds the cell area (3,697.8 against 3,802.6 um2) and the hold slack
(+12.9 against -152.8 ps) changed from the recorded figures. The rows must
be removed and the figures recorded again with ``--record``.

Setup at SS is met by 12.1 ps, on the tap_hold output budget. The bank
clock slew now passes the electrical check, but its exact figure was not
read from the run. Flat timing, the crossing report and the clock insertion
report were not run on this layout.
