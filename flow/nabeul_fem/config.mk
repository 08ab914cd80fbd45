# ----------------------------------------------------------------------
# config.mk
# Sources and views of the nabeul_fem top
# ----------------------------------------------------------------------

nabeul_fem_TOP           = nabeul_fem
nabeul_fem_RTL           = $(wildcard rtl/common/*.sv) $(wildcard rtl/tributary/*.sv) $(wildcard rtl/top/*.sv)
nabeul_fem_SDC           = constraints/nabeul_fem.func.sdc
nabeul_fem_CLOCKS        = clk_fast scan_clk
nabeul_fem_BLACKBOXES    = tributary
nabeul_fem_MACRO_LEFS    = build/tributary/tributary.lef $(BANK_VIEWS)/fakeram7_2p_64x64.lef
nabeul_fem_MACRO_LIBS    = build/tributary/tributary_ss.lib $(BANK_VIEWS)/fakeram7_2p_64x64_ss.lib
nabeul_fem_DEPENDS       = build/tributary/tributary.lef $(foreach corner,ss tt ff,build/tributary/tributary_$(corner).lib) $(BANK_FILES)
nabeul_fem_PLACE_DENSITY = 0.65
nabeul_fem_MACRO_LIBS_FAST = build/tributary/tributary_ff.lib $(BANK_VIEWS)/fakeram7_2p_64x64_ff.lib
nabeul_fem_MACRO_GDS       = build/tributary/final.gds

# The partition's insertion, which the top's trunk is built around
nabeul_fem_PARTITION_CLOCKS = build/tributary/reports/final_clocks.txt

# Repair margins in ps, global route capacity cuts
nabeul_fem_SETUP_MARGIN            = 15
nabeul_fem_HOLD_MARGIN             = 5

# Hold margins from the measured drops, as in the partition. The paths
# from and to the ports and to the pins of the partitions and banks drop
# most at global route and take margins of their own there and at
# detailed route. In shift the port budgets count from the scan_clk
# register nearest the mean, which lies in a gap between the branches, so
# that a session with both corners loaded times the ports against another
# register than sign-off: a tap input repaired to 11 ps missed by 5.9 ps
# at SS, and one repaired to 20 ps by 6.2 ps in the flat check. A
# partition's bin output into cross_power lost 17.6 ps from the flow's
# extraction to sign-off's.
nabeul_fem_HOLD_MARGIN_CTS            = 10
nabeul_fem_HOLD_MARGIN_GRT            = 6
nabeul_fem_HOLD_MARGIN_ROUTE          = 11
nabeul_fem_BOUNDARY_HOLD_MARGIN_GRT   = 22
nabeul_fem_BOUNDARY_HOLD_MARGIN_ROUTE = 28
nabeul_fem_BLOCK_HOLD_MARGIN_GRT      = 22
nabeul_fem_BLOCK_HOLD_MARGIN_ROUTE    = 23

# Crossing registers and lockup latches at detailed route: in shift a
# crossing from the strip's clk_fast to a clk_quarter offset tap lost
# 16.7 ps from the route's estimate to sign-off at FF
nabeul_fem_CROSSING_HOLD_MARGIN_ROUTE = 18
nabeul_fem_ROUTE_ADJUSTMENT        = 0.0
nabeul_fem_ROUTE_ADJUSTMENT_BOTTOM = 0.1
nabeul_fem_ROUTE_SLEW_MARGIN       = 5
nabeul_fem_ROUTE_SETUP_MARGIN      = 10

# Hold repair may use the kit's hold buffers, which the platform bars
# elsewhere: about 300 bank inputs need some 50 ps each
nabeul_fem_HOLD_CELLS = HB*xp67_ASAP7_75t_R

# Chains of hold buffers left by the tree and global route repairs are
# merged into one or two larger hold cells where the slack through them
# stands on the stage's estimates
nabeul_fem_HOLD_CHAINS = merge

# After the repair on the extracted wires, repair buffers whose paths all
# keep that repair's class margins without them are taken out, and chains
# of them are replaced by fewer cells on the same rule (flow/hold_trim.tcl)
nabeul_fem_HOLD_TRIM = 1

# Sign-off times no coupling, so the router's cures for nets that
# neighbours throw (3,400 buffers on nets into and over the partitions)
# are left out
nabeul_fem_NOISE_CURES = 0

# Estimates follow the extraction rules. With the kit's wire values the
# routed trees came 4 to 5% under their estimate, unevenly by branch.
nabeul_fem_EXTRACTION_ESTIMATES = 1

# The banks have no layout of their own
nabeul_fem_MACRO_BLACK_BOXES = fakeram7_2p_64x64
nabeul_fem_SHIFT_SDC       = constraints/nabeul_fem.shift.sdc
