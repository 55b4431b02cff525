# Four-state reset check of the synthesized netlist in Poppy

XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_THREADS ?= 4
XCHECK_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

# The kit has RVT models only. Other Vt flavours get a renamed copy, and the
# RVT clock gate is the kit's own, not the project's model.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
RENAMED_MODELS := $(foreach vt,$(filter-out R,$(VT_LIST)),\
  $(foreach model,$(CELL_MODELS),$(XCHECK_DIR)/$(basename $(notdir $(model)))_$(vt).v))

.PHONY: xcheck
xcheck: $(NETLIST) tests/xcheck_tb.sv tools/xcheck.mk $(XCHECK_MACRO_MODELS)
	@mkdir -p $(XCHECK_DIR) $(LOGS)
	rm -rf $(XCHECK_DIR)/*
	for vt in $(filter-out R,$(VT_LIST)); do \
	  for model in $(CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	printf '%s\n' rtl/aoa_pkg.sv tests/xcheck_tb.sv $(NETLIST) $(CELL_MODELS) $(RENAMED_MODELS) \
	  $(XCHECK_MACRO_MODELS) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 -nospecify --threads $(XCHECK_THREADS) \
	  2>&1 | tee $(LOGS)/xcheck.log
