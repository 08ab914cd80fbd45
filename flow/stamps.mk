# ----------------------------------------------------------------------
# stamps.mk
# Content stamps of the layout stages
# ----------------------------------------------------------------------

# A stage's outputs depend on its stamp and on the earlier stages' outputs
# in build/, not on the dates of its source files, so that a new checkout
# beside a kept build/ redoes nothing. The stamp holds the hash of each
# source file and the value of each setting. Its rule runs on every call
# but rewrites the file only when one of them changes, and make reads the
# stamp's date again after the rule. A stage that fails keeps its new
# stamp and runs again next time.
STAMP = $(PYTHON) scripts/stage_stamp.py

# Read by every layout session. FLOW_SDC and the other level values are
# those exported to the stamp.
LAYOUT_FILES    = flow/read_design.tcl flow/checks.tcl $(LAYOUT_SETUP) $(FLOW_SDC)
LAYOUT_SETTINGS = LAYOUT FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS DONT_USE \
                  LAYOUT_SETUP TOP BUILD_DIR LEVEL_DIR PLAN_TCL FLOW_SDC MACRO_LIBS MACRO_LIBS_SLOW \
                  MACRO_LIBS_FAST NOISE_CURES EXTRACTION_ESTIMATES START_DB CORNERS CORNER_LIBS CORNER_MACRO_LIBS

# Repair settings of the clock tree and global route
HOLD_SETTINGS   = HOLD_MARGIN HOLD_MARGIN_CTS HOLD_MARGIN_GRT BOUNDARY_HOLD_MARGIN_CTS BOUNDARY_HOLD_MARGIN_GRT CROSSING_HOLD_MARGIN_CTS CROSSING_HOLD_MARGIN_GRT BLOCK_HOLD_MARGIN_GRT \
                  HOLD_CELLS HOLD_CHAINS \
                  SETUP_MARGIN

# Each stamp names its files in STAMP_FILES and its settings in
# STAMP_SETTINGS, both set on the stamp alone. Settings are taken with
# THREADS as N, because the thread count changes no result: every output
# of the partition from synthesis to GDS was equal byte for byte at 2, 4
# and 8 threads.
stamp_setting  = --setting '$(subst ','\'',$(1)=$($(1)))'
stamp_settings = $(foreach THREADS,N,$(foreach name,$(STAMP_SETTINGS),$(call stamp_setting,$(name))))

# The check runs while make expands the line, which is then empty, so that
# make -n prints only the stages that would run. The + has make read the
# stamp's date again under -n and -q as after a real run.
build/%.hash: FORCE
	+@$(shell $(STAMP) $@ $(STAMP_FILES) $(stamp_settings) >&2)$(if \
	    $(filter 0,$(.SHELLSTATUS)),,$(error stamp $@ not written))
