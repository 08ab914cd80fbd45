# ----------------------------------------------------------------------
# layout_setup.tcl
# Layout tool settings beyond OpenROAD's commands
# ----------------------------------------------------------------------

# laypnr buffers nets into and over hardened blocks against crosstalk,
# which sign-off does not time. A level can turn these cures off.
if {[info exists ::env(NOISE_CURES)] && $::env(NOISE_CURES) ne ""} {
    set_signoff_parts -noise_cures $::env(NOISE_CURES)
}
