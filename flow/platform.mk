# ----------------------------------------------------------------------
# platform.mk
# ASAP7 kit views used by every level
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR   = $(PLATFORM_DIR)/lef

# Threshold flavours, RVT first
VT_TAGS      ?= R L SL
VT_NAMES      = $(addsuffix VT,$(VT_TAGS))

# Liberty by corner
kit_libs = $(foreach vt,$(1), \
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

SLOW_LIBS     = $(call kit_libs,$(VT_NAMES),SS)
FAST_LIBS     = $(call kit_libs,$(VT_NAMES),FF)
TYPICAL_LIBS  = $(call kit_libs,$(VT_NAMES),TT)

TECH_LEF      = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis and repair
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*

# Clock gates that synthesis infers, for enabled banks of this many bits
CLOCK_GATE    = ICGx1_ASAP7_75t_R
GATE_MIN_BITS = 8

export FLOW_HOME PLATFORM_DIR

# Cell layouts for the GDS merge
CELL_GDS      = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
