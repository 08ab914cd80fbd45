.. ----------------------------------------------------------------------
.. 017_hold_buffers.rst
.. Hold buffers of the top, runs 047 to 053
.. ----------------------------------------------------------------------

========================================
Runs 047 to 053: hold buffers of the top
========================================

1 Hold buffers of release 1.1
=============================

The routed top of release 1.1 holds 3,297 buffers that hold repair inserted
(named ``holdN``), 216.3 um2 of cells. At TT the sign-off power step gives
them 0.256 mW. They were counted on the final database and parasitics of
the clean build (run 045) with ``make hold-buffers-nabeul_fem``, which runs
``scripts/hold_buffers.py``. Each buffer is classed by the functional path
through it with the least hold slack, with the shift mode timed beside it.

The buffers are given by the ends of the path they serve in the table
below. Register to scan input is a chain link (Q to SI), which both modes
time.

======================  =======  ========  ================
Path ends               buffers  area um2  in chains of 2+
======================  =======  ========  ================
register to register      1,233      78.9             1,070
port to register            607      45.6               213
register to partition       437      26.5               350
partition to register       422      24.8               343
register to bank            309      23.1               137
register to scan input      275      16.5               175
other                        14       0.9                 5
======================  =======  ========  ================

The functional launch and capture clocks of the same paths are given in the
next table. Crossing paths carry 832 buffers, a quarter of the total.

=========================  =======  ================
Clocks                     buffers  in chains of 2+
=========================  =======  ================
clk_fast alone               1,381               846
clk_half alone                 852               545
clk_half to clk_quarter        657               636
clk_quarter alone              232               146
clk_quarter to clk_fast        112               100
other crossings                 63                20
=========================  =======  ================

The buffers form 1,920 chains: 1,004 single buffers and 916 chains of two to
six, which hold 2,293 buffers (297 of two HB1xp67 and 162 of three). By
cell there are 2,049 HB1xp67, 939 HB2xp67, 197 HB3xp67, 87 HB4xp67 and 25
plain buffers. The tree stage inserted 836, global route 1,326 and the
repair on extracted wires 1,135.

The repair pads ends beyond its 5 ps margin. At global route it found one
end under the margin (+0.5 ps) and still inserted 1,326 buffers. In the
final layout the least hold slack through 2,747 buffers, in any mode and
corner, is above 30 ps, and through 1,957 above 40 ps. For 1,652 buffers
the least slack is in shift mode at FF.

2 Chain merge after the tree and global route repairs
=====================================================

``flow/hold_chains.tcl`` replaces each chain of repair buffers by one or two
of the level's hold cells (``HOLD_CELLS``), the smallest in area that keeps
the hold slack through the chain in every scene and keeps its setup slack
at SS above the setup margin and the worst setup slack. Each trial is timed
in place and taken back where it fails. The top enables it with
``nabeul_fem_HOLD_CHAINS = merge``, and the partition, which frees no hold
cells, is unchanged.

Every run started from the placed top of release 1.1 and ran the flow's
stages in layout sessions with four threads. Run 047 reproduced the timing
reports of release 1.1 exactly. The figures of the final layout are given
below, with setup and hold from the flow's final report and the TT and
shift hold from a session on the same database and parasitics.

=======================  ===========  ======  ==========
Final layout             047 release  048     change
=======================  ===========  ======  ==========
hold buffers                   3,297   2,749  -548
their area, um2                216.3   197.0  -19.3
power estimate, mW             0.256   0.227  -0.029
setup, func SS, ps              22.0    21.5  -0.5
hold, func FF, ps               11.7    11.5  -0.2
hold, func TT, ps               23.5    21.6  -1.9
hold, shift FF, ps              11.7    11.5  -0.2
router violations                  0       0
=======================  ===========  ======  ==========

The power estimate takes release 1.1's sign-off power per cell type. The
merge took 0.3 s at the tree stage (12 of 51 chains) and 2.5 s at global
route (512 of 678 chains, 609 buffers), and the top's layout from placement
to the final reports took 3 min 18 s against 3 min 57 s on a shared
machine. The worst setup path moved from a tap port register to the
``tap_hold`` output, whose launch register's clock arrives 1.1 ps later in
the new layout. That path passes one HB2xp67, as in release 1.1. The global
route stage inserted 1,457 buffers against 1,326, because the repair again
pads what the merge leaves.

3 Other trials
==============

The trials that were set aside are given in the next table.

===  ===========================================  =======  =====  =======  =======  =======
Run  Change                                       buffers  area   setup    hold FF  hold FF
                                                                  SS func  func     shift
===  ===========================================  =======  =====  =======  =======  =======
049  merge also after detailed routing              2,301  181.2     17.5     11.4     11.4
050  repair limited to HB3xp67 and HB4xp67          2,911  235.3      6.8     11.5     11.5
051  no padding beyond the margin of 5 ps             803   63.1     46.8      5.2      4.0
052  no padding beyond a margin of 12 ps            1,140   85.9     31.7     12.3      5.6
053  as 052 at the tree and global route only       2,797  185.0     60.4     11.9      6.4
===  ===========================================  =======  =====  =======  =======  =======

After detailed routing a merged net loses its extracted parasitics, so the
pass judged it on lumped pins. In run 049 the path into
``u_stream_in.credits[1]`` through a chain merged there fell from 46.7 to
17.5 ps, the worst setup slack at SS. With HB1xp67 and HB2xp67 barred, the
repair took 1,747 BUFx2 for the small delays instead, and the tap port
registers lost 15 ps of setup.

Runs 051 to 053 turned off the repair's padding of ends that meet the
margin, an option of the layout tool that would belong in ``tools/``. Run
052 keeps the functional margins at SS and FF with a third of the buffers,
but shift hold at FF falls to 5.6 ps (``cross_valid`` to ``fast_write``),
TT hold to 19.1 ps and shift hold at SS to 12.7 ps, against 11.7, 23.5 and
33.4 ps. Run 053 pads at the repair on extracted wires only, which inserted
2,041 buffers there. None of these keeps every margin, so none is
proposed.

4 Not checked
=============

The merged layout was not run through the sign-off command, so DRC, LVS,
IR drop, power and the crossing report were not checked on it. TT and shift
timing come from the project's own session on the flow's parasitics, not
from the sign-off extraction. The power figure is an estimate by cell type,
not from activity.
