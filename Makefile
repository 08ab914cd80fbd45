# ----------------------------------------------------------------------
# Makefile
# Synthesis, floorplan and placement of both levels
# ----------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
include flow/platform.mk
include flow/tributary/config.mk
include flow/nabeul_fem/config.mk
include macros/fakeram7_2p_64x64/views.mk

LEVELS  = tributary nabeul_fem
PYTHON ?= python3

export FLOW_DIR = flow
export THREADS TECH_LEF CELL_LEFS SLOW_LIBS DONT_USE

.PHONY: all synth floorplan place abstract equiv early check-floorplan check-flow-faults \
        signoff-function ci clean versions
all: place

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
early:     $(foreach level,$(LEVELS),early-$(level))
abstract:  build/tributary/tributary.lef $(foreach corner,ss tt ff,build/tributary/tributary_$(corner).lib)

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

define level_rules
build/$(1)/%: export TOP           = $$($(1)_TOP)
build/$(1)/%: export BUILD_DIR     = build/$(1)
build/$(1)/%: export LEVEL_DIR     = flow/$(1)
build/$(1)/%: export NETLIST       = build/$(1)/synth.v
build/$(1)/%: export FLOW_SDC      = $$($(1)_SDC)
build/$(1)/%: export PLAN_TCL      = build/$(1)/plan.tcl
build/$(1)/%: export MACRO_LEFS    = $$($(1)_MACRO_LEFS)
build/$(1)/%: export MACRO_LIBS    = $$($(1)_MACRO_LIBS)
build/$(1)/%: export PLACE_DENSITY = $$($(1)_PLACE_DENSITY)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) equiv-$(1) early-$(1) check-floorplan-$(1)
synth-$(1):     build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1):     build/$(1)/place.odb

# Synthesis
build/$(1)/synth.v: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_DEPENDS)
	@mkdir -p build/$(1)/logs
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT_DIR=build/$(1) SYNTH_SOURCES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	 SYNTH_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	 SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	 SYNTH_INCLUDE_DIRS="$$(sort $$(dir $$($(1)_RTL)))" \
	    $$(call SYNTH,build/$(1)) > build/$(1)/logs/synth.log 2>&1 || (tail -20 build/$(1)/logs/synth.log; false)
	@grep -h "FLOW-040" build/$(1)/logs/synth.log

# Floorplan plan from the synthesized area
build/$(1)/plan.tcl: build/$(1)/synth.v flow/$(1)/floorplan.toml flow/floorplan.py $$($(1)_DEPENDS)
	@$(PYTHON) flow/floorplan.py --config flow/$(1)/floorplan.toml --netlist $$< \
	    --lib $(SLOW_LIBS) --lef $$($(1)_MACRO_LEFS) --tcl $$@ --json build/$(1)/plan.json \
	    | tee build/$(1)/logs/plan.log

# Floorplan, scan swap, pins, taps and grid
build/$(1)/floorplan.odb: build/$(1)/plan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/read_design.tcl \
                          flow/checks.tcl flow/$(1)/pdn.tcl
	@mkdir -p build/$(1)/reports
	@echo "floorplan of $(1)"
	@$(LAYOUT) flow/floorplan.tcl > build/$(1)/logs/floorplan.log 2>&1 || (tail -20 build/$(1)/logs/floorplan.log; false)
	@grep -h "^floorplan:\|^scan_swap:" build/$(1)/logs/floorplan.log

# Placement with the chains stitched
build/$(1)/place.odb build/$(1)/place.def build/$(1)/place.v &: build/$(1)/floorplan.odb flow/place.tcl \
                          flow/scan_stitch.tcl flow/report_timing.tcl
	@echo "placement of $(1)"
	@$(LAYOUT) flow/place.tcl > build/$(1)/logs/place.log 2>&1 || (tail -20 build/$(1)/logs/place.log; false)
	@grep -h "^check_\|^scan_stitch:" build/$(1)/logs/place.log
	@sed '/^$$$$/q' build/$(1)/reports/place_timing.txt

# Placed netlist against the RTL
equiv-$(1): build/$(1)/place.v
	@echo "equivalence of $(1)"
	@EQUIV_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" THREADS=$(THREADS) \
	    $(EQUIV) $(1) $$($(1)_TOP) build/$(1)/place.v build/$(1)/stages "$$($(1)_CLOCKS)" \
	    "$$($(1)_BLACKBOXES)" $$($(1)_RTL) > build/$(1)/logs/equiv.log 2>&1 || (tail -20 build/$(1)/logs/equiv.log; false)
	@tail -1 build/$(1)/logs/equiv.log

# Constraints and taps of the placed level
early-$(1): build/$(1)/place.def
	signoff run signoff/$(1).toml --early build/$(1)/place.def --out build/signoff/$(1).early

check-floorplan-$(1): build/$(1)/place.def
	@$(PYTHON) scripts/check_floorplan.py --config flow/$(1)/floorplan.toml \
	    --plan build/$(1)/plan.json --def build/$(1)/place.def \
	    --chains build/$(1)/scan_chains.json --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------

# Each corner's view is written in a session of its own
build/tributary/tributary.lef build/tributary/tributary_ss.lib &: build/tributary/place.odb flow/abstract.tcl
	@VIEW_CORNER=ss $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_ss.log 2>&1

build/tributary/tributary_tt.lib: build/tributary/place.odb flow/abstract.tcl
	@VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_LIBS)" $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_tt.log 2>&1

build/tributary/tributary_ff.lib: build/tributary/place.odb flow/abstract.tcl
	@VIEW_CORNER=ff CORNER_LIBS="$(FAST_LIBS)" $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_ff.log 2>&1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The rule check must also reject a known bad input
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
	@$(PYTHON) scripts/check_floorplan.py --config flow/tributary/floorplan.toml \
	    --def tests/cases/tributary_pin_east.def --only pins --expect-fail

# The flow's own checks refuse planted faults, on the top's floorplan
check-flow-faults: build/nabeul_fem/floorplan.odb tests/cases/flow_faults.tcl flow/checks.tcl
	@TOP=nabeul_fem BUILD_DIR=build/nabeul_fem LEVEL_DIR=flow/nabeul_fem FLOW_SDC=$(nabeul_fem_SDC) \
	 PLAN_TCL=build/nabeul_fem/plan.tcl MACRO_LEFS="$(nabeul_fem_MACRO_LEFS)" MACRO_LIBS="$(nabeul_fem_MACRO_LIBS)" \
	    $(LAYOUT) tests/cases/flow_faults.tcl > build/nabeul_fem/logs/flow_faults.log 2>&1 \
	    || (tail -20 build/nabeul_fem/logs/flow_faults.log; false)
	@grep -h "refused" build/nabeul_fem/logs/flow_faults.log

# Function checks of each level, each in its own output folder
signoff-function: $(foreach level,$(LEVELS),signoff-function-$(level))

signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/signoff/$*.function

# The test command: every step runs, and any failure fails the whole
CI_STEPS = signoff-function place-tributary equiv-tributary check-floorplan-tributary \
           early-tributary abstract place-nabeul_fem check-floorplan-nabeul_fem \
           early-nabeul_fem check-floorplan check-flow-faults

ci:
	$(MAKE) --no-print-directory -k THREADS=8 $(CI_STEPS)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# Small layout picture of a level, from its latest layout
PICTURE_RESOLUTION ?= 0.5
picture-%:
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$($*_MACRO_LEFS)" \
	PICTURE_DEF=$(firstword $(wildcard build/$*/final.def) build/$*/place.def) \
	PICTURE_FILE=doc/layout_$*.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/layout_picture.tcl > build/$*/logs/picture.log 2>&1 \
	    || (tail -20 build/$*/logs/picture.log; false)
