# ----------------------------------------------------------------------
# pdn.tcl
# Supply grid of the nabeul_fem top
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------

# Rails on M1 and M2 and straps on M5 under the M8 and M9 mesh. The via
# stacks get cut pitches that keep the V6 and V8 spacing rules. The top
# is fed only at its M9 pins on the north and south edges, and M9 is thin,
# so the mesh pitch is set by the static drop at the banks mid-die (3.3%
# at a 21.6 um pitch against the top's share of 2.0%). The stacks from M5
# to M8 keep three rows of cuts, because their M6 and M7 pads may be at
# most 0.64 um wide across the strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The M8 straps cross each partition's M5 straps and reach them by stacked vias
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tributary \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# The banks' supply pins run across them on M4, so M5 straps over each bank
# join them to the M8 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_2p_64x64 \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 3

pdngen
