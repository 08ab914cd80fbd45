# ----------------------------------------------------------------------
# views.mk
# Make rules for the bank macro's views
# ----------------------------------------------------------------------

BANK_SOURCE := macros/fakeram7_2p_64x64
BANK_VIEWS  := build/macros/fakeram7_2p_64x64
BANK_FILES  := $(BANK_VIEWS)/fakeram7_2p_64x64.lef \
               $(BANK_VIEWS)/fakeram7_2p_64x64_ss.lib \
               $(BANK_VIEWS)/fakeram7_2p_64x64_tt.lib \
               $(BANK_VIEWS)/fakeram7_2p_64x64_ff.lib

# LEF and Liberty, on the generator's content stamp
build/macros/stamps/fakeram7_2p_64x64.hash: STAMP_FILES    = $(BANK_SOURCE)/scripts/generate.py
build/macros/stamps/fakeram7_2p_64x64.hash: STAMP_SETTINGS = BANK_VIEWS

$(BANK_FILES) &: build/macros/stamps/fakeram7_2p_64x64.hash
	python3 $(BANK_SOURCE)/scripts/generate.py --views $(BANK_VIEWS)

# Behavioural model, committed
$(BANK_SOURCE)/fakeram7_2p_64x64.sv: $(BANK_SOURCE)/scripts/generate.py
	python3 $< --model $@

.PHONY: bank-views
bank-views: $(BANK_FILES) $(BANK_SOURCE)/fakeram7_2p_64x64.sv
