# Equivalence check of the last stage's netlist against the RTL

# The database of the last stage of the flow
EQCHECK_DB ?= $(BUILD_DIR)/final/$(DESIGN_NAME).odb
EQCHECK_CLOCKS ?= clk reg_clk
EQCHECK_CONSTANTS ?= scan_en=0
EQCHECK_REMOVED_PORTS ?= scan_out
EQCHECK_BUDGET_S ?= 480

EQCHECK_DIR := $(BUILD_DIR)/eqcheck
EQCHECK_STAGE := $(basename $(notdir $(EQCHECK_DB)))
EQCHECK_LIBS := $(foreach vt,$(VT_LIST),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eqcheck equivalence eqcheck_fault equivalence_fault

# Tool-neutral names of the check and its fault demonstration for the Makefile and CI
equivalence: eqcheck
equivalence_fault: eqcheck_fault

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with every input one folder down.
eqcheck: $(NETLIST) $(EQCHECK_DB) tools/eqcheck.mk tools/eqcheck_job.py tools/netlist.tcl $(RTL_FILES)
	@mkdir -p $(EQCHECK_DIR) $(LOGS)
	@test -f $(dir $(NETLIST))stages/hints.lec || { echo "eqcheck: no synthesis stages in $(dir $(NETLIST))stages"; exit 1; }
	rm -f $(EQCHECK_DIR)/*
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --threads $(NUM_THREADS) \
	  --findings $(EQCHECK_DIR)/findings.txt -o $(EQCHECK_DIR)/$(DESIGN_NAME)_ref.v $(RTL_FILES) \
	  2>&1 | tee $(LOGS)/eqcheck_ref.log
	INPUT_DB=$(EQCHECK_DB) OUTPUT_NETLIST=$(EQCHECK_DIR)/$(EQCHECK_STAGE).v \
	  OUTPUT_CHECK_NETLIST=$(EQCHECK_DIR)/$(EQCHECK_STAGE)_check.v REMOVED_PORTS="$(EQCHECK_REMOVED_PORTS)" \
	  $(PNR_RUN) tools/netlist.tcl 2>&1 | tee $(LOGS)/eqcheck_netlist.log
	python3 tools/eqcheck_job.py --top $(DESIGN_NAME) --findings $(EQCHECK_DIR)/findings.txt \
	  --reference eqcheck/$(DESIGN_NAME)_ref.v --netlist eqcheck/$(EQCHECK_STAGE)_check.v \
	  --liberty $(EQCHECK_LIBS) --clocks $(EQCHECK_CLOCKS) --constants $(EQCHECK_CONSTANTS) \
	  --hints $(patsubst $(BUILD_DIR)/%,%,$(dir $(NETLIST)))stages \
	  --threads $(NUM_THREADS) --budget $(EQCHECK_BUDGET_S) \
	  --report eqcheck/report.json --log eqcheck/eqcheck.log --output $(EQCHECK_DIR)/job.yaml
	cd -P $(BUILD_DIR) && eqcheck --config eqcheck/job.yaml 2>&1 | tee $(abspath $(LOGS))/eqcheck.log

# Fault demonstration on the netlist copy of the last eqcheck run: the output
# buffer of reg_ack becomes an inverter. reg_rst_n settles reg_ack to 0 within
# a few reg_clk ticks from any power-up state, so the search finds a trace
# well inside the budget. A fault deeper in the logic can use up the whole
# budget and end with exit 2, which this target counts as a failure too.
EQCHECK_FAULT_PORT ?= reg_ack
EQCHECK_FAULT_DIR := $(BUILD_DIR)/eqcheck_fault

eqcheck_fault: tools/eqcheck.mk tools/eqcheck_job.py tools/eqcheck_fault.py
	@test -f $(EQCHECK_DIR)/$(EQCHECK_STAGE)_check.v || { echo "eqcheck_fault: run make eqcheck first"; exit 1; }
	@mkdir -p $(EQCHECK_FAULT_DIR) $(LOGS)
	rm -f $(EQCHECK_FAULT_DIR)/*
	python3 tools/eqcheck_fault.py --netlist $(EQCHECK_DIR)/$(EQCHECK_STAGE)_check.v --port $(EQCHECK_FAULT_PORT) \
	  --output $(EQCHECK_FAULT_DIR)/$(EQCHECK_STAGE)_check.v
	python3 tools/eqcheck_job.py --top $(DESIGN_NAME) --findings $(EQCHECK_DIR)/findings.txt \
	  --reference eqcheck/$(DESIGN_NAME)_ref.v --netlist eqcheck_fault/$(EQCHECK_STAGE)_check.v \
	  --liberty $(EQCHECK_LIBS) --clocks $(EQCHECK_CLOCKS) --constants $(EQCHECK_CONSTANTS) \
	  --hints $(patsubst $(BUILD_DIR)/%,%,$(dir $(NETLIST)))stages \
	  --threads $(NUM_THREADS) --budget $(EQCHECK_BUDGET_S) \
	  --report eqcheck_fault/report.json --log eqcheck_fault/eqcheck.log --trace eqcheck_fault/difference.vcd \
	  --output $(EQCHECK_FAULT_DIR)/job.yaml
	cd -P $(BUILD_DIR) && eqcheck --config eqcheck_fault/job.yaml > $(abspath $(LOGS))/eqcheck_fault.log 2>&1; \
	  status=$$?; tail -n 3 $(abspath $(LOGS))/eqcheck_fault.log; \
	  test $$status -eq 1 || { echo "eqcheck_fault: exit $$status, not 1 (not equivalent)"; exit 1; }
	grep -F 'Found difference for PO: $(EQCHECK_FAULT_PORT) ' $(LOGS)/eqcheck_fault.log
	@echo "eqcheck_fault: the planted fault at $(EQCHECK_FAULT_PORT) was found"
