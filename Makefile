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
include flow/stamps.mk

LEVELS  = tributary nabeul_fem
PYTHON ?= python3

export FLOW_DIR = flow
export LAYOUT_SETUP
export THREADS TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS DONT_USE

.PHONY: all synth floorplan place abstract views equiv early check-floorplan check-flow-faults \
        signoff-function ci clean versions
all: place

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
early:     $(foreach level,$(LEVELS),early-$(level))
abstract:  build/tributary/tributary.lef $(foreach corner,ss tt ff,build/tributary/tributary_$(corner).lib)
views:     abstract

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
build/$(1)/%: export MACRO_LIBS_SLOW = $$($(1)_MACRO_LIBS)
build/$(1)/%: export MACRO_LIBS_FAST = $$($(1)_MACRO_LIBS_FAST)
build/$(1)/%: export SETUP_MARGIN  = $$($(1)_SETUP_MARGIN)
build/$(1)/%: export HOLD_MARGIN   = $$($(1)_HOLD_MARGIN)
build/$(1)/%: export HOLD_MARGIN_CTS   = $$($(1)_HOLD_MARGIN_CTS)
build/$(1)/%: export HOLD_MARGIN_GRT   = $$($(1)_HOLD_MARGIN_GRT)
build/$(1)/%: export HOLD_MARGIN_ROUTE = $$($(1)_HOLD_MARGIN_ROUTE)
build/$(1)/%: export BOUNDARY_HOLD_MARGIN_CTS   = $$($(1)_BOUNDARY_HOLD_MARGIN_CTS)
build/$(1)/%: export BOUNDARY_HOLD_MARGIN_GRT   = $$($(1)_BOUNDARY_HOLD_MARGIN_GRT)
build/$(1)/%: export BOUNDARY_HOLD_MARGIN_ROUTE = $$($(1)_BOUNDARY_HOLD_MARGIN_ROUTE)
build/$(1)/%: export CROSSING_HOLD_MARGIN_CTS   = $$($(1)_CROSSING_HOLD_MARGIN_CTS)
build/$(1)/%: export BLOCK_HOLD_MARGIN_GRT   = $$($(1)_BLOCK_HOLD_MARGIN_GRT)
build/$(1)/%: export BLOCK_HOLD_MARGIN_ROUTE = $$($(1)_BLOCK_HOLD_MARGIN_ROUTE)
build/$(1)/%: export CROSSING_HOLD_MARGIN_GRT   = $$($(1)_CROSSING_HOLD_MARGIN_GRT)
build/$(1)/%: export CROSSING_HOLD_MARGIN_ROUTE = $$($(1)_CROSSING_HOLD_MARGIN_ROUTE)
build/$(1)/%: export ROUTE_ADJUSTMENT        = $$($(1)_ROUTE_ADJUSTMENT)
build/$(1)/%: export ROUTE_ADJUSTMENT_BOTTOM = $$($(1)_ROUTE_ADJUSTMENT_BOTTOM)
build/$(1)/%: export SHIFT_SDC     = $$($(1)_SHIFT_SDC)
build/$(1)/%: export ROUTE_SLEW_MARGIN = $$($(1)_ROUTE_SLEW_MARGIN)
build/$(1)/%: export PARTITION_CLOCKS  = $$($(1)_PARTITION_CLOCKS)
build/$(1)/%: export HOLD_CELLS        = $$($(1)_HOLD_CELLS)
build/$(1)/%: export HOLD_CHAINS       = $$($(1)_HOLD_CHAINS)
build/$(1)/%: export HOLD_TRIM         = $$($(1)_HOLD_TRIM)
build/$(1)/%: export NOISE_CURES       = $$($(1)_NOISE_CURES)
build/$(1)/%: export ROUTE_SETUP_MARGIN = $$($(1)_ROUTE_SETUP_MARGIN)
build/$(1)/%: export EXTRACTION_ESTIMATES = $$($(1)_EXTRACTION_ESTIMATES)

# A layout session of one level on a script of one's own, for inspection:
# make build/LEVEL/session SCRIPT=FILE [START_DB=build/LEVEL/STAGE.odb]
.PHONY: build/$(1)/session
build/$(1)/session:
	$(LAYOUT) $(SCRIPT)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) equiv-$(1) early-$(1) check-floorplan-$(1) check-utilization-$(1)
synth-$(1):     build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1):     build/$(1)/place.odb

# Synthesis, first without inferred clock gates. Its netlist names the
# registers on paths between clocks and at the ports, which stay ungated in
# the second build.
SYNTH_VARIABLES_$(1) = SYNTH_TOP=$$($(1)_TOP) SYNTH_SOURCES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	 SYNTH_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	 SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$$(THREADS) SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	 SYNTH_INCLUDE_DIRS="$$(sort $$(dir $$($(1)_RTL)))"

SYNTH_FILES_$(1)    = $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl
SYNTH_SETTINGS_$(1) = SYNTH SYNTH_VARIABLES_$(1) SYNTH_PARAMETERS

build/$(1)/stamps/synth_ungated.hash: STAMP_FILES    = $$(SYNTH_FILES_$(1))
build/$(1)/stamps/synth_ungated.hash: STAMP_SETTINGS = $$(SYNTH_SETTINGS_$(1))
build/$(1)/ungated/synth.v: build/$(1)/stamps/synth_ungated.hash $$($(1)_DEPENDS)
	@mkdir -p build/$(1)/logs build/$(1)/ungated
	@echo "synthesis of $(1) without inferred clock gates"
	@$$(SYNTH_VARIABLES_$(1)) SYNTH_OUT_DIR=build/$(1)/ungated \
	    $$(call SYNTH,build/$(1)/ungated) > build/$(1)/logs/synth_ungated.log 2>&1 \
	    || (tail -20 build/$(1)/logs/synth_ungated.log; false)

build/$(1)/stamps/gate_exclusions.hash: STAMP_FILES    = scripts/gate_exclusions.tcl $$($(1)_SDC)
build/$(1)/stamps/gate_exclusions.hash: STAMP_SETTINGS = LAYOUT SLOW_LIBS MACRO_LIBS TOP FLOW_SDC
build/$(1)/gate_exclusions.txt: build/$(1)/ungated/synth.v build/$(1)/stamps/gate_exclusions.hash
	@EXCLUSION_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" EXCLUSION_NETLIST=$$< EXCLUSION_TOP=$$($(1)_TOP) \
	 EXCLUSION_SDC=$$($(1)_SDC) EXCLUSION_OUT=$$@ \
	    $(LAYOUT) scripts/gate_exclusions.tcl > build/$(1)/logs/gate_exclusions.log 2>&1 \
	    || (tail -20 build/$(1)/logs/gate_exclusions.log; false)
	@grep -h "^gate exclusions:" build/$(1)/logs/gate_exclusions.log

build/$(1)/stamps/synth.hash: STAMP_FILES    = $$(SYNTH_FILES_$(1))
build/$(1)/stamps/synth.hash: STAMP_SETTINGS = $$(SYNTH_SETTINGS_$(1)) CLOCK_GATE GATE_MIN_BITS
build/$(1)/synth.v: build/$(1)/stamps/synth.hash $$($(1)_DEPENDS) build/$(1)/gate_exclusions.txt
	@mkdir -p build/$(1)/logs
	@echo "synthesis of $(1)"
	@$$(SYNTH_VARIABLES_$(1)) SYNTH_OUT_DIR=build/$(1) SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	 SYNTH_GATE_EXCEPT=build/$(1)/gate_exclusions.txt SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) \
	    $$(call SYNTH,build/$(1)) > build/$(1)/logs/synth.log 2>&1 || (tail -20 build/$(1)/logs/synth.log; false)
	@$(STAGE_MESSAGES) synth build/$(1)/logs/synth.log

# Floorplan plan from the synthesized area
build/$(1)/stamps/plan.hash: STAMP_FILES    = flow/$(1)/floorplan.toml flow/floorplan.py
build/$(1)/stamps/plan.hash: STAMP_SETTINGS = PYTHON SLOW_LIBS MACRO_LEFS
build/$(1)/plan.tcl: build/$(1)/synth.v build/$(1)/stamps/plan.hash $$($(1)_DEPENDS)
	@$(PYTHON) flow/floorplan.py --config flow/$(1)/floorplan.toml --netlist $$< \
	    --lib $(SLOW_LIBS) --lef $$($(1)_MACRO_LEFS) --tcl $$@ --json build/$(1)/plan.json \
	    | tee build/$(1)/logs/plan.log

# Floorplan, scan swap, pins, taps and grid
build/$(1)/stamps/floorplan.hash: STAMP_FILES    = flow/floorplan.tcl flow/scan_swap.tcl flow/$(1)/pdn.tcl $$(LAYOUT_FILES)
build/$(1)/stamps/floorplan.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS) NETLIST MACRO_LEFS
build/$(1)/floorplan.odb: build/$(1)/plan.tcl build/$(1)/stamps/floorplan.hash
	@mkdir -p build/$(1)/reports
	@echo "floorplan of $(1)"
	@$(LAYOUT) flow/floorplan.tcl > build/$(1)/logs/floorplan.log 2>&1 || (tail -20 build/$(1)/logs/floorplan.log; false)
	@grep -h "^floorplan:\|^scan_swap:" build/$(1)/logs/floorplan.log

# Placement with the chains stitched
build/$(1)/stamps/place.hash: STAMP_FILES    = flow/place.tcl flow/scan_stitch.tcl flow/scan_order.py flow/clock_taps.tcl \
                                               flow/report_timing.tcl $$(LAYOUT_FILES)
build/$(1)/stamps/place.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS) PLACE_DENSITY
build/$(1)/place.odb build/$(1)/place.def build/$(1)/place.v &: build/$(1)/floorplan.odb build/$(1)/stamps/place.hash
	@echo "placement of $(1)"
	@$(LAYOUT) flow/place.tcl > build/$(1)/logs/place.log 2>&1 || (tail -20 build/$(1)/logs/place.log; false)
	@grep -h "^check_\|^scan_stitch:" build/$(1)/logs/place.log
	@sed '/^$$$$/q' build/$(1)/reports/place_timing.txt

# Clock tree and repair at the slow and fast corners
build/$(1)/stamps/cts.hash: STAMP_FILES    = flow/cts.tcl flow/$(1)/cts.tcl flow/report_timing.tcl flow/clock_taps.tcl \
                                             flow/hold_chains.tcl $$(wildcard flow/$(1)/cts_shift.tcl flow/$(1)/clock_head.tcl flow/$(1)/tap_cells.tcl) \
                                             $$(if $$(wildcard flow/$(1)/cts_shift.tcl),$$($(1)_SHIFT_SDC)) $$(LAYOUT_FILES)
build/$(1)/stamps/cts.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS) $$(HOLD_SETTINGS) PARTITION_CLOCKS \
                                             $$(if $$(wildcard flow/$(1)/cts_shift.tcl),SHIFT_SDC)
build/$(1)/cts.odb: build/$(1)/place.odb build/$(1)/stamps/cts.hash $$($(1)_PARTITION_CLOCKS)
	@echo "clock tree of $(1)"
	@CORNERS="slow fast" $(LAYOUT) flow/cts.tcl > build/$(1)/logs/cts.log 2>&1 || (tail -20 build/$(1)/logs/cts.log; false)
	@if [ -f flow/$(1)/cts_shift.tcl ]; then \
	    FLOW_SDC=$$($(1)_SHIFT_SDC) $(LAYOUT) flow/$(1)/cts_shift.tcl > build/$(1)/logs/cts_shift.log 2>&1 \
	        || (tail -20 build/$(1)/logs/cts_shift.log; false); \
	    grep -h "^cts_shift:" build/$(1)/logs/cts_shift.log; fi
	@sed '/^$$$$/q' build/$(1)/reports/cts_timing.txt

# Global route and repair on its estimates
build/$(1)/stamps/grt.hash: STAMP_FILES    = flow/global_route.tcl flow/report_timing.tcl flow/clock_taps.tcl \
                                             flow/hold_chains.tcl $$(wildcard flow/$(1)/tap_cells.tcl) $$(LAYOUT_FILES)
build/$(1)/stamps/grt.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS) $$(HOLD_SETTINGS) ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_BOTTOM
build/$(1)/grt.odb: build/$(1)/cts.odb build/$(1)/stamps/grt.hash
	@echo "global route of $(1)"
	@CORNERS="slow fast" $(LAYOUT) flow/global_route.tcl > build/$(1)/logs/grt.log 2>&1 || (tail -20 build/$(1)/logs/grt.log; false)
	@$(STAGE_MESSAGES) global_route build/$(1)/logs/grt.log

# Detailed route
build/$(1)/stamps/route.hash: STAMP_FILES    = flow/detail_route.tcl flow/report_timing.tcl flow/hold_trim.tcl flow/hold_chains.tcl $$($(1)_SHIFT_SDC) $$(LAYOUT_FILES)
build/$(1)/stamps/route.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS) HOLD_MARGIN HOLD_MARGIN_ROUTE BOUNDARY_HOLD_MARGIN_ROUTE CROSSING_HOLD_MARGIN_ROUTE BLOCK_HOLD_MARGIN_ROUTE HOLD_CELLS HOLD_TRIM SHIFT_SDC ROUTE_SETUP_MARGIN \
                                               ROUTE_SLEW_MARGIN
build/$(1)/route.odb: build/$(1)/grt.odb build/$(1)/stamps/route.hash
	@echo "detailed route of $(1)"
	@CORNERS="slow fast" $(LAYOUT) flow/detail_route.tcl > build/$(1)/logs/route.log 2>&1 || (tail -20 build/$(1)/logs/route.log; false)
	@$(STAGE_MESSAGES) detail_route build/$(1)/logs/route.log

# Fill, extraction and final reports
build/$(1)/stamps/final.hash: STAMP_FILES    = flow/final.tcl flow/report_timing.tcl $$(wildcard flow/$(1)/eco.tcl flow/$(1)/tap_cells.tcl) \
                                               $$(LAYOUT_FILES)
build/$(1)/stamps/final.hash: STAMP_SETTINGS = $$(LAYOUT_SETTINGS)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/route.odb \
                          build/$(1)/stamps/final.hash
	@echo "final layout of $(1)"
	@CORNERS="slow fast" $(LAYOUT) flow/final.tcl > build/$(1)/logs/final.log 2>&1 || (tail -20 build/$(1)/logs/final.log; false)
	@cat build/$(1)/reports/final_timing.txt | sed '/^$$$$/q'

# GDS with the cells' and blocks' layouts
build/$(1)/stamps/gds.hash: STAMP_FILES    = flow/gds.py
build/$(1)/stamps/gds.hash: STAMP_SETTINGS = PYTHON_EXE PLATFORM_DIR TOP TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS \
                                             $(1)_MACRO_GDS $(1)_MACRO_BLACK_BOXES
build/$(1)/final.gds: build/$(1)/final.def build/$(1)/stamps/gds.hash $$($(1)_MACRO_GDS)
	@$$(PYTHON_EXE) flow/gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $$($(1)_TOP) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
	    --gds $(CELL_GDS) $$($(1)_MACRO_GDS) --black-box $$($(1)_MACRO_BLACK_BOXES) --out $$@ > build/$(1)/logs/gds.log 2>&1 || (tail -20 build/$(1)/logs/gds.log; false)
	@tail -1 build/$(1)/logs/gds.log

# Scratch session on the level's views, for trials: make build/LEVEL/scratch/NAME.done SCRIPT=...
build/$(1)/scratch/%.done: FORCE
	@mkdir -p build/$(1)/scratch
	@CORNERS="$$$${SCRATCH_CORNERS-slow fast}" $(LAYOUT) $$(SCRIPT) > build/$(1)/scratch/$$*.log 2>&1 \
	    || (tail -20 build/$(1)/scratch/$$*.log; false)
	@touch $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) signoff-$(1) equiv-final-$(1) hold-buffers-$(1) check-hold-buffers-$(1) \
        hold-paths-$(1) hold-endpoints-$(1)
cts-$(1):   build/$(1)/cts.odb
grt-$(1):   build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.gds
hold-buffers-$(1): build/$(1)/reports/hold_buffers.txt
check-hold-buffers-$(1): build/$(1)/hold_buffers_fault
hold-paths-$(1): build/$(1)/hold_paths
hold-endpoints-$(1): build/$(1)/hold_endpoints

# Whole sign-off run of the level
signoff-$(1): build/$(1)/final.gds build/$(1)/final.def
	signoff run signoff/$(1).toml --out build/signoff/$(1)

# Placed netlist against the RTL
equiv-$(1): build/$(1)/place.v
	@echo "equivalence of $(1)"
	@EQUIV_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" THREADS=$(THREADS) \
	    $(EQUIV) $(1) $$($(1)_TOP) build/$(1)/place.v build/$(1)/hints "$$($(1)_CLOCKS)" \
	    "$$($(1)_BLACKBOXES)" $$($(1)_RTL) > build/$(1)/logs/equiv.log 2>&1 || (tail -20 build/$(1)/logs/equiv.log; false)
	@tail -1 build/$(1)/logs/equiv.log

# Routed netlist against the RTL. The sign-off's own match of the final
# netlist to the RTL leaves some compare points of the top to random
# simulation (it names them in a note); this proof covers them, with
# scan_en held at 0 and the partitions and banks compared at their pins.
equiv-final-$(1): build/$(1)/final.v
	@echo "equivalence of $(1)'s routed netlist"
	@EQUIV_LIBS="$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" THREADS=$(THREADS) EQUIV_WORK=build/$(1)/equiv_final \
	    $(EQUIV) $(1) $$($(1)_TOP) build/$(1)/final.v build/$(1)/hints "$$($(1)_CLOCKS)" \
	    "$$($(1)_BLACKBOXES)" $$($(1)_RTL) > build/$(1)/logs/equiv_final.log 2>&1 || (tail -20 build/$(1)/logs/equiv_final.log; false)
	@tail -1 build/$(1)/logs/equiv_final.log

# Constraints and taps of the placed level
early-$(1): build/$(1)/place.def
	signoff run signoff/$(1).toml --early build/$(1)/place.def --out build/signoff/$(1).early

check-floorplan-$(1): build/$(1)/place.def
	@$(PYTHON) scripts/check_floorplan.py --config flow/$(1)/floorplan.toml \
	    --plan build/$(1)/plan.json --def build/$(1)/place.def --pending signoff/pending \
	    --chains build/$(1)/scan_chains.json --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)

# Hold repair buffers of the final layout by cell, path and chain
build/$(1)/reports/hold_buffers.txt: build/$(1)/final.odb build/$(1)/final.spef scripts/hold_buffers.py \
                                     scripts/hold_buffers.tcl
	@$(PYTHON) scripts/hold_buffers.py --timer "$(LAYOUT)" --db build/$(1)/final.odb --spef build/$(1)/final.spef \
	    --report $$@

# The count must refuse a repair buffer that serves no timed path
.PHONY: build/$(1)/hold_buffers_fault
build/$(1)/hold_buffers_fault: build/$(1)/final.odb build/$(1)/final.spef scripts/hold_buffers.py \
                               scripts/hold_buffers.tcl tests/cases/hold_buffer_unserved.tcl
	@$$(call expect_fault,$(PYTHON) scripts/hold_buffers.py --timer "$(LAYOUT)" --db build/$(1)/final.odb \
	    --spef build/$(1)/final.spef --edit tests/cases/hold_buffer_unserved.tcl \
	    --report build/$(1)/reports/hold_buffers_fault.txt)
	@echo "hold buffers: $(1): a buffer that serves no timed path refused as expected"

# Hold paths at FF of a database saved before the hold repair, classed by
# clock branch, under the level's margin unless HOLD_BELOW gives a slack:
# make hold-paths-LEVEL HOLD_DB=FILE [HOLD_BELOW=PS]
.PHONY: build/$(1)/hold_paths
build/$(1)/hold_paths: scripts/hold_buffers.py scripts/hold_buffers.tcl
	@test -f "$$(HOLD_DB)" || (echo "hold paths: HOLD_DB must name a database from before the hold repair"; false)
	@$(PYTHON) scripts/hold_buffers.py --timer "$(LAYOUT)" --db $$(HOLD_DB) --before-repair --worst 20 \
	    --below $$(or $$(HOLD_BELOW),$$($(1)_HOLD_MARGIN)) --report build/$(1)/reports/hold_paths.txt

# Hold slack of every endpoint in both modes at one corner, on the flow's
# extraction or another, as sign-off times each corner in a session of its
# own: make hold-endpoints-LEVEL [HOLD_CORNER=slow|fast HOLD_SPEF=FILE HOLD_NAME=NAME]
.PHONY: build/$(1)/hold_endpoints
build/$(1)/hold_endpoints: build/$(1)/final.odb build/$(1)/final.spef scripts/hold_endpoints.tcl
	@HOLD_SPEF=$$(or $$(HOLD_SPEF),build/$(1)/final.spef) \
	 HOLD_ENDPOINTS=build/$(1)/reports/hold_endpoints/$$(or $$(HOLD_NAME),final).tsv START_DB=build/$(1)/final.odb \
	 CORNERS=$$(or $$(HOLD_CORNER),fast) $(LAYOUT) scripts/hold_endpoints.tcl > build/$(1)/logs/hold_endpoints.log 2>&1 \
	    || (tail -20 build/$(1)/logs/hold_endpoints.log; false)
	@grep -h "^hold_endpoints:" build/$(1)/logs/hold_endpoints.log

# Utilization of the routed layout against the planned target
check-utilization-$(1): build/$(1)/final.def
	@$(PYTHON) scripts/check_floorplan.py --config flow/$(1)/floorplan.toml --routed --only utilization \
	    --plan build/$(1)/plan.json --def build/$(1)/final.def --pending signoff/pending \
	    --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------

# Each corner's view is written in a session of its own, from the routed
# and extracted partition
build/%/stamps/views.hash: STAMP_FILES    = flow/abstract.tcl $(LAYOUT_FILES)
build/%/stamps/views.hash: STAMP_SETTINGS = $(LAYOUT_SETTINGS) TYPICAL_LIBS BANK_VIEWS

build/tributary/tributary.lef build/tributary/tributary_ss.lib &: build/tributary/final.odb \
                          build/tributary/final.spef build/tributary/stamps/views.hash
	@VIEW_CORNER=ss $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_ss.log 2>&1

# The partition's clock report is written with its final layout
build/tributary/reports/final_clocks.txt: build/tributary/final.odb
	@test -f $@

build/tributary/tributary_tt.lib: build/tributary/final.odb build/tributary/final.spef build/tributary/stamps/views.hash
	@VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_LIBS)" CORNER_MACRO_LIBS= \
	    $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_tt.log 2>&1

build/tributary/tributary_ff.lib: build/tributary/final.odb build/tributary/final.spef build/tributary/stamps/views.hash
	@VIEW_CORNER=ff CORNER_LIBS="$(FAST_LIBS)" CORNER_MACRO_LIBS= \
	    $(LAYOUT) flow/abstract.tcl > build/tributary/logs/abstract_ff.log 2>&1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The rule check must also reject known bad inputs
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-scan-faults
	@$(PYTHON) scripts/check_floorplan.py --config flow/tributary/floorplan.toml \
	    --def tests/cases/tributary_pin_east.def --only pins --expect-fail

# The chain order rules pass the level's own chain list and refuse each
# bad list drawn from it, each for its own reason
SCAN_FAULTS = build/$*/scan_faults
.PHONY: check-scan-faults
check-scan-faults: $(foreach level,$(LEVELS),check-scan-faults-$(level))

check-scan-faults-%: build/%/place.def scripts/scan_chain_faults.py scripts/check_floorplan.py
	@rm -rf $(SCAN_FAULTS) && mkdir -p $(SCAN_FAULTS)
	@$(PYTHON) scripts/check_floorplan.py --config flow/$*/floorplan.toml --chains build/$*/scan_chains.json \
	    --only chain_order > $(SCAN_FAULTS)/good.log || (cat $(SCAN_FAULTS)/good.log; false)
	@$(PYTHON) scripts/scan_chain_faults.py --config flow/$*/floorplan.toml --chains build/$*/scan_chains.json \
	    --out $(SCAN_FAULTS) > /dev/null
	@while IFS=$$'\t' read -r fault rule expected; do \
	    log=$(SCAN_FAULTS)/$$fault.log; \
	    $(call expect_fault,$(PYTHON) scripts/check_floorplan.py --config flow/$*/floorplan.toml \
	        --chains $(SCAN_FAULTS)/$$fault.json --only chain_order > $$log); \
	    grep -F "FAIL  $$rule:" $$log | grep -F -- "$$expected" > /dev/null \
	        || (echo "scan faults: $*: $$fault: expected $$rule: $$expected"; cat $$log; false); \
	    echo "scan faults: $*: $$fault: $$(grep -F "FAIL  $$rule:" $$log | cut -c7-)"; \
	done < $(SCAN_FAULTS)/faults.txt
	@echo "scan faults: $*: $$(wc -l < $(SCAN_FAULTS)/faults.txt) bad lists refused as expected"

# The flow's own checks refuse planted faults, on the top's floorplan
check-flow-faults: build/nabeul_fem/floorplan.odb tests/cases/flow_faults.tcl flow/checks.tcl
	@TOP=nabeul_fem BUILD_DIR=build/nabeul_fem LEVEL_DIR=flow/nabeul_fem FLOW_SDC=$(nabeul_fem_SDC) \
	 PLAN_TCL=build/nabeul_fem/plan.tcl MACRO_LEFS="$(nabeul_fem_MACRO_LEFS)" MACRO_LIBS="$(nabeul_fem_MACRO_LIBS)" \
	    $(LAYOUT) tests/cases/flow_faults.tcl > build/nabeul_fem/logs/flow_faults.log 2>&1 \
	    || (tail -20 build/nabeul_fem/logs/flow_faults.log; false)
	@grep -h "refused" build/nabeul_fem/logs/flow_faults.log

# Stage stamps on a copy of the partition's plan stage. Touched sources
# must redo nothing, and a changed line or setting must redo the plan. A
# stamp blind to content and one written on every call must fail.
STAMP_CHECK = PYTHON=$(PYTHON) scripts/check_stamps.sh
STAMP_WORK  = build/stamps_check

.PHONY: check-stamps
check-stamps: build/tributary/plan.tcl scripts/check_stamps.sh scripts/stage_stamp.py
	@$(STAMP_CHECK) $(STAMP_WORK)/good
	@$(call expect_fault,$(STAMP_CHECK) $(STAMP_WORK)/names --fault names > $(STAMP_WORK)/names.log)
	@echo "stage stamps: content ignored: $$(tail -1 $(STAMP_WORK)/names.log)"
	@$(call expect_fault,$(STAMP_CHECK) $(STAMP_WORK)/always --fault always > $(STAMP_WORK)/always.log)
	@echo "stage stamps: written on every call: $$(tail -1 $(STAMP_WORK)/always.log)"
	@echo "stage stamps: both faulty stamps refused as expected"

# Function checks of each level, each in its own output folder
signoff-function: $(foreach level,$(LEVELS),signoff-function-$(level))

signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

# The test command: every step runs, and any failure fails the whole
CI_STEPS = signoff-function place-tributary equiv-tributary check-floorplan-tributary \
           early-tributary abstract place-nabeul_fem check-floorplan-nabeul_fem \
           early-nabeul_fem check-floorplan check-flow-faults activity-rules-rtl check-log-faults

ci:
	$(MAKE) --no-print-directory -k THREADS=8 $(CI_STEPS)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# Pictures of a level's floorplan with the supply mesh and wires left out,
# and of its clock nets, each drawn from the driver's pin to the loads' pins
picture-%:
	@$(PYTHON_EXE) flow/layout_picture.py --def $(firstword $(wildcard build/$*/final.def) build/$*/place.def) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS) --plan build/$*/plan.json --out doc/layout_$*.png

clock-picture-%:
	@$(PYTHON_EXE) flow/layout_picture.py --def build/$*/final.def --lef $(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS) \
	    --clock --clock-ports $($*_CLOCKS) --width 640 --out doc/clock_tree_$*.png

# ----------------------------------------------------------------------
# Proofs of the mutant survivors that no bench run can reach
# ----------------------------------------------------------------------
# Each patch in tests/cases/mutants repeats one survivor of the sign-off
# draw in a copy of the RTL. The proof holds it equal to the original at
# the top's ports, because the partition's own ports take commands that the
# top never gives (record_go held high). A partition survivor is proved with
# the partitions flat in the top, a top survivor with them as boxes, whose
# outputs are then free. Exit 0 alone passes.
EQUIV_MUTANT_RESETS_tributary     = rst_fast_n rst_half_n
EQUIV_MUTANT_RESETS_nabeul_fem    = rst_n
EQUIV_MUTANT_CONSTANTS_tributary  = scan_en
EQUIV_MUTANT_CONSTANTS_nabeul_fem = scan_en scan_mode
EQUIV_MUTANT_CLOCKS_tributary     = clk_fast clk_half
EQUIV_MUTANT_CLOCKS_nabeul_fem    = clk_fast scan_clk
MUTANT_PATCHES = $(sort $(wildcard tests/cases/mutants/*.patch))

.PHONY: mutant-equiv
mutant-equiv mutant-equiv-%: THREADS = 4
mutant-equiv:
	@status=0; for patch in $(MUTANT_PATCHES); do \
	    $(MAKE) --no-print-directory mutant-equiv-nabeul_fem PATCH=$$patch || status=1; done; exit $$status

mutant-equiv-%:
	@echo "mutant proof $(notdir $(PATCH)) at $*"
	@mkdir -p build/$*/mutant_equiv
	@EQUIV_LIBS="$(abspath $(SLOW_LIBS) $(filter-out %/tributary_ss.lib,$($*_MACRO_LIBS)))" \
	 SYNTH_SDC=$($*_SDC) THREADS=$(THREADS) \
	    $(EQUIV_MUTANT) $* $($*_TOP) $(PATCH) "$(EQUIV_MUTANT_CLOCKS_$*)" "$(EQUIV_MUTANT_RESETS_$*)" \
	    "$(EQUIV_MUTANT_CONSTANTS_$*)" "$(if $(filter nabeul_fem_%,$(notdir $(PATCH))),tributary)" $($*_RTL) > build/$*/mutant_equiv/$(notdir $(PATCH)).log 2>&1 \
	    || (tail -5 build/$*/mutant_equiv/$(notdir $(PATCH)).log; false)
	@tail -1 build/$*/mutant_equiv/$(notdir $(PATCH)).log

# ----------------------------------------------------------------------
# Replay of a top survivor's counterexample
# ----------------------------------------------------------------------
# The boxed proof of the survivor must end NOT-EQUIVALENT, so its exit 1 is
# expected here, and it leaves the trace of the first difference. The
# replay drives that trace into the top's RTL with the partitions flat,
# original against mutant, in zero-delay order and with the survivor's
# crossing in the order that sign-off's hold check gives it, then runs
# every testbench case on the four designs. A planted fault in a port
# register must be seen first.
SURVIVOR        ?= nabeul_fem_26
SURVIVOR_BUDGET ?= 300
SURVIVOR_PROOF   = build/nabeul_fem/mutant_equiv/$(SURVIVOR)
SURVIVOR_REPLAY  = $(PYTHON) scripts/survivor_replay.py --patch tests/cases/mutants/$(SURVIVOR).patch \
                       --trace $(SURVIVOR_PROOF)/difference.vcd --report $(SURVIVOR_PROOF)/report.json \
                       --verdict $(EQUIV_DIFFERENCE) --cell-models $(CELL_MODELS)

$(SURVIVOR_PROOF)/difference.vcd: tests/cases/mutants/$(SURVIVOR).patch $(nabeul_fem_RTL) tools/equiv_mutant.sh \
                                  $(BANK_FILES)
	-@$(MAKE) --no-print-directory mutant-equiv-nabeul_fem PATCH=$< EQUIV_BUDGET_S=$(SURVIVOR_BUDGET)
	@test -f $@ || (echo "survivor replay: the proof of $(SURVIVOR) left no counterexample"; false)

# A saved report of the same proof that ran out of budget must be refused
# before any replay
SURVIVOR_OTHER_VERDICT = tools/log_faults/proof_budget.json

.PHONY: survivor-replay check-survivor-verdict
check-survivor-verdict:
	@mkdir -p build/sim
	@status=0; $(SURVIVOR_REPLAY) --report $(SURVIVOR_OTHER_VERDICT) --work build/sim/survivor_verdict \
	    > build/sim/survivor_verdict.log || status=$$?; cat build/sim/survivor_verdict.log; \
	    test $$status -eq 2 && grep -q "the proof ended" build/sim/survivor_verdict.log \
	    || (echo "survivor replay: a proof with another verdict not refused"; false)
	@echo "survivor replay: a proof with another verdict refused as expected"

survivor-replay: $(SURVIVOR_PROOF)/difference.vcd scripts/survivor_replay.py scripts/survivor_replay_tb.sv \
                 check-survivor-verdict
	@mkdir -p build/sim
	@$(call expect_fault,$(SURVIVOR_REPLAY) --work build/sim/survivor_fault --fault --no-bench --starts x \
	    --extra-cycles 50 > build/sim/survivor_fault.log)
	@echo "survivor replay: tap_hold low in reset seen as expected"
	@$(SURVIVOR_REPLAY) --work build/sim/survivor_replay

# ----------------------------------------------------------------------
# The new RTL against release 1.1's
# ----------------------------------------------------------------------
# Release 1.1's RTL is read from its commit. The candidate is the level's
# build without inferred gates, so that its enables stay multiplexers and
# the proof meets a clock gate only where either RTL has one. There the
# gates are read as enables, since release 1.1 gates real_fft and
# moment_accumulator where the new RTL loads under enables, and the new
# RTL gates the record store's words. No answer within the budget fails.
RELEASE_1_1                = f74c568
RELEASE_DIR                = build/release_1_1
RELEASE_FOLDERS_tributary  = rtl/common rtl/tributary
RELEASE_FOLDERS_nabeul_fem = rtl/common rtl/tributary rtl/top
EQUIV_RELEASE_BUDGET_S     = 600
release_rtl = $(wildcard $(addsuffix /*.sv,$(addprefix $(RELEASE_DIR)/,$(RELEASE_FOLDERS_$(1)))))

$(RELEASE_DIR)/files.txt:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@git archive $(RELEASE_1_1) rtl | tar -x -C $(RELEASE_DIR)
	@cd $(RELEASE_DIR) && find rtl -name '*.sv' | sort > files.txt

.PHONY: equiv-release equiv-release-fault
equiv-release: $(foreach level,$(LEVELS),equiv-release-$(level))

equiv-release-%: build/%/ungated/synth.v $(RELEASE_DIR)/files.txt
	@echo "equivalence of $* against release 1.1"
	@EQUIV_LIBS="$(SLOW_LIBS) $($*_MACRO_LIBS)" THREADS=$(THREADS) EQUIV_WORK=build/$*/equiv_release \
	 EQUIV_BUDGET_S=$(EQUIV_RELEASE_BUDGET_S) EQUIV_CLOCK_GATES=as_enables \
	    $(EQUIV) $* $($*_TOP) build/$*/ungated/synth.v build/$*/ungated/stages "$($*_CLOCKS)" "$($*_BLACKBOXES)" \
	    $(call release_rtl,$*) > build/$*/logs/equiv_release.log 2>&1 || (tail -3 build/$*/logs/equiv_release.log; false)
	@tail -1 build/$*/logs/equiv_release.log

# The partition whose word gate lost its word select must be refused
equiv-release-fault: build/tributary/patched/record_word_select/synth.v $(RELEASE_DIR)/files.txt
	@$(call expect_fault,EQUIV_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) EQUIV_WORK=build/tributary/equiv_release_fault \
	    EQUIV_BUDGET_S=$(EQUIV_RELEASE_BUDGET_S) EQUIV_CLOCK_GATES=as_enables $(EQUIV) tributary tributary \
	    build/tributary/patched/record_word_select/synth.v build/tributary/patched/record_word_select/hints \
	    "$(tributary_CLOCKS)" "" $(call release_rtl,tributary) > build/tributary/logs/equiv_release_fault.log 2>&1)
	@tail -1 build/tributary/logs/equiv_release_fault.log
	@echo "equivalence against release 1.1: a word gate without its word select refused as expected"

# ----------------------------------------------------------------------
# Scan shift, reset, divider copy, clock gate and two-lane simulations
# ----------------------------------------------------------------------
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
BANK_MODEL  = macros/fakeram7_2p_64x64/fakeram7_2p_64x64.sv
export SIMULATE_SCRIPT SIMULATOR_MESSAGES TIMER_MESSAGES

SCAN_SHIFT_tributary  = $(PYTHON) scripts/scan_shift.py --level tributary --netlist build/tributary/place.v \
                            --chains build/tributary/scan_chains.json --cell-models $(CELL_MODELS)
SCAN_SHIFT_nabeul_fem = $(PYTHON) scripts/scan_shift.py --level nabeul_fem --netlist build/nabeul_fem/place.v \
                            --chains build/nabeul_fem/scan_chains.json --partition-netlist build/tributary/place.v \
                            --partition-chains build/tributary/scan_chains.json --macro-model $(BANK_MODEL) \
                            --cell-models $(CELL_MODELS)
RESET_XCHECK_tributary  = $(PYTHON) scripts/reset_xcheck.py --level tributary --cell-models $(CELL_MODELS)
RESET_XCHECK_nabeul_fem = $(PYTHON) scripts/reset_xcheck.py --level nabeul_fem --macro-model $(BANK_MODEL) \
                              --cell-models $(CELL_MODELS)
RESET_NETLIST_tributary  = --netlist build/tributary/place.v
RESET_NETLIST_nabeul_fem = --netlist build/nabeul_fem/place.v --partition-netlist build/tributary/place.v
DIVIDER_COPIES = $(PYTHON) scripts/divider_copies.py --netlist build/nabeul_fem/place.v \
                     --partition-netlist build/tributary/place.v --macro-model $(BANK_MODEL) --cell-models $(CELL_MODELS)

# A planted fault must fail its check (exit 1), not merely stop it
expect_fault = rc=0; $(1) || rc=$$?; test $$rc -eq 1 || (echo "planted fault not refused: $(1)"; false)

.PHONY: scan-shift reset-xcheck divider-copies divider-copies-faults check-sim-faults bench-lanes2
scan-shift:   $(foreach level,$(LEVELS),scan-shift-$(level))
reset-xcheck: $(foreach level,$(LEVELS),reset-xcheck-$(level))

scan-shift-tributary:   build/tributary/place.v
scan-shift-nabeul_fem:  build/nabeul_fem/place.v build/tributary/place.v
reset-xcheck-tributary:  build/tributary/place.v
reset-xcheck-nabeul_fem: build/nabeul_fem/place.v build/tributary/place.v

scan-shift-%:
	@$(SCAN_SHIFT_$*) --work build/$*/scan_shift

# The placed netlist and the RTL, each from X
reset-xcheck-%:
	@$(RESET_XCHECK_$*) $(RESET_NETLIST_$*) --work build/$*/reset_xcheck
	@$(RESET_XCHECK_$*) --rtl $($*_RTL) --work build/$*/reset_xcheck_rtl

# Both divider copies against the balanced count, from X and random starts
divider-copies: build/nabeul_fem/place.v build/tributary/place.v
	@$(DIVIDER_COPIES) --work build/nabeul_fem/divider_copies

# A strip copy flop that toggles freely, and one that misses the clear and
# the hold, must each fail
divider-copies-faults: build/nabeul_fem/place.v build/tributary/place.v
	@$(call expect_fault,$(DIVIDER_COPIES) --work build/nabeul_fem/divider_own_fault --starts x 1 --fault own)
	@$(call expect_fault,$(DIVIDER_COPIES) --work build/nabeul_fem/divider_unheld_fault --starts x 1 --fault unheld)

check-sim-faults: build/tributary/place.v build/nabeul_fem/place.v divider-copies-faults
	@$(call expect_fault,$(SCAN_SHIFT_tributary) --work build/tributary/scan_fault --fault 2:300)
	@$(call expect_fault,$(SCAN_SHIFT_nabeul_fem) --work build/nabeul_fem/scan_fault --fault 4:200)
	@$(call expect_fault,$(SCAN_SHIFT_nabeul_fem) --work build/nabeul_fem/divider_fault --fault divider)
	@$(call expect_fault,$(SCAN_SHIFT_nabeul_fem) --work build/nabeul_fem/strip_divider_fault --fault strip-divider)
	@$(call expect_fault,$(RESET_XCHECK_nabeul_fem) $(RESET_NETLIST_nabeul_fem) --work build/nabeul_fem/reset_fault --fault cfg_ready)
	@$(call expect_fault,$(RESET_XCHECK_tributary) $(RESET_NETLIST_tributary) --work build/tributary/reset_fault --fault bin_valid)
	@$(call expect_fault,$(RESET_XCHECK_nabeul_fem) --rtl $(nabeul_fem_RTL) --work build/nabeul_fem/reset_skip --skip-reset)

# Closed cycles of every clock gate of the gated netlists in the idle,
# workload and gaps runs, against an RTL twin that the testbench drives
# beside them, with every load checked and each record store word held to
# its writes. A fit gate that misses its take and the patched partitions
# below must each fail it.
GATE_ACTIVITY = $(PYTHON) scripts/gate_activity.py --netlist build/nabeul_fem/place.v --macro-model $(BANK_MODEL) \
                    --cell-models $(CELL_MODELS)

# Survivors of the mutant draws that change only the gates' activity (31
# of release 1.2's draw), and a word gate without its word select
GATE_PATCHES = tests/cases/mutants/tributary_4.patch tests/cases/mutants/tributary_30.patch \
               tests/cases/mutants/tributary_91.patch tests/cases/mutants/tributary_105.patch \
               tests/cases/gate_faults/tributary_31.patch tests/cases/gate_faults/record_word_select.patch
gate_patched = build/tributary/patched/$(basename $(notdir $(1)))/synth.v

# The partition with one patch, through the gated synthesis with the
# original's exclusions
define patched_rules
$(call gate_patched,$(1)): $(1) $(tributary_RTL) $(tributary_SDC) tools/synth.tcl build/tributary/gate_exclusions.txt
	@rm -rf $$(@D) && mkdir -p $$(@D)/source
	@cp --parents $(tributary_RTL) $$(@D)/source/
	@patch -s -p1 -d $$(@D)/source < $(1)
	@$$(SYNTH_VARIABLES_tributary) SYNTH_OUT_DIR=$$(@D) SYNTH_SOURCES="$$(addprefix $$(@D)/source/,$(tributary_RTL))" \
	 SYNTH_INCLUDE_DIRS="$$(sort $$(dir $$(addprefix $$(@D)/source/,$(tributary_RTL))))" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	 SYNTH_GATE_EXCEPT=build/tributary/gate_exclusions.txt SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) \
	    $$(call SYNTH,$$(@D)) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
endef

$(foreach patch,$(GATE_PATCHES),$(eval $(call patched_rules,$(patch))))

.PHONY: gate-activity
gate-activity: build/nabeul_fem/place.v build/tributary/place.v $(foreach patch,$(GATE_PATCHES),$(call gate_patched,$(patch)))
	@$(GATE_ACTIVITY) --partition-netlist build/tributary/place.v --work build/sim/gate_activity
	@$(call expect_fault,$(GATE_ACTIVITY) --partition-netlist build/tributary/place.v --work build/sim/gate_fault \
	    --fault fit --runs workload > build/sim/gate_fault.log)
	@echo "gate activity: a fit gate that misses its take refused as expected"
	@for patch in $(GATE_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    $(call expect_fault,$(GATE_ACTIVITY) --partition-netlist build/tributary/patched/$$name/synth.v \
	        --patch $$patch --work build/sim/gate_$$name > build/sim/gate_$$name.log); \
	    echo "gate activity: $$name refused: $$(grep -m1 -o 'FAIL (.*' build/sim/gate_$$name.log)"; done

# Activity rules of the interface specification, bound into the testbench
# beside its own checks. The sign-off's testbench may not reach inside the
# design, so they run here: every run on the RTL and on each fault listed,
# then on each level's synthesized and routed netlist, where only the
# partitions' ports remain. A list with a wrong expectation must fail.
ACTIVITY_RULES = $(PYTHON) scripts/activity_rules.py --cell-models $(CELL_MODELS) --macro-model $(BANK_MODEL) \
                     --jobs 8
ACTIVITY_NETLISTS = build/tributary/synth.v build/tributary/final.v build/nabeul_fem/synth.v build/nabeul_fem/final.v

.PHONY: activity-rules activity-rules-rtl
activity-rules-rtl:
	@$(ACTIVITY_RULES) --faults tests/cases/activity_faults/faults.txt --work build/sim/activity_rules_rtl
	@mkdir -p build/sim
	@$(call expect_fault,$(ACTIVITY_RULES) --faults tests/cases/activity_faults/wrong_expectation.txt \
	    --run +test=workload --work build/sim/activity_wrong > build/sim/activity_wrong.log)
	@echo "activity rules: $$(grep -m1 -o 'FAIL (.*' build/sim/activity_wrong.log), as expected"

activity-rules: activity-rules-rtl $(ACTIVITY_NETLISTS)
	@$(ACTIVITY_RULES) --partition-netlist build/tributary/synth.v --partition-netlist build/tributary/final.v \
	    --top-netlist build/nabeul_fem/synth.v:build/tributary/synth.v \
	    --top-netlist build/nabeul_fem/final.v:build/tributary/final.v --work build/sim/activity_rules

# ----------------------------------------------------------------------
# Partition replay
# ----------------------------------------------------------------------
# The testbench's nine runs on the RTL, with the input pins of each
# partition captured at its own clock edges, give the replay files of the
# partition's testbench. partition-replay fails where one differs from the
# committed copy, and partition-replay-update rewrites that copy. Every check
# of the generator must refuse its saved bad capture, and the comparison a
# committed file with one bit flipped.
PARTITION_REPLAY = $(PYTHON) scripts/partition_replay.py
REPLAY_COMMITTED = tests/cases/partition/replay
REPLAY_WORK      = build/partition_replay
REPLAY_FAULTS    = tests/cases/replay_faults
REPLAY_FLIPPED   = $(REPLAY_WORK)/flipped

.PHONY: partition-replay partition-replay-update check-partition-replay-faults
partition-replay:
	@$(PARTITION_REPLAY) --cell-models $(CELL_MODELS) --work $(REPLAY_WORK) --jobs 4 --compare $(REPLAY_COMMITTED)

partition-replay-update:
	@$(PARTITION_REPLAY) --cell-models $(CELL_MODELS) --work $(REPLAY_WORK) --jobs 4
	@rm -rf $(REPLAY_COMMITTED) && mkdir -p $(REPLAY_COMMITTED)
	@cp $(REPLAY_WORK)/replay/*.hex $(REPLAY_COMMITTED)/
	@echo "partition replay: $$(ls $(REPLAY_COMMITTED)/*.hex | wc -l) files written to $(REPLAY_COMMITTED)"

check-partition-replay-faults:
	@start=$$(date +%s.%N); mkdir -p $(REPLAY_WORK)/faults; \
	grep -v '^#\|^$$' $(REPLAY_FAULTS)/faults.txt | while read -r fault expected; do \
	    log=$(REPLAY_WORK)/faults/$$fault.log; \
	    judge="$(PARTITION_REPLAY) --capture $(REPLAY_FAULTS)/$$fault --out $(REPLAY_WORK)/faults/$$fault \
	        --case ports --copy xi"; \
	    if [ "$$expected" = pass ]; then $$judge > $$log || (cat $$log; false); \
	    else $(call expect_fault,$$judge > $$log); \
	        grep -qF "$$expected" $$log || (echo "$$fault: expected '$$expected', got: $$(tail -1 $$log)"; false); fi; \
	    echo "partition replay: $$fault: $$(grep -o 'PASS.*\|FAIL.*' $$log | tail -1)"; done; \
	rm -rf $(REPLAY_FLIPPED) && cp -r $(REPLAY_COMMITTED) $(REPLAY_FLIPPED); \
	sed -i '10{h; s/.*\(.\)$$/\1/; y/0123456789abcdef/1032547698badcfe/; x; s/.$$//; G; s/\n//}' \
	    $(REPLAY_FLIPPED)/ports.xi.hex; \
	cmp -s $(REPLAY_FLIPPED)/ports.xi.hex $(REPLAY_COMMITTED)/ports.xi.hex && (echo "no bit flipped"; false); \
	$(call expect_fault,$(PARTITION_REPLAY) --generated $(REPLAY_FLIPPED) --compare $(REPLAY_COMMITTED) \
	    > $(REPLAY_WORK)/faults/flipped.log); \
	echo "partition replay: flipped bit: $$(grep -o 'FAIL.*' $(REPLAY_WORK)/faults/flipped.log)"; \
	echo "partition replay: every fault refused as expected in $$(echo "$$(date +%s.%N) - $$start" | bc) s"

CI_STEPS += check-partition-replay-faults partition-replay

LANES2_WORK ?= build/sim/lanes2
bench-lanes2:
	@$(PYTHON) scripts/bench_lanes.py --cell-models $(CELL_MODELS) --work $(LANES2_WORK)

# ----------------------------------------------------------------------
# Partition testbench
# ----------------------------------------------------------------------
# The partition's own testbench replays the top's runs and its own reset
# runs on the partition's pins. Its stimulus and expected files are
# committed; a fresh copy that differs from them fails, and so must a
# changed expected file.
PARTITION_TESTS    = tests/cases/partition
PARTITION_WORK     = build/sim/partition
PARTITION_REPLAYS  = $(wildcard $(PARTITION_TESTS)/replay/*.hex) $(wildcard $(PARTITION_TESTS)/own/*.hex)
PARTITION_FAULTS   = $(PYTHON) scripts/partition_bench_faults.py --cell-models $(CELL_MODELS) --jobs 8
PARTITION_MUTANTS ?= build/signoff/tributary/mutants/mutants.csv
RELEASE_MUTANTS   ?= runs/087_tributary_mutants.csv

.PHONY: partition-expect check-partition-expect check-partition-expect-faults check-partition-bench-faults \
        partition-mutants
partition-expect:
	$(PYTHON) scripts/partition_own.py
	$(PYTHON) scripts/partition_bad_inputs.py
	$(PYTHON) scripts/partition_expect.py $(PARTITION_TESTS)/replay/*.hex $(PARTITION_TESTS)/own/*.hex \
	    --out $(PARTITION_TESTS)/expect

check-partition-expect:
	@rm -rf $(PARTITION_WORK)/fresh && mkdir -p $(PARTITION_WORK)/fresh
	@$(PYTHON) scripts/partition_own.py --out $(PARTITION_WORK)/fresh/own > /dev/null
	@$(PYTHON) scripts/partition_expect.py $(PARTITION_REPLAYS) --out $(PARTITION_WORK)/fresh/expect > /dev/null
	diff -r $(PARTITION_WORK)/fresh/own $(PARTITION_TESTS)/own
	diff -r $(PARTITION_WORK)/fresh/expect $(PARTITION_TESTS)/expect
	@cp -r $(PARTITION_TESTS)/expect $(PARTITION_WORK)/changed
	@sed -i '$$ s/.$$/x/' $$(ls $(PARTITION_WORK)/changed/*.hex | head -1)
	@rc=0; diff -rq $(PARTITION_WORK)/fresh/expect $(PARTITION_WORK)/changed > /dev/null || rc=$$?; \
	    rm -rf $(PARTITION_WORK)/changed; test $$rc -eq 1 || (echo "a changed expected file was not refused"; false)
	@echo "partition expected files: equal to a fresh copy; a changed one refused as expected"

# Every refusal of the expected-file generator, each on a small stimulus
# file, and two files it must accept
EXPECT_FAULTS = tests/cases/partition_expect_faults

check-partition-expect-faults:
	@rm -rf $(PARTITION_WORK)/bad && mkdir -p $(PARTITION_WORK)/bad
	@$(PYTHON) scripts/partition_bad_inputs.py --out $(PARTITION_WORK)/bad > /dev/null
	diff -r -x faults.txt $(PARTITION_WORK)/bad/partition_expect_faults $(EXPECT_FAULTS)
	diff -r $(PARTITION_WORK)/bad/partition_bench_inputs tests/cases/partition_bench_inputs
	@grep -v '^#\|^$$' $(EXPECT_FAULTS)/faults.txt | while read -r fault expected; do \
	    log=$(PARTITION_WORK)/bad/$$fault.log; \
	    judge="$(PYTHON) scripts/partition_expect.py $(EXPECT_FAULTS)/$$fault.hex --out $(PARTITION_WORK)/bad/out"; \
	    if [ "$$expected" = pass ]; then $$judge > $$log || (cat $$log; false); \
	    else $(call expect_fault,$$judge > $$log); \
	        grep -qF "$$expected" $$log || (echo "$$fault: expected '$$expected', got: $$(tail -1 $$log)"; false); fi; \
	    echo "partition expect: $$fault: $$(tail -1 $$log | sed 's/^partition_expect: //')"; done
	@test $$(ls $(EXPECT_FAULTS)/*.hex | wc -l) -eq $$(grep -cv '^#\|^$$' $(EXPECT_FAULTS)/faults.txt) \
	    || (echo "a stimulus file of $(EXPECT_FAULTS) is not listed"; false)
	@echo "partition expect: every refusal seen, both good files accepted"

# The testbench on the RTL passes every run, and each listed fault fails
check-partition-bench-faults: THREADS = 1
check-partition-bench-faults:
	@$(PARTITION_FAULTS) --faults tests/cases/partition_faults/faults.txt --work $(PARTITION_WORK)/faults

# The partition's sign-off runs on freshly captured replay files and
# expected files, each equal to its committed copy
signoff-tributary: partition-replay check-partition-expect

# A mutant draw of the partition against release 1.2's, mutant by mutant.
# The reference is the mutants.csv of the clean build of run 087, as the
# sign-off wrote it.
partition-mutants:
	@$(PYTHON) scripts/compare_mutants.py $(RELEASE_MUTANTS) $(PARTITION_MUTANTS) --must-catch 14

CI_STEPS += check-partition-expect check-partition-expect-faults check-partition-bench-faults

# Every script that reads a simulator or timer log judges each saved log of
# tools/log_faults with its own function: a good log must pass, and a
# log cut short, one with the tool's error line or a nonzero exit must fail
LOG_FAULTS = tools/log_faults
.PHONY: check-log-faults
check-log-faults:
	@grep -v '^#\|^$$' $(LOG_FAULTS)/cases.txt | while read -r function log code expected; do \
	    judge="$(PYTHON) scripts/check_log.py $$function $(LOG_FAULTS)/$$log --exit $$code"; \
	    if [ "$$expected" = pass ]; then $$judge; else $(call expect_fault,$$judge); fi; done
	@echo "log checks: every bad log of $(LOG_FAULTS) refused as expected"

# The stage summary judges each saved stage log of tools/log_faults as
# listed, after the listed edit: a good log must pass, and one with its
# closing figure cut or left unmet must fail
STAGE_CASES = $(LOG_FAULTS)/stage_cases.txt
STAGE_WORK  = build/stage_messages
.PHONY: check-stage-messages
check-stage-messages:
	@rm -rf $(STAGE_WORK) && mkdir -p $(STAGE_WORK); number=0; \
	grep -v '^#\|^$$' $(STAGE_CASES) | while read -r stage log edit expected; do \
	    number=$$((number + 1)); edited=$(STAGE_WORK)/$$number.$$log; \
	    if [ "$$edit" = - ]; then cp $(LOG_FAULTS)/$$log $$edited; \
	    else sed "$$edit" $(LOG_FAULTS)/$$log > $$edited; \
	        cmp -s $$edited $(LOG_FAULTS)/$$log && { echo "stage summary: edit $$edit changed nothing"; exit 1; }; fi; \
	    if [ "$$expected" = pass ]; then $(STAGE_MESSAGES) $$stage $$edited > $$edited.out 2>&1 \
	        || { cat $$edited.out; exit 1; }; \
	    else $(call expect_fault,$(STAGE_MESSAGES) $$stage $$edited > $$edited.out 2>&1) || exit 1; fi; \
	    echo "stage summary: $$stage $$log $$edit: $$expected"; done
	@echo "stage summary: every saved stage log judged as listed"

CI_STEPS += check-stage-messages

# ----------------------------------------------------------------------
# Flat timing, crossings, clock insertion and utilization
# ----------------------------------------------------------------------

# Each takes the latest layout of both levels: sign-off's extraction, the
# final layout, or else the furthest database with estimated wires. A
# whole sign-off run elsewhere is named as LEVEL=FOLDER in SIGNOFF_RESULTS,
# and LEVEL=STAGE in LAYOUT_STAGES holds a level to one stage.
flat-timing crossing-report clock-insertion check-report-scripts: THREADS = 4

SIGNOFF_RESULTS ?=
LAYOUT_STAGES   ?=
FLAT_ARGS = --timer "$(LAYOUT)" --libs SS="$(SLOW_LIBS)" --libs TT="$(TYPICAL_LIBS)" --libs FF="$(FAST_LIBS)" \
            --macro-libs SS=$(BANK_VIEWS)/fakeram7_2p_64x64_ss.lib \
            --macro-libs TT=$(BANK_VIEWS)/fakeram7_2p_64x64_tt.lib \
            --macro-libs FF=$(BANK_VIEWS)/fakeram7_2p_64x64_ff.lib \
            $(addprefix --partition-libs SS=,$(wildcard build/tributary/tributary_ss.lib)) \
            $(addprefix --results ,$(SIGNOFF_RESULTS)) $(addprefix --stage ,$(LAYOUT_STAGES))

.PHONY: flat-timing crossing-report clock-insertion utilization-report reports check-report-scripts

# Every report runs, and any miss fails the whole
reports:
	@status=0; for report in flat-timing crossing-report clock-insertion utilization-report; do \
	    $(MAKE) --no-print-directory $$report || status=1; done; exit $$status

flat-timing: $(BANK_FILES)
	@$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS)

# Every mode and corner that sign-off times, each in a session of its own
crossing-report: $(BANK_FILES)
	@$(PYTHON) scripts/crossing_report.py $(FLAT_ARGS) --modes func shift --corners SS TT FF

clock-insertion: $(BANK_FILES)
	@$(PYTHON) scripts/clock_insertion.py $(FLAT_ARGS)

utilization-report: $(BANK_FILES)
	@$(PYTHON) scripts/utilization.py --lef $(TECH_LEF) $(CELL_LEFS) $(BANK_VIEWS)/fakeram7_2p_64x64.lef \
	    $(wildcard build/tributary/tributary.lef) $(addprefix --results ,$(SIGNOFF_RESULTS)) \
	    $(addprefix --stage ,$(LAYOUT_STAGES))

# Each report refuses a known bad input: a cut clock period, a corrupted
# partition SPEF, late clocks and a crowded partition. The crossing report
# also refuses ideal clocks (the placed database of each level, which has no
# tree) and, at the top, crossings between the two clock regions (a west
# channel that also takes the fit engine, whose registers then lie on the
# other divider from the strip's units that feed it), each for its own flag.
REFUSED = build/reports/checks
check-report-scripts: $(BANK_FILES)
	@$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --modes func --corners SS --expect-fail \
	    --sdc func=tests/cases/cut_period.func.sdc --work $(REFUSED)/cut_period \
	    --report checks/flat_timing_cut_period.txt | tail -1
	@$(PYTHON) scripts/crossing_report.py $(FLAT_ARGS) --modes func --corners SS --expect-fail --expect-flag setup \
	    --sdc func=tests/cases/cut_period.func.sdc --work $(REFUSED)/cut_period_crossings \
	    --report checks/crossing_report_cut_period.txt | tail -1
	@$(PYTHON) scripts/crossing_report.py $(FLAT_ARGS) --modes func --corners SS --expect-fail \
	    --expect-flag "not measured on ideal clocks" --stage nabeul_fem=place --work $(REFUSED)/ideal_crossings \
	    --report checks/crossing_report_ideal.txt | tail -1
	@$(PYTHON) scripts/crossing_report.py $(FLAT_ARGS) --level tributary --modes func --corners SS --expect-fail \
	    --expect-flag "not measured on ideal clocks" --stage tributary=place --work $(REFUSED)/ideal_crossings_tributary \
	    --report checks/crossing_report_ideal_tributary.txt | tail -1
	@$(PYTHON) scripts/crossing_report.py $(FLAT_ARGS) --modes func --corners SS --expect-fail \
	    --expect-flag "in two regions" --floorplan tests/cases/west_fit_engine.floorplan.toml \
	    --work $(REFUSED)/region_crossings --report checks/crossing_report_two_regions.txt | tail -1
	@mkdir -p $(REFUSED); status=0; $(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --modes func --corners SS \
	    --spef tributary=tests/cases/corrupt_partition.spef --work $(REFUSED)/corrupt_spef \
	    --report checks/flat_timing_corrupt_spef.txt > /dev/null 2> $(REFUSED)/corrupt_spef.log || status=$$?; \
	    cat $(REFUSED)/corrupt_spef.log; test $$status -eq 2 && echo "flat timing: corrupted SPEF refused as expected"
	@$(PYTHON) scripts/clock_insertion.py $(FLAT_ARGS) --expect-fail \
	    --sdc func=tests/cases/late_clock.func.sdc --work $(REFUSED)/late_clock \
	    --report checks/clock_insertion_late_clock.txt | tail -1
	@$(PYTHON) scripts/utilization.py --lef $(TECH_LEF) $(CELL_LEFS) --levels tributary --expect-fail \
	    --def tributary=tests/cases/crowded_tributary.def --report checks/utilization_crowded.txt | tail -1

# ----------------------------------------------------------------------
# Power by unit and class, and the idle power
# ----------------------------------------------------------------------

# The sign-off's own table of each level is grouped by unit and class and
# held to its power_mw. The idle case then runs on each level's routed
# netlist, and its power is taken on the sign-off's layout and typical
# parasitics. A level's sign-off folder is build/signoff/LEVEL unless
# SIGNOFF_RESULTS names another, and TRIBUTARY_VIEWS holds the partition's
# LEF and typical Liberty that the top reads.
TRIBUTARY_VIEWS ?= build/tributary
POWER_WORK      ?= build/power
POWER_REPORTS    = build/reports
signoff_results  = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(SIGNOFF_RESULTS))),build/signoff/$(1))

POWER_LIBS_tributary  = $(TYPICAL_LIBS)
POWER_LIBS_nabeul_fem = $(TYPICAL_LIBS) $(TRIBUTARY_VIEWS)/tributary_tt.lib $(BANK_VIEWS)/fakeram7_2p_64x64_tt.lib
POWER_LEFS_tributary  = $(TECH_LEF) $(CELL_LEFS)
POWER_LEFS_nabeul_fem = $(TECH_LEF) $(CELL_LEFS) $(TRIBUTARY_VIEWS)/tributary.lef $(BANK_VIEWS)/fakeram7_2p_64x64.lef

power_blocks = $(if $(filter nabeul_fem,$(1)),--block tributary=$(2))

POWER_BY_PART = $(PYTHON) scripts/power_by_part.py

.PHONY: power-report power-correlation check-power-faults
power-report power-correlation check-power-faults power-signoff-% power-idle-% power-workload-%: THREADS = 4

# Every part runs, and any miss fails the whole
power-report:
	@status=0; for part in power-signoff-tributary power-signoff-nabeul_fem power-idle-tributary \
	    power-idle-nabeul_fem check-power-faults; do $(MAKE) --no-print-directory $$part || status=1; done; \
	    exit $$status

# The workload on the project's own run, against the sign-off's table of
# the same layout
power-correlation:
	@status=0; for part in power-workload-tributary power-workload-nabeul_fem; do \
	    $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

power-signoff-%:
	@$(POWER_BY_PART) --level $* --table $(call signoff_results,$*)/power/instances.tsv \
	    --signoff-report $(call signoff_results,$*)/report.json --config signoff/$*.toml \
	    $(call power_blocks,$*,$(call signoff_results,tributary)/report.json) \
	    --netlist $(call signoff_results,$*)/layout/final.v \
	    --out $(POWER_REPORTS)/power_$*_signoff.txt --csv $(POWER_REPORTS)/power_$*_signoff.csv

# The top counts each partition with the partition's run of the same case
define power_run_rules
$(POWER_REPORTS)/power_$(1)_$(2).json: $(BANK_FILES) scripts/power_activity.py scripts/power_activity.tcl \
        scripts/power_by_part.py scripts/netlist_sim.py scripts/tool_logs.py tests/cases/$(2)/script.hex \
        $(addprefix $(call signoff_results,$(1))/,layout/final.v layout/final.def parasitics/TT.spef) \
        $(if $(filter nabeul_fem,$(1)),$(POWER_REPORTS)/power_tributary_$(2).json)
	@$$(PYTHON) scripts/power_activity.py --level $(1) --case $(2) --results $(call signoff_results,$(1)) \
	    --timer "$$(LAYOUT)" --libs $$(POWER_LIBS_$(1)) --lefs $$(POWER_LEFS_$(1)) --sdc $$($(1)_SDC) \
	    --cell-models $$(CELL_MODELS) --threads $$(THREADS) --work $$(POWER_WORK)/$(1)/$(2)
	@$$(POWER_BY_PART) --level $(1) --table $$(POWER_WORK)/$(1)/$(2)/instances.tsv \
	    --session $$(POWER_WORK)/$(1)/$(2)/session.json --config signoff/$(1).toml \
	    $$(call power_blocks,$(1),$(POWER_REPORTS)/power_tributary_$(2).json) \
	    --netlist $(call signoff_results,$(1))/layout/final.v \
	    $(if $(filter workload,$(2)),--reference $(call signoff_results,$(1))/power/instances.tsv \
	        --reference-name "sign-off's table") \
	    --out $(POWER_REPORTS)/power_$(1)_$(2).txt --csv $(POWER_REPORTS)/power_$(1)_$(2).csv --json $$@ | tail -2

.PHONY: power-$(2)-$(1)
power-$(2)-$(1): $(POWER_REPORTS)/power_$(1)_$(2).json
	@cat $(POWER_REPORTS)/power_$(1)_$(2).txt
endef

$(foreach case,idle workload,$(foreach level,$(LEVELS),$(eval $(call power_run_rules,$(level),$(case)))))

# The grouping refuses a table cut off in mid-line and an instance that it
# cannot class (exit 2), and a table that lacks instances, which no longer
# adds up to power_mw (exit 1)
POWER_FAULT_ARGS = --level tributary --signoff-report $(call signoff_results,tributary)/report.json \
                   --config signoff/tributary.toml
check-power-faults:
	@mkdir -p $(REFUSED)
	@for table in tests/cases/power_cut_table.tsv tests/cases/power_unknown_instance.tsv; do \
	    status=0; $(POWER_BY_PART) $(POWER_FAULT_ARGS) --table $$table --out $(REFUSED)/power_fault.txt \
	        --csv $(REFUSED)/power_fault.csv > /dev/null 2> $(REFUSED)/power_fault.log || status=$$?; \
	    cat $(REFUSED)/power_fault.log; \
	    test $$status -eq 2 || (echo "planted fault not refused: $$table"; false); done
	@head -n 30000 $(call signoff_results,tributary)/power/instances.tsv > $(REFUSED)/power_truncated.tsv
	@$(call expect_fault,$(POWER_BY_PART) $(POWER_FAULT_ARGS) --table $(REFUSED)/power_truncated.tsv \
	    --out $(REFUSED)/power_truncated.txt --csv $(REFUSED)/power_truncated.csv | tail -2)
	@echo "power by part: cut, unclassed and truncated tables refused as expected"

# ----------------------------------------------------------------------
# Clock gates of each level
# ----------------------------------------------------------------------

# Each gate of the final layout with its unit, clock, the clocks of its
# enable's fan-in and the registers behind it
.PHONY: gated-banks
gated-banks: $(foreach level,$(LEVELS),gated-banks-$(level))

gated-banks-%: build/%/final.odb scripts/gated_banks.tcl
	@mkdir -p build/reports
	@GATED_BANKS_OUT=build/reports/gated_banks_$*.tsv START_DB=build/$*/final.odb \
	    $(MAKE) --no-print-directory -s build/$*/session SCRIPT=scripts/gated_banks.tcl | grep "^gated_banks:"

# ----------------------------------------------------------------------
# Whole sign-off of every level, then the project's own checks. The
# partition's workload power is also taken in the top's run, beside the
# figure of its own testbench.
# ----------------------------------------------------------------------
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -k signoff-tributary partition-mutants views signoff-nabeul_fem \
	    check-partition-bench-faults check-partition-expect-faults check-partition-replay-faults scan-shift reset-xcheck divider-copies check-sim-faults gate-activity activity-rules reports \
	    check-report-scripts power-report power-workload-tributary check-floorplan handoff check-log-faults check-stage-messages \
	    equiv-final-nabeul_fem

# ----------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------
# LEF and each corner's Liberty come from the routed, extracted top, one
# corner a session as for the partition; GDS, netlist, parasitics and the
# constraints of both modes are gathered beside them.
build/nabeul_fem/nabeul_fem.lef build/nabeul_fem/nabeul_fem_ss.lib &: build/nabeul_fem/final.odb \
                          build/nabeul_fem/final.spef build/nabeul_fem/stamps/views.hash
	@VIEW_CORNER=ss $(LAYOUT) flow/abstract.tcl > build/nabeul_fem/logs/abstract_ss.log 2>&1 \
	    || (tail -20 build/nabeul_fem/logs/abstract_ss.log; false)

build/nabeul_fem/nabeul_fem_tt.lib: build/nabeul_fem/final.odb build/nabeul_fem/final.spef \
                                    build/nabeul_fem/stamps/views.hash
	@VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_LIBS)" \
	 CORNER_MACRO_LIBS="build/tributary/tributary_tt.lib $(BANK_VIEWS)/fakeram7_2p_64x64_tt.lib" \
	    $(LAYOUT) flow/abstract.tcl > build/nabeul_fem/logs/abstract_tt.log 2>&1 \
	    || (tail -20 build/nabeul_fem/logs/abstract_tt.log; false)

build/nabeul_fem/nabeul_fem_ff.lib: build/nabeul_fem/final.odb build/nabeul_fem/final.spef \
                                    build/nabeul_fem/stamps/views.hash
	@VIEW_CORNER=ff CORNER_LIBS="$(FAST_LIBS)" \
	 CORNER_MACRO_LIBS="build/tributary/tributary_ff.lib $(BANK_VIEWS)/fakeram7_2p_64x64_ff.lib" \
	    $(LAYOUT) flow/abstract.tcl > build/nabeul_fem/logs/abstract_ff.log 2>&1 \
	    || (tail -20 build/nabeul_fem/logs/abstract_ff.log; false)

# Constraints that stand alone, one file a mode for both levels, written
# from the routed level one corner a session and read back on its netlist
HANDOFF_SDC     ?= build/sdc
HANDOFF_CORNERS  = ss tt ff
handoff_sdc      = $(foreach mode,func shift,$(HANDOFF_SDC)/$(1).$(mode).sdc)

CORNER_LIBS_ss = $(SLOW_LIBS)
CORNER_LIBS_tt = $(TYPICAL_LIBS)
CORNER_LIBS_ff = $(FAST_LIBS)
HANDOFF_LIBS_tributary  = $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner)="$(CORNER_LIBS_$(corner))")
HANDOFF_LIBS_nabeul_fem = $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner)="$(CORNER_LIBS_$(corner)) \
                              build/tributary/tributary_$(corner).lib $(BANK_VIEWS)/fakeram7_2p_64x64_$(corner).lib")
HANDOFF_VIEWS_tributary  =
HANDOFF_VIEWS_nabeul_fem = $(nabeul_fem_MACRO_LEFS) \
                           $(foreach corner,$(HANDOFF_CORNERS),build/tributary/tributary_$(corner).lib) $(BANK_FILES)

define handoff_rules
$(call handoff_sdc,$(1)) &: build/$(1)/final.odb build/$(1)/final.spef constraints/$(1).func.sdc \
        constraints/$(1).shift.sdc scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/handoff_tables.tcl \
        scripts/tool_logs.py $(TIMER_MESSAGES) $(HANDOFF_VIEWS_$(1))
	@$$(PYTHON) scripts/handoff_sdc.py --timer "$$(LAYOUT)" --level $(1) $$(HANDOFF_LIBS_$(1)) \
	    --db build/$(1)/final.odb --spef build/$(1)/final.spef --out $(HANDOFF_SDC)

HANDOFF_CHECK_$(1) = $$(PYTHON) scripts/check_handoff.py --timer "$$(LAYOUT)" --level $(1) $$(HANDOFF_LIBS_$(1)) \
    --netlist build/$(1)/final.v --spef build/$(1)/final.spef --out $(HANDOFF_SDC) --messages $(TIMER_MESSAGES) \
    --lefs $$(TECH_LEF) $$(CELL_LEFS) $$(sort $$(filter %.lef,$$(HANDOFF_VIEWS_$(1))))

# Each file at every corner, then a misspelt pin and a dropped clock, which
# the read-back must refuse
.PHONY: check-handoff-$(1)
check-handoff-$(1): $(call handoff_sdc,$(1)) build/$(1)/final.v scripts/check_handoff.py scripts/check_handoff.tcl \
                    scripts/tool_logs.py $(TIMER_MESSAGES)
	@$$(HANDOFF_CHECK_$(1))
	@$$(call expect_fault,$$(HANDOFF_CHECK_$(1)) --modes func --corners ss --fault pin > /dev/null)
	@$$(call expect_fault,$$(HANDOFF_CHECK_$(1)) --modes func --corners ss --fault clock > /dev/null)
	@echo "check handoff: $(1): misspelt pin and dropped clock refused as expected"

$(call handoff_sdc,$(1)) check-handoff-$(1): THREADS = 4
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: check-handoff
check-handoff: $(foreach level,$(LEVELS),check-handoff-$(level))

HANDOFF_FILES = build/nabeul_fem/final.gds build/nabeul_fem/nabeul_fem.lef \
                $(foreach corner,ss tt ff,build/nabeul_fem/nabeul_fem_$(corner).lib) \
                build/nabeul_fem/final.v build/nabeul_fem/final.spef \
                $(call handoff_sdc,nabeul_fem) $(call handoff_sdc,tributary)

# Timing through the banks rests on their generated views, so each copy of
# the top's Liberty says so
.PHONY: handoff
handoff: $(HANDOFF_FILES) check-handoff
	@mkdir -p build/handoff
	cp $(HANDOFF_FILES) build/handoff/
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	for corner in $(HANDOFF_CORNERS); do \
	    sed -i -e "1i /* Corner $$corner, from the routed and extracted top of commit $$commit (final.odb, final.spef). */" \
	        -e '1i /* Timing through the banks (fakeram7_2p_64x64) rests on the views that macros/fakeram7_2p_64x64/scripts/generate.py writes, and is an estimate. */' \
	        build/handoff/nabeul_fem_$$corner.lib; done; \
	sed -i "1i # From the routed top of commit $$commit (final.odb)." build/handoff/nabeul_fem.lef
	@ls build/handoff

.PHONY: FORCE
FORCE:
