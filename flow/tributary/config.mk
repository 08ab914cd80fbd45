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

# Repair margins in ps, global route capacity cuts
tributary_SETUP_MARGIN            = 15
tributary_HOLD_MARGIN             = 20
tributary_ROUTE_ADJUSTMENT        = 0.2
tributary_ROUTE_ADJUSTMENT_BOTTOM = 0.5
