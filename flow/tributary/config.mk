# ----------------------------------------------------------------------
# config.mk
# Sources and views of the tributary partition
# ----------------------------------------------------------------------

tributary_TOP           = tributary
tributary_RTL           = $(wildcard rtl/common/*.sv) $(wildcard rtl/tributary/*.sv)
tributary_SDC           = constraints/tributary.func.sdc
tributary_CLOCKS        = clk_fast clk_half
tributary_BLACKBOXES    =
tributary_MACRO_LEFS    =
tributary_MACRO_LIBS    =
tributary_DEPENDS       =
tributary_PLACE_DENSITY = 0.65
tributary_MACRO_LIBS_FAST =
tributary_MACRO_GDS       =
tributary_MACRO_BLACK_BOXES =
tributary_SHIFT_SDC       = constraints/tributary.shift.sdc

# Repair margins in ps, global route capacity cuts. Each hold margin is
# the worst drop of an end's slack from the stage's repair to the next
# stage, or to sign-off's extraction for the last repair, over the ends
# left under 30 ps. Paths from and to the pins keep release 1.2's 20 ps.
tributary_SETUP_MARGIN                = 15
tributary_HOLD_MARGIN                 = 20
tributary_HOLD_MARGIN_CTS             = 7
tributary_HOLD_MARGIN_GRT             = 14
tributary_HOLD_MARGIN_ROUTE           = 3
tributary_BOUNDARY_HOLD_MARGIN_CTS    = 20
tributary_BOUNDARY_HOLD_MARGIN_GRT    = 20
tributary_BOUNDARY_HOLD_MARGIN_ROUTE  = 20

# Paths from and to the crossing registers and lockup latches: the top
# brings the partition's clk_half registers to the clk_fast ones, while the
# partition's own constraints see its two pins together, so a crossing
# repaired to 20 ps alone fell to -17.6 ps flat in shift at SS (run 134)
tributary_CROSSING_HOLD_MARGIN_CTS    = 40
tributary_CROSSING_HOLD_MARGIN_GRT    = 40
tributary_CROSSING_HOLD_MARGIN_ROUTE  = 40
tributary_ROUTE_ADJUSTMENT        = 0.15
tributary_ROUTE_ADJUSTMENT_BOTTOM = 0.5

# Timing gives scan_en no slew while case analysis holds it, so its tree
# is repaired once more on the extracted wires with the enable freed
tributary_ROUTE_SLEW_MARGIN       = 5
