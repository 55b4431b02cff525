# Broadcloth-AOA block flow: synthesis, floorplan, scan swap and placement

NUM_THREADS ?= 8
export NUM_THREADS

include flow/settings.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/$(DESIGN_NAME)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
export REPORT_DIR := $(BUILD_DIR)/reports

# RTL in compile order, from design.json where it exists
ifeq ($(wildcard design.json),)
RTL_FILES ?= rtl/aoa_pkg.sv $(filter-out rtl/aoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
else
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

export SDC_FILE := constraints/func.sdc
export NETLIST := $(BUILD_DIR)/synth/$(DESIGN_NAME).v
export PLAN_TCL := $(BUILD_DIR)/floorplan/plan.tcl
PLAN_JSON := $(BUILD_DIR)/floorplan/plan.json
export PIN_TCL := $(BUILD_DIR)/floorplan/pins.tcl
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
COMMON := flow/load.tcl flow/save.tcl flow/settings.mk $(SDC_FILE)

.PHONY: all synth floorplan place check picture clean FORCE
all: place check picture

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_4_pdn.odb
place: $(BUILD_DIR)/3_2_detail_place.odb $(REPORT_DIR)/place_setup.rpt

# Each stage reruns when the hash of its inputs changes, whatever the file dates.
$(STAMPS)/%: FORCE
	@python3 flow/stamp.py $@ $(filter-out FORCE,$^)

# Synthesis
$(STAMPS)/synth: tools/synth.tcl tools/tools.mk flow/settings.mk $(SDC_FILE) $(RTL_FILES)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH_RUN) $(DESIGN_NAME) $(dir $@) $(SDC_FILE) $(RTL_FILES) 2>&1 | tee $(LOGS)/1_synth.log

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
$(STAMPS)/pins: flow/pins.py flow/pins.tcl $(COMMON) $(BUILD_DIR)/2_2_scan.odb
$(BUILD_DIR)/2_3_pins.odb: $(STAMPS)/pins
	python3 flow/pins.py --netlist $(NETLIST) --plan $(PLAN_JSON) --top $(DESIGN_NAME) \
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

# Detailed placement
$(STAMPS)/detail_place: flow/detail_place.tcl $(COMMON) $(BUILD_DIR)/3_1_global_place.odb
$(BUILD_DIR)/3_2_detail_place.odb: $(STAMPS)/detail_place
	INPUT_DB=$(BUILD_DIR)/3_1_global_place.odb OUTPUT_DB=$@ $(PNR_RUN) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_2_detail_place.log

# Timing at the slow corner after placement
$(STAMPS)/report_place: flow/report_place.tcl $(COMMON) $(BUILD_DIR)/3_2_detail_place.odb
$(REPORT_DIR)/place_setup.rpt: $(STAMPS)/report_place
	INPUT_DB=$(BUILD_DIR)/3_2_detail_place.odb $(PNR_RUN) flow/report_place.tcl 2>&1 | tee $(LOGS)/3_3_report_place.log

# Floorplan and scan targets of the placed design
check: $(BUILD_DIR)/3_2_detail_place.odb
	python3 flow/check_floorplan.py --def $(BUILD_DIR)/3_2_detail_place.def --plan $(PLAN_JSON) \
	  --settings flow/settings.mk --lef $(CELL_LEFS) $(MACRO_LEFS)

# Picture of the placed design
picture: $(BUILD_DIR)/$(DESIGN_NAME)_place.png
$(STAMPS)/picture: flow/picture.tcl $(BUILD_DIR)/3_2_detail_place.odb
$(BUILD_DIR)/$(DESIGN_NAME)_place.png: $(STAMPS)/picture
	INPUT_DEF=$(BUILD_DIR)/3_2_detail_place.def OUTPUT_IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/3_4_picture.log

FORCE:

clean:
	rm -rf $(BUILD_DIR)
