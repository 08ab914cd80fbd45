# ----------------------------------------------------------------------
# layout_setup.tcl
# Layout tool settings beyond OpenROAD's commands
# ----------------------------------------------------------------------

# laypnr buffers nets into and over hardened blocks against crosstalk,
# which sign-off does not time. A level can turn these cures off.
if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) ne ""} {
    set_signoff_parts -noise_cures $::env(NOISE_CURES)
}

# Estimated wires foretell extraction from the kit's rules where a level
# asks; a later set_wire_rc would end that, so the flow is told.
if {[info exists ::env(EXTRACTION_ESTIMATES)] && $::env(EXTRACTION_ESTIMATES) eq "1"} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::estimates_from_rules 1
}

# Hold repair keeps slack in hand at ends that already meet the margin,
# which padded thousands of ends above it. Each stage's margin is derived
# to cover the next stage's drop, so ends that meet it get nothing.
set ::hold_repair_options {-hold_missed_only}
