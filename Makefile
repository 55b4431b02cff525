# Broadcloth-AOA block flow: synthesis, floorplan, placement, scan chains,
# clock trees, routing, fill, GDS and the scan shift simulation

NUM_THREADS ?= 8
export NUM_THREADS

include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Releases 1.2 to 1.4 are ECOs, each on the final database of the release
# before it: 1.2 (register_reset) on the frozen design, release 1.1, 1.3
# (spare_cells) on release 1.2, and 1.4 (status_busy) on release 1.3. ECO
# names the stage flow/eco_$(ECO).tcl, the RTL patches that make applies to
# a copy, and a build folder of its own; ECO= builds the frozen design alone.
ECO ?= status_busy
ECO_BASE_register_reset :=
ECO_BASE_spare_cells := register_reset
ECO_PATCHES_register_reset := register_reset
ECO_PATCHES_spare_cells := register_reset
# Release 1.3 holds rst_n low for 8 reg_clk cycles at least, and the bench
# applies the resets at their minimum lengths.
ECO_BENCH_DEFINES_spare_cells := RST_N_MIN_REG_CLK=8
# Release 1.4 (status_busy) rewires spare cells of release 1.3 for STATUS
# bit 0, and its RTL adds the patch of the same name.
ECO_BASE_status_busy := spare_cells
ECO_PATCHES_status_busy := register_reset status_busy
ECO_BENCH_DEFINES_status_busy := RST_N_MIN_REG_CLK=8
ECO_BASE := $(ECO_BASE_$(ECO))
FROZEN_BUILD_DIR := build/$(DESIGN_NAME)
ifeq ($(ECO),)
BUILD_DIR ?= $(FROZEN_BUILD_DIR)
else
BUILD_DIR ?= build/$(DESIGN_NAME)_$(ECO)
BASE_BUILD_DIR := build/$(DESIGN_NAME)$(if $(ECO_BASE),_$(ECO_BASE))
endif
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
export REPORT_DIR := $(BUILD_DIR)/reports

# RTL in compile order, from design.json where it exists
ifeq ($(wildcard design.json),)
FROZEN_RTL_FILES := rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
else
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifeq ($(ECO),)
RTL_FILES ?= $(FROZEN_RTL_FILES)
else
# The patched copy of the RTL and the bench, with a design description that
# names them, for synthesis, the checks and the ECO's sign-off configuration
ECO_SRC := $(BUILD_DIR)/src
RTL_FILES ?= $(addprefix $(ECO_SRC)/,$(FROZEN_RTL_FILES))
endif

export SDC_FILE := constraints/func.sdc
export NETLIST := $(BUILD_DIR)/synth/$(DESIGN_NAME).v
PLAN_DIR := $(if $(ECO),$(FROZEN_BUILD_DIR),$(BUILD_DIR))/floorplan
export PLAN_TCL := $(PLAN_DIR)/plan.tcl
PLAN_JSON := $(PLAN_DIR)/plan.json
export PIN_TCL := $(PLAN_DIR)/pins.tcl
PIN_ORDER := flow/pin_order.csv
FINAL := $(BUILD_DIR)/final/$(DESIGN_NAME)
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
COMMON := flow/load.tcl flow/save.tcl flow/settings.mk $(SDC_FILE)

.PHONY: all synth floorplan place cts global_route route final check picture scan_sim clean FORCE
all: place check picture final scan_sim handoff clock_report units_picture design_mix hold_cells

synth: $(NETLIST)
final: $(FINAL).odb $(FINAL).gds $(REPORT_DIR)/func_summary.rpt $(REPORT_DIR)/shift_summary.rpt \
  $(BUILD_DIR)/$(DESIGN_NAME)_route.png
scan_sim: $(BUILD_DIR)/scan_sim/passed
ifeq ($(ECO),)
floorplan: $(BUILD_DIR)/2_4_pdn.odb
place: $(BUILD_DIR)/3_3_detail_place.odb $(REPORT_DIR)/place_setup.rpt
cts: $(BUILD_DIR)/4_2_repair_timing.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_4_eco.odb
else
# The stages up to the final database are the frozen design's
floorplan place cts global_route route:
	$(MAKE) --no-print-directory ECO= BUILD_DIR=$(FROZEN_BUILD_DIR) $@
endif

# Each stage reruns when the hash of its inputs changes, whatever the file dates.
$(STAMPS)/%: FORCE
	@python3 flow/stamp.py $@ $(filter-out FORCE,$^)

# Synthesis
$(STAMPS)/synth: tools/synth.tcl tools/tools.mk flow/settings.mk $(SDC_FILE) $(RTL_FILES)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH_RUN) $(DESIGN_NAME) $(dir $@) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(LOGS)/1_synth.log

ifeq ($(ECO),)
# Floorplan: outline, SRAMs, keep-outs, taps and M7 bands
$(STAMPS)/floorplan: flow/floorplan.py flow/floorplan.tcl $(COMMON) $(NETLIST)
$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS) $(dir $(PLAN_TCL))
	python3 flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out-tcl $(PLAN_TCL) --out-json $(PLAN_JSON) 2>&1 | tee $(LOGS)/2_1_floorplan.log
	OUTPUT_DB=$@ $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee -a $(LOGS)/2_1_floorplan.log

# Scan flops
$(STAMPS)/scan: flow/scan_swap.tcl $(COMMON) $(BUILD_DIR)/2_1_floorplan.odb
$(BUILD_DIR)/2_2_scan.odb: $(STAMPS)/scan
	INPUT_DB=$(BUILD_DIR)/2_1_floorplan.odb OUTPUT_DB=$@ $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

# Pins
$(STAMPS)/pins: flow/pins.py flow/pin_order.py $(PIN_ORDER) flow/pins.tcl $(COMMON) $(BUILD_DIR)/2_2_scan.odb
$(BUILD_DIR)/2_3_pins.odb: $(STAMPS)/pins
	python3 flow/pins.py --netlist $(NETLIST) --plan $(PLAN_JSON) --top $(DESIGN_NAME) --order $(PIN_ORDER) \
	  --out-tcl $(PIN_TCL) 2>&1 | tee $(LOGS)/2_3_pins.log
	INPUT_DB=$(BUILD_DIR)/2_2_scan.odb OUTPUT_DB=$@ $(PNR_RUN) flow/pins.tcl 2>&1 | tee -a $(LOGS)/2_3_pins.log

# Power grid
$(STAMPS)/pdn: flow/pdn.tcl $(COMMON) $(BUILD_DIR)/2_3_pins.odb
$(BUILD_DIR)/2_4_pdn.odb: $(STAMPS)/pdn
	INPUT_DB=$(BUILD_DIR)/2_3_pins.odb OUTPUT_DB=$@ $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_4_pdn.log

# Global placement
$(STAMPS)/global_place: flow/global_place.tcl $(COMMON) $(BUILD_DIR)/2_4_pdn.odb
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place
	INPUT_DB=$(BUILD_DIR)/2_4_pdn.odb OUTPUT_DB=$@ $(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

# Scan chains stitched by location
$(STAMPS)/scan_chains: flow/scan_chains.tcl $(COMMON) $(BUILD_DIR)/3_1_global_place.odb
$(BUILD_DIR)/3_2_scan_chains.odb: $(STAMPS)/scan_chains
	INPUT_DB=$(BUILD_DIR)/3_1_global_place.odb OUTPUT_DB=$@ $(PNR_RUN) flow/scan_chains.tcl 2>&1 | tee $(LOGS)/3_2_scan_chains.log

# Detailed placement
$(STAMPS)/detail_place: flow/detail_place.tcl $(COMMON) $(BUILD_DIR)/3_2_scan_chains.odb
$(BUILD_DIR)/3_3_detail_place.odb: $(STAMPS)/detail_place
	INPUT_DB=$(BUILD_DIR)/3_2_scan_chains.odb OUTPUT_DB=$@ $(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

# Timing at the slow corner after placement
$(STAMPS)/report_place: flow/report_place.tcl $(COMMON) $(BUILD_DIR)/3_3_detail_place.odb
$(REPORT_DIR)/place_setup.rpt: $(STAMPS)/report_place
	INPUT_DB=$(BUILD_DIR)/3_3_detail_place.odb $(PNR_RUN) flow/report_place.tcl 2>&1 | tee $(LOGS)/3_4_report_place.log

# Clock trees, and repair at both corners against them
$(STAMPS)/cts: flow/cts.tcl flow/scan_order.tcl $(COMMON) $(BUILD_DIR)/3_3_detail_place.odb
$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/cts
	INPUT_DB=$(BUILD_DIR)/3_3_detail_place.odb OUTPUT_DB=$@ $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(STAMPS)/repair_timing: flow/repair_timing.tcl $(COMMON) $(BUILD_DIR)/4_1_cts.odb
$(BUILD_DIR)/4_2_repair_timing.odb: $(STAMPS)/repair_timing
	INPUT_DB=$(BUILD_DIR)/4_1_cts.odb OUTPUT_DB=$@ $(PNR_RUN) flow/repair_timing.tcl 2>&1 | tee $(LOGS)/4_2_repair_timing.log

# Global route, with repair on its parasitics
$(STAMPS)/global_route: flow/global_route.tcl flow/route_overflow.py $(COMMON) $(BUILD_DIR)/4_2_repair_timing.odb
$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/global_route
	INPUT_DB=$(BUILD_DIR)/4_2_repair_timing.odb OUTPUT_DB=$@ $(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log
	python3 flow/route_overflow.py --log $(LOGS)/5_1_global_route.log --out $(REPORT_DIR)/global_route_overflow.rpt

# Detailed route, repair on its extracted parasitics, fill and the final database
$(STAMPS)/detail_route: flow/detail_route.tcl $(COMMON) $(BUILD_DIR)/5_1_global_route.odb
$(BUILD_DIR)/5_2_detail_route.odb: $(STAMPS)/detail_route
	INPUT_DB=$(BUILD_DIR)/5_1_global_route.odb OUTPUT_DB=$@ $(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

$(STAMPS)/repair_routed: flow/repair_routed.tcl $(COMMON) $(BUILD_DIR)/5_2_detail_route.odb
$(BUILD_DIR)/5_3_repair_routed.odb: $(STAMPS)/repair_routed
	INPUT_DB=$(BUILD_DIR)/5_2_detail_route.odb OUTPUT_DB=$@ $(PNR_RUN) flow/repair_routed.tcl 2>&1 | tee $(LOGS)/5_3_repair_routed.log

# ECO: hold buffers that setup cannot afford, taken off and routed again
$(STAMPS)/eco: flow/eco.tcl $(COMMON) $(BUILD_DIR)/5_3_repair_routed.odb
$(BUILD_DIR)/5_4_eco.odb: $(STAMPS)/eco
	INPUT_DB=$(BUILD_DIR)/5_3_repair_routed.odb OUTPUT_DB=$@ $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

$(STAMPS)/fill: flow/fill.tcl $(COMMON) $(BUILD_DIR)/5_4_eco.odb
$(BUILD_DIR)/6_1_fill.odb: $(STAMPS)/fill
	INPUT_DB=$(BUILD_DIR)/5_4_eco.odb OUTPUT_DB=$@ $(PNR_RUN) flow/fill.tcl 2>&1 | tee $(LOGS)/6_1_fill.log

$(STAMPS)/final: flow/final.tcl $(COMMON) $(BUILD_DIR)/6_1_fill.odb $(BUILD_DIR)/4_1_cts.odb
$(FINAL).odb: $(STAMPS)/final
	@mkdir -p $(dir $@)
	INPUT_DB=$(BUILD_DIR)/6_1_fill.odb OUTPUT_DB=$@ SCAN_CHAINS_FILE=$(BUILD_DIR)/4_1_cts.chains \
	  $(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/6_2_final.log

CHAIN_FILE := $(BUILD_DIR)/4_1_cts.chains
PLACED := $(BUILD_DIR)/3_3_detail_place
$(CHAIN_FILE): $(BUILD_DIR)/4_1_cts.odb
$(PLACED).def: $(PLACED).odb

else
# The ECO's sources: the frozen RTL and bench with the patches applied
.PHONY: eco_src
eco_src: $(ECO_SRC)/design.json
$(STAMPS)/eco_src: $(foreach patch,$(ECO_PATCHES_$(ECO)),eco/$(patch).patch) design.json flow/eco_design.py \
  $(FROZEN_RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
$(ECO_SRC)/design.json: $(STAMPS)/eco_src
	@mkdir -p $(LOGS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES_$(ECO)); do \
	  patch -p1 -d $(ECO_SRC) < eco/$$patch.patch || exit 1; \
	done 2>&1 | tee $(LOGS)/0_eco_src.log
	python3 flow/eco_design.py --design design.json --src $(ECO_SRC) \
	  $(addprefix --bench-define ,$(ECO_BENCH_DEFINES_$(ECO))) --out $@
$(RTL_FILES): $(ECO_SRC)/design.json

# The base release's final database, as its own stages build it
START_DB := $(BASE_BUILD_DIR)/final/$(DESIGN_NAME).odb
ifeq ($(ECO_BASE),)
START_CHAINS := $(BASE_BUILD_DIR)/4_1_cts.chains
else
START_CHAINS := $(BASE_BUILD_DIR)/7_1_eco.chains
endif
$(START_DB) $(START_CHAINS): FORCE
	$(MAKE) --no-print-directory ECO=$(ECO_BASE) BUILD_DIR=$(BASE_BUILD_DIR) final

ifeq ($(ECO),register_reset)
# The ECO stage, then the final database as for the frozen design
ECO_DB := $(BUILD_DIR)/7_1_eco.odb
$(STAMPS)/eco: flow/eco_$(ECO).tcl $(COMMON) $(START_DB) $(START_CHAINS)
$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(LOGS)
	INPUT_DB=$(START_DB) OUTPUT_DB=$@ START_CHAINS=$(START_CHAINS) ECO_CHAINS=$(BUILD_DIR)/7_1_eco.chains \
	  $(PNR_RUN) flow/eco_$(ECO).tcl 2>&1 | tee $(LOGS)/7_1_eco.log
else
# The new cells in free sites, their nets routed with every other wire held,
# and timing and fill on the result
ECO_NETS := $(BUILD_DIR)/7_1_eco.nets
$(STAMPS)/eco_place: flow/eco_$(ECO).tcl $(COMMON) $(START_DB) $(START_CHAINS)
$(BUILD_DIR)/7_1_eco_place.odb: $(STAMPS)/eco_place
	@mkdir -p $(LOGS)
	INPUT_DB=$(START_DB) OUTPUT_DB=$@ START_CHAINS=$(START_CHAINS) ECO_CHAINS=$(BUILD_DIR)/7_1_eco.chains \
	  ECO_NETS=$(ECO_NETS) $(PNR_RUN) flow/eco_$(ECO).tcl 2>&1 | tee $(LOGS)/7_1_eco_place.log

$(STAMPS)/eco_route: flow/eco_route_held.tcl flow/def_splice.py flow/def_to_db.tcl flow/settings.mk \
  $(BUILD_DIR)/7_1_eco_place.odb
$(BUILD_DIR)/7_3_eco_routed.odb: $(STAMPS)/eco_route
	INPUT_DEF=$(BUILD_DIR)/7_1_eco_place.def OUTPUT_DEF=$(BUILD_DIR)/7_2_eco_route.def ECO_NETS=$(ECO_NETS) \
	  ECO_ROUTE_DRC=$(REPORT_DIR)/eco_route_drc.rpt $(PNR_RUN) flow/eco_route_held.tcl 2>&1 | tee $(LOGS)/7_2_eco_route.log
	python3 flow/def_splice.py --into $(BUILD_DIR)/7_1_eco_place.def --routed $(BUILD_DIR)/7_2_eco_route.def \
	  --nets $(ECO_NETS) --out $(BUILD_DIR)/7_3_eco_routed.def 2>&1 | tee $(LOGS)/7_3_eco_splice.log
	INPUT_DEF=$(BUILD_DIR)/7_3_eco_routed.def OUTPUT_DB=$@ $(PNR_RUN) flow/def_to_db.tcl 2>&1 | tee -a $(LOGS)/7_3_eco_splice.log

# Release 1.4 adds no cell, so its last stage times the new wires without fill.
ECO_FINISH := $(if $(wildcard flow/eco_$(ECO)_finish.tcl),flow/eco_$(ECO)_finish.tcl,flow/eco_finish.tcl)
ECO_DB := $(BUILD_DIR)/7_4_eco.odb
$(STAMPS)/eco: $(ECO_FINISH) $(COMMON) $(BUILD_DIR)/7_3_eco_routed.odb
$(ECO_DB): $(STAMPS)/eco
	INPUT_DB=$(BUILD_DIR)/7_3_eco_routed.odb OUTPUT_DB=$@ $(PNR_RUN) $(ECO_FINISH) 2>&1 | tee $(LOGS)/7_4_eco.log
endif

$(STAMPS)/final: flow/final.tcl $(COMMON) $(ECO_DB)
$(FINAL).odb: $(STAMPS)/final
	@mkdir -p $(dir $@)
	INPUT_DB=$(ECO_DB) OUTPUT_DB=$@ SCAN_CHAINS_FILE=$(BUILD_DIR)/7_1_eco.chains \
	  $(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/7_5_final.log

CHAIN_FILE := $(BUILD_DIR)/7_1_eco.chains
PLACED := $(BUILD_DIR)/7_1_eco_place
$(CHAIN_FILE) $(PLACED).def: $(ECO_DB)
endif

# GDS: the final DEF with the cells' layouts, merged by KLayout
$(STAMPS)/gds: flow/gds.py flow/settings.mk $(FINAL).odb
$(FINAL).gds: $(STAMPS)/gds
	$(GDS_RUN) flow/gds.py --def $(FINAL).def --top $(DESIGN_NAME) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out-lyt $(BUILD_DIR)/$(DESIGN_NAME).lyt --out $@ 2>&1 | tee $(LOGS)/6_3_gds.log

# Timing of the final database on extracted parasitics, in both modes
$(STAMPS)/report_func: flow/report_final.tcl $(COMMON) $(FINAL).odb
$(REPORT_DIR)/func_summary.rpt: $(STAMPS)/report_func
	rm -f $@
	for corner in $(REPORT_CORNERS); do \
	  INPUT_DB=$(FINAL).odb REPORT_PREFIX=func REPORT_CORNER=$$corner $(PNR_RUN) flow/report_final.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/6_4_report_func.log

$(STAMPS)/report_shift: flow/report_final.tcl $(COMMON) constraints/shift.sdc $(FINAL).odb
$(REPORT_DIR)/shift_summary.rpt: $(STAMPS)/report_shift
	rm -f $@
	for corner in $(REPORT_CORNERS); do \
	  INPUT_DB=$(FINAL).odb REPORT_PREFIX=shift REPORT_CORNER=$$corner SDC_FILE=constraints/shift.sdc \
	    $(PNR_RUN) flow/report_final.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/6_5_report_shift.log

# Picture of the routed design
$(STAMPS)/route_picture: flow/picture.tcl $(FINAL).odb
$(BUILD_DIR)/$(DESIGN_NAME)_route.png: $(STAMPS)/route_picture
	INPUT_DEF=$(FINAL).def OUTPUT_IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/6_6_route_picture.log

# Scan shift through every chain of the final netlist
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
$(STAMPS)/scan_sim: tests/scan_shift/scan_shift_tb.sv tests/scan_shift/cell_models.py tools/tools.mk $(CHAIN_FILE) \
  $(SRAM_MODELS) $(FINAL).odb
$(SCAN_SIM_DIR)/passed: $(STAMPS)/scan_sim
	@mkdir -p $(SCAN_SIM_DIR)
	python3 tests/scan_shift/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --vt $(VT_LIST) \
	  --out $(SCAN_SIM_DIR)/cells.v
	$(SCAN_SIM_RUN) $(SCAN_SIM_DIR)/cells.v $(SRAM_MODELS) $(FINAL).v tests/scan_shift/scan_shift_tb.sv \
	  +chains=$(CHAIN_FILE) 2>&1 | tee $(LOGS)/7_1_scan_sim.log
	touch $@

# Floorplan and scan targets of the placed design
check: $(PLACED).def $(PIN_ORDER)
	python3 flow/check_floorplan.py --def $(PLACED).def --plan $(PLAN_JSON) \
	  --order $(PIN_ORDER) --settings flow/settings.mk --lef $(CELL_LEFS) $(MACRO_LEFS)

# Picture of the placed design
picture: $(BUILD_DIR)/$(DESIGN_NAME)_place.png
$(STAMPS)/picture: flow/picture.tcl $(PLACED).def
$(BUILD_DIR)/$(DESIGN_NAME)_place.png: $(STAMPS)/picture
	INPUT_DEF=$(PLACED).def OUTPUT_IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/3_5_picture.log

# Hand-off views for the top level, each corner and mode in a session of its
# own, then read back. The timing models come from a copy of the functional
# SDC without set_driving_cell, whose cell delay would enter every arc. The
# abstract's signal pins are opened to the edge after the writer.
export HANDOFF_DIR := $(BUILD_DIR)/handoff
export HANDOFF_BANDS := $(REPORT_DIR)/handoff_m7_bands.txt
export HANDOFF_ABSTRACT := $(BUILD_DIR)/handoff_abstract.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_MODEL_SDC := $(BUILD_DIR)/handoff_model.sdc
HANDOFF_REPORT := $(REPORT_DIR)/handoff_check.rpt

.PHONY: handoff clock_report route_check route_check_test signoff
handoff: $(HANDOFF_REPORT)

$(STAMPS)/handoff: flow/handoff.tcl flow/abstract_access.py flow/check_handoff.tcl $(COMMON) constraints/shift.sdc \
  $(FINAL).odb $(FINAL).gds
$(HANDOFF_REPORT): $(STAMPS)/handoff
	rm -rf $(HANDOFF_DIR) $@ $@.tmp
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FILE) > $(HANDOFF_MODEL_SDC)
	INPUT_DB=$(FINAL).odb HANDOFF_CORNER=slow HANDOFF_VIEWS="netlist abstract" \
	  $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOGS)/8_1_handoff.log
	python3 flow/abstract_access.py --abstract $(HANDOFF_ABSTRACT) --tech-lef $(TECH_LEF) \
	  --out $(HANDOFF_DIR)/$(DESIGN_NAME).lef 2>&1 | tee -a $(LOGS)/8_1_handoff.log
	for corner in $(REPORT_CORNERS); do \
	  INPUT_DB=$(FINAL).odb HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_VIEWS="sdc spef" \
	    $(PNR_RUN) flow/handoff.tcl && \
	  INPUT_DB=$(FINAL).odb HANDOFF_CORNER=$$corner HANDOFF_VIEWS=model SDC_FILE=$(HANDOFF_MODEL_SDC) \
	    $(PNR_RUN) flow/handoff.tcl && \
	  INPUT_DB=$(FINAL).odb HANDOFF_CORNER=$$corner HANDOFF_MODE=shift HANDOFF_VIEWS=sdc SDC_FILE=constraints/shift.sdc \
	    $(PNR_RUN) flow/handoff.tcl || exit 1; \
	done 2>&1 | tee -a $(LOGS)/8_1_handoff.log
	cp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	for part in views netlist; do \
	  HANDOFF_CHECK=$$part HANDOFF_REPORT=$@.tmp $(PNR_RUN) flow/check_handoff.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/8_2_handoff_check.log
	mv $@.tmp $@

# The pin order with the final pin coordinates, and the abstract held to the
# final layout
PIN_TABLE := $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv
ABSTRACT_REPORT := $(REPORT_DIR)/abstract_check.rpt
handoff: $(PIN_TABLE) $(ABSTRACT_REPORT)

$(STAMPS)/pin_table: flow/pin_order.py $(PIN_ORDER) $(FINAL).odb
$(PIN_TABLE): $(STAMPS)/pin_table $(HANDOFF_REPORT)
	python3 flow/pin_order.py table --def $(FINAL).def --order $(PIN_ORDER) --out $@ 2>&1 | tee $(LOGS)/8_9_pin_table.log

$(STAMPS)/abstract_check: flow/check_abstract.py flow/abstract_access.py flow/pin_order.py tools/abstract.mk $(FINAL).odb
$(ABSTRACT_REPORT): $(STAMPS)/abstract_check $(HANDOFF_REPORT)
	$(ABSTRACT_CHECK_RUN) flow/check_abstract.py --def $(FINAL).def --abstract $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --plan $(PLAN_JSON) \
	  --top $(DESIGN_NAME) --report $@.tmp 2>&1 | tee $(LOGS)/8_10_abstract_check.log
	mv $@.tmp $@

# The abstract in a top level of its own: the router's access to every block
# pin, and a routed net from each to a port of the top
ACCESS_DIR := $(BUILD_DIR)/abstract_access
.PHONY: abstract_access
abstract_access: $(ACCESS_DIR)/access.rpt
handoff: $(ACCESS_DIR)/access.rpt

$(STAMPS)/abstract_access: tests/abstract_access/top_def.py tests/abstract_access/route_top.tcl flow/settings.mk \
  $(FINAL).odb
$(ACCESS_DIR)/access.rpt: $(STAMPS)/abstract_access $(HANDOFF_REPORT)
	rm -rf $(ACCESS_DIR)
	mkdir -p $(ACCESS_DIR)
	python3 tests/abstract_access/top_def.py --abstract $(HANDOFF_DIR)/$(DESIGN_NAME).lef --macro $(DESIGN_NAME) \
	  --out $(ACCESS_DIR)/top.def 2>&1 | tee $(LOGS)/8_12_abstract_access.log
	ACCESS_DIR=$(ACCESS_DIR) ACCESS_REPORT=$@.tmp ABSTRACT_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  $(PNR_RUN) tests/abstract_access/route_top.tcl 2>&1 | tee -a $(LOGS)/8_12_abstract_access.log
	mv $@.tmp $@

# Timing models against flat timing of the hand-off netlist on its parasitics,
# port by port, in each mode and corner: with ideal ports, as the models were
# written, and with the SDC's driving cells. The frozen design's open items
# are in signoff/pending, and an ECO's in eco/$(ECO).pending where it has any.
MODEL_CHECK_DIR := $(BUILD_DIR)/model_check
MODEL_CHECK_REPORT := $(REPORT_DIR)/handoff_models.rpt
MODEL_CHECK_RUNS := $(foreach mode,func shift,$(foreach corner,$(REPORT_CORNERS),$(foreach drive,ideal driven,$(mode)_$(corner)_$(drive))))

.PHONY: model_check
model_check: $(MODEL_CHECK_REPORT)

MODEL_PENDING := $(if $(ECO),$(wildcard eco/$(ECO).pending),signoff/pending)
$(STAMPS)/model_check: flow/model_timing.tcl flow/check_models.py $(MODEL_PENDING) constraints/shift.sdc $(COMMON) \
  $(HANDOFF_REPORT)
$(MODEL_CHECK_REPORT): $(STAMPS)/model_check
	rm -rf $(MODEL_CHECK_DIR) $@
	mkdir -p $(MODEL_CHECK_DIR)
	for run in $(MODEL_CHECK_RUNS); do \
	  read mode corner drive <<< "$${run//_/ }"; \
	  for side in flat model; do \
	    COMPARE_SIDE=$$side COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_DRIVE=$$drive \
	      COMPARE_SDC=constraints/$$mode.sdc COMPARE_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
	      COMPARE_REPORT=$(MODEL_CHECK_DIR)/$${side}_$$run.txt $(PNR_RUN) flow/model_timing.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(LOGS)/8_7_model_timing.log
	python3 flow/check_models.py $(addprefix --pending ,$(MODEL_PENDING)) --out $@.tmp \
	  $(foreach run,$(MODEL_CHECK_RUNS),--pair $(MODEL_CHECK_DIR)/flat_$(run).txt $(MODEL_CHECK_DIR)/model_$(run).txt) \
	  2>&1 | tee $(LOGS)/8_8_model_check.log
	mv $@.tmp $@

# Clock arrival at every sink and the utilization, one session for each
# corner and mode. A spread of the register arrivals over CTS_MAX_SKEW fails
# it, and the report then stays as .tmp.
CLOCK_REPORT := $(REPORT_DIR)/clock_report.rpt
clock_report: $(CLOCK_REPORT)

$(STAMPS)/clock_report: flow/clock_report.tcl $(COMMON) constraints/shift.sdc $(FINAL).odb
$(CLOCK_REPORT): $(STAMPS)/clock_report
	rm -f $@ $@.tmp
	for mode in func shift; do \
	  for corner in $(REPORT_CORNERS); do \
	    INPUT_DB=$(FINAL).odb REPORT_CORNER=$$corner REPORT_MODE=$$mode SDC_FILE=constraints/$$mode.sdc \
	      CLOCK_REPORT=$@.tmp $(PNR_RUN) flow/clock_report.tcl || exit 1; \
	  done; \
	done 2>&1 | tee $(LOGS)/8_3_clock_report.log
	! grep -q '^FAIL' $@.tmp
	mv $@.tmp $@

# Standard cells by RTL unit, without supplies, wires and fill
.PHONY: units_picture design_mix
units_picture: $(BUILD_DIR)/$(DESIGN_NAME)_units.png

$(STAMPS)/units_picture: flow/unit_picture.py flow/netlist.py $(FINAL).odb
$(BUILD_DIR)/$(DESIGN_NAME)_units.png: $(STAMPS)/units_picture
	@mkdir -p $(LOGS)
	python3 flow/unit_picture.py --netlist $(FINAL).v --def $(FINAL).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $@ 2>&1 | tee $(LOGS)/8_8_units_picture.log

# Vt mix, die area, scan chain and clock gate shares of the final netlist.
# It runs every time, since a stamp would not see a limit given on the
# command line. Where a check fails the report stays as .tmp.
DESIGN_MIX := $(REPORT_DIR)/design_mix.rpt
design_mix: $(DESIGN_MIX)

$(DESIGN_MIX): flow/design_mix.py flow/netlist.py $(FINAL).odb $(CHAIN_FILE) FORCE
	@mkdir -p $(LOGS) $(REPORT_DIR)
	rm -f $@ $@.tmp
	python3 flow/design_mix.py --netlist $(FINAL).v --def $(FINAL).def --chains $(CHAIN_FILE) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --clocks $(CORE_CLOCK_PORT) $(REGISTER_CLOCK_PORT) --slvt-max $(SLVT_MAX_SHARE) \
	  --out $@.tmp 2>&1 | tee $(LOGS)/8_7_design_mix.log
	mv $@.tmp $@

# Hold buffers of the final netlist by the class of path they sit on
HOLD_CELLS := $(REPORT_DIR)/hold_cells.rpt
.PHONY: hold_cells
hold_cells: $(HOLD_CELLS)

$(STAMPS)/hold_cells: flow/hold_cells.py flow/netlist.py $(FINAL).odb
$(HOLD_CELLS): $(STAMPS)/hold_cells
	@mkdir -p $(LOGS) $(REPORT_DIR)
	python3 flow/hold_cells.py --netlist $(FINAL).v --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@.tmp \
	  2>&1 | tee $(LOGS)/8_11_hold_cells.log
	mv $@.tmp $@

# Routed-design gate: layout figures of the final database, and timing in each
# mode at each corner, held against the open items of signoff/pending
ROUTED_MODES := func shift
ROUTED_TIMING := $(foreach mode,$(ROUTED_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/routed_timing_$(mode)_$(corner).rpt))
ROUTED_LOG = $(LOGS)/8_5_routed_timing_$(1)_$(2).log

$(STAMPS)/routed_layout: flow/check_routed_layout.tcl $(FINAL).odb
$(REPORT_DIR)/routed_layout.rpt: $(STAMPS)/routed_layout
	INPUT_DB=$(FINAL).odb $(PNR_RUN) flow/check_routed_layout.tcl 2>&1 | tee $(LOGS)/8_4_routed_layout.log

$(STAMPS)/routed_timing: flow/check_routed_timing.tcl $(COMMON) constraints/shift.sdc $(FINAL).odb
$(ROUTED_TIMING) &: $(STAMPS)/routed_timing
	rm -f $(ROUTED_TIMING)
	for mode in $(ROUTED_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    INPUT_DB=$(FINAL).odb REPORT_MODE=$$mode REPORT_CORNER=$$corner SDC_FILE=constraints/$$mode.sdc \
	      ROUTED_TIMING_REPORT=$(REPORT_DIR)/routed_timing_$${mode}_$$corner.rpt \
	      $(PNR_RUN) flow/check_routed_timing.tcl 2>&1 | tee $(call ROUTED_LOG,$${mode},$${corner}) || exit 1; \
	  done; \
	done

route_check: $(REPORT_DIR)/routed_layout.rpt $(ROUTED_TIMING)
	python3 flow/check_routed.py --layout $(REPORT_DIR)/routed_layout.rpt --pending signoff/pending \
	  $(foreach mode,$(ROUTED_MODES),$(foreach corner,$(REPORT_CORNERS),\
	    --timing $(REPORT_DIR)/routed_timing_$(mode)_$(corner).rpt $(call ROUTED_LOG,$(mode),$(corner)))) \
	  2>&1 | tee $(LOGS)/8_6_route_check.log

# The gate failing on small reports with a negative slack, a warning, an
# empty or a missing file
route_check_test:
	python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet pytest
	python3 -m pytest -q -p no:cacheprovider tests/test_check_routed.py

# The floorplan check, the scan shift simulation and the four-state check, each
# run on a copy of its input with one planted fault in a folder of its own. The
# target passes only when all three checks fail and print the expected line.
BAD_INPUTS_DIR ?= $(BUILD_DIR)/bad_inputs
BAD_PIN := srs_tdata[0]
BAD_SCAN_FLOPS := u_srs.ready_q$$_DFF_P_ u_acc.bank_wr_en[0]$$_DFF_P_
BAD_RESET_FLOP := u_peak.res_tvalid$$_DFFE_PP_

.PHONY: bad_inputs
ifneq ($(ECO),)
bad_inputs:
	$(MAKE) --no-print-directory ECO= BUILD_DIR=$(FROZEN_BUILD_DIR) bad_inputs
else
bad_inputs:
	rm -rf $(BAD_INPUTS_DIR)
	mkdir -p $(BAD_INPUTS_DIR)/pin/floorplan $(BAD_INPUTS_DIR)/scan_in/final $(BAD_INPUTS_DIR)/reset/synth
	python3 tests/own_checks/bad_inputs.py pin --pin '$(BAD_PIN)' \
	  --input $(BUILD_DIR)/3_3_detail_place.def --output $(BAD_INPUTS_DIR)/pin/3_3_detail_place.def
	cp $(PLAN_JSON) $(BAD_INPUTS_DIR)/pin/floorplan/
	! $(MAKE) --no-print-directory check BUILD_DIR=$(BAD_INPUTS_DIR)/pin \
	  -o $(BAD_INPUTS_DIR)/pin/3_3_detail_place.odb > $(BAD_INPUTS_DIR)/pin.log 2>&1
	grep -F 'FAIL  pins on their edges and layers: $(BAD_PIN) ' $(BAD_INPUTS_DIR)/pin.log

	python3 tests/own_checks/bad_inputs.py scan_in --flops $(foreach flop,$(BAD_SCAN_FLOPS),'$(flop)') \
	  --input $(FINAL).v --output $(BAD_INPUTS_DIR)/scan_in/final/$(DESIGN_NAME).v
	cp $(BUILD_DIR)/4_1_cts.chains $(BAD_INPUTS_DIR)/scan_in/
	! $(MAKE) --no-print-directory scan_sim BUILD_DIR=$(BAD_INPUTS_DIR)/scan_in \
	  -o $(BAD_INPUTS_DIR)/scan_in/final/$(DESIGN_NAME).odb > $(BAD_INPUTS_DIR)/scan_in.log 2>&1
	grep -E 'chain [0-9]+ fails the shift' $(BAD_INPUTS_DIR)/scan_in.log

	python3 tests/own_checks/bad_inputs.py reset --flops '$(BAD_RESET_FLOP)' \
	  --input $(NETLIST) --output $(BAD_INPUTS_DIR)/reset/synth/$(DESIGN_NAME).v
	! $(MAKE) --no-print-directory xcheck BUILD_DIR=$(BAD_INPUTS_DIR)/reset \
	  -o $(BAD_INPUTS_DIR)/reset/synth/$(DESIGN_NAME).v > $(BAD_INPUTS_DIR)/reset.log 2>&1
	grep -E 'control output res_tvalid: unknown in [1-9]' $(BAD_INPUTS_DIR)/reset.log
	@echo "bad_inputs: the three checks failed on their planted faults"
endif

# Everything, the sign-off command, then the project's own checks. The
# command's output stays in its log, and only SIGNOFF PASS as its last line
# passes. The own checks all run, whatever the command or one of them gives,
# and the target fails if any of them failed.
SIGNOFF_RUNS := build/signoff
OWN_CHECKS := check picture scan_sim handoff model_check xcheck four_state_bench sync_jitter reg_units clock_report \
  units_picture design_mix hold_cells route_check_test route_check equivalence equivalence_fault bad_inputs \
  sync_jitter_fault reg_units_fault
# The own checks run one at a time beside the sign-off command, with threads
# of their own. Two sign-off runs of this size side by side, with the own
# checks, outgrew a machine of 48 GiB.
OWN_CHECK_THREADS ?= 4
.NOTPARALLEL: signoff signoff_earlier
ifeq ($(ECO),)
# The frozen design fails the bench runs that its open items list, so its
# verdict is SIGNOFF OPEN.
signoff: final
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --out $(SIGNOFF_RUNS)/$(DESIGN_NAME) \
	  > $(LOGS)/9_1_signoff.log 2>&1; \
	  last=$$(tail -n 1 $(LOGS)/9_1_signoff.log); \
	  echo "sign-off: $$last (log in $(LOGS)/9_1_signoff.log)"; \
	  case "$$last" in "SIGNOFF OPEN"*) ;; *) exit 1 ;; esac
else
signoff: final $(NETLIST) $(ECO_SRC)/design.json
	@mkdir -p $(LOGS)
	rm -f $(LOGS)/9_2_failed
	( failed=""; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check NUM_THREADS=$(OWN_CHECK_THREADS) > $(LOGS)/9_2_$$check.log 2>&1 \
	      || failed="$$failed $$check"; \
	  done; \
	  echo "$${failed:-none}" > $(LOGS)/9_2_failed ) & \
	signoff run signoff/$(DESIGN_NAME)_$(ECO).toml -j $(NUM_THREADS) --out $(SIGNOFF_RUNS)/$(DESIGN_NAME)_$(ECO) \
	  > $(LOGS)/9_1_signoff.log 2>&1; \
	wait; \
	last=$$(tail -n 1 $(LOGS)/9_1_signoff.log); \
	failed=$$(cat $(LOGS)/9_2_failed 2>/dev/null || echo "unknown: no list"); \
	echo "sign-off of $(DESIGN_NAME)_$(ECO): $$last (log in $(LOGS)/9_1_signoff.log)"; \
	echo "own checks that failed: $$failed (logs in $(LOGS)/9_2_*.log)"; \
	case "$$last" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac; \
	[ "$$failed" = "none" ]
endif

# The earlier releases' configurations on the same build, one after the
# other: each must give SIGNOFF OPEN on its own rows of signoff/pending.
EARLIER_RELEASES := $(DESIGN_NAME) $(DESIGN_NAME)_register_reset $(DESIGN_NAME)_spare_cells
.PHONY: signoff_earlier
signoff_earlier:
	@mkdir -p build/logs
	$(MAKE) --no-print-directory ECO=register_reset eco_src synth
	$(MAKE) --no-print-directory ECO=spare_cells eco_src synth
	for name in $(EARLIER_RELEASES); do \
	  signoff run signoff/$$name.toml -j $(NUM_THREADS) --out $(SIGNOFF_RUNS)/$$name > build/logs/9_3_signoff_$$name.log 2>&1; \
	  last=$$(tail -n 1 build/logs/9_3_signoff_$$name.log); \
	  echo "sign-off of $$name: $$last (log in build/logs/9_3_signoff_$$name.log)"; \
	  case "$$last" in "SIGNOFF OPEN"*) ;; *) exit 1 ;; esac; \
	done

FORCE:

clean:
	rm -rf $(BUILD_DIR)

# Equivalence, four-state reset, abstract, synchronizer jitter and register unit checks
include tools/eqcheck.mk tools/xcheck.mk tools/abstract.mk tools/sync_jitter.mk tools/reg_units.mk

# The test command of the README
.PHONY: ci
ci:
	bash .ci/checks.sh
