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
