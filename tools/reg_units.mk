# Unit testbench of the register port and the register bank in Poppy
# (tests/reg_units), on the ECO's patched RTL

REG_UNITS_DIR ?= $(BUILD_DIR)/reg_units
REG_UNITS_LOG ?= $(LOGS)/reg_units.log
# Release 1.3: rst_n for 8 reg_clk cycles (longer than 16 clk cycles) and
# reg_rst_n for 8 reg_clk cycles. REG_UNITS_RST_N_NS=11.35 gives release
# 1.2's 16 clk cycles.
REG_UNITS_RST_N_NS ?= 40
REG_UNITS_REG_RST_N_NS ?= 40
REG_UNITS_GROUPS ?= forced random together release port held late
REG_UNITS_JITTER_GROUPS ?= forced together release port held late
REG_UNITS_JITTER_SEEDS ?= 1 2 3 4
REG_UNITS_JOBS ?= 4
REG_UNITS_UNITS := aoa_pkg clock_gate sync_cell reset_sync reset_tree reg_bank reg_interface
REG_UNITS_RTL := $(foreach unit,$(REG_UNITS_UNITS),$(filter %/$(unit).sv,$(RTL_FILES)))
REG_UNITS_JITTER_RTL := $(foreach file,$(REG_UNITS_RTL),\
  $(if $(filter %/sync_cell.sv %/reset_sync.sv,$(file)),tests/sync_jitter/$(notdir $(file)),$(file)))

# Each group runs once with the RTL's synchronizers at seed 1, and with the
# random-latency models at each jitter seed. A run passes on UNITS PASS and
# no FAIL line, and a run that stops or exceeds its time counts as failed.
.PHONY: reg_units
ifeq ($(ECO),)
reg_units:
	@echo "reg_units: runs on the patched RTL of an ECO, not on the frozen design"; exit 1
else
reg_units: $(REG_UNITS_RTL) tests/reg_units/reg_units_tb.sv tests/sync_jitter/sync_cell.sv \
  tests/sync_jitter/reset_sync.sv tb/models/ICGx2_ASAP7_75t_R.sv tools/reg_units.mk
	@mkdir -p $(LOGS)
	rm -rf $(REG_UNITS_DIR)
	mkdir -p $(REG_UNITS_DIR)
	test $(words $(REG_UNITS_RTL)) -eq $(words $(REG_UNITS_UNITS))
	printf '%s\n' tb/models/ICGx2_ASAP7_75t_R.sv $(REG_UNITS_RTL) tests/reg_units/reg_units_tb.sv \
	  > $(REG_UNITS_DIR)/nominal.f
	printf '%s\n' tb/models/ICGx2_ASAP7_75t_R.sv $(REG_UNITS_JITTER_RTL) tests/reg_units/reg_units_tb.sv \
	  > $(REG_UNITS_DIR)/jitter.f
	( start=$$(date +%s); \
	  runs="$(foreach group,$(REG_UNITS_GROUPS),nominal:$(group):1) \
	    $(foreach group,$(REG_UNITS_JITTER_GROUPS),$(foreach seed,$(REG_UNITS_JITTER_SEEDS),jitter:$(group):$(seed)))"; \
	  for run in $$runs; do \
	    IFS=: read models group seed <<< "$$run"; \
	    while [ $$(jobs -rp | wc -l) -ge $(REG_UNITS_JOBS) ]; do wait -n; done; \
	    log=$(REG_UNITS_DIR)/$$models.$$group.seed$$seed.log; \
	    defines=""; [ $$models = jitter ] && defines="-D RESET_SYNC_MODEL"; \
	    ( timeout 300 poppy sim -f $(REG_UNITS_DIR)/$$models.f --top reg_units_tb --seed $$seed --threads 1 \
	        --build-threads 1 --timescale 1ns/1ps $$defines +group=$$group +rst_n_min_ns=$(REG_UNITS_RST_N_NS) \
	        +reg_rst_n_min_ns=$(REG_UNITS_REG_RST_N_NS) > $$log 2>&1; \
	      status=$$?; \
	      results=$$(grep '^RESULT ' $$log | sed 's/^RESULT //' | paste -sd';' -); \
	      if [ $$status -eq 0 ] && grep -qx 'UNITS PASS' $$log && ! grep -q '^FAIL' $$log; then \
	        echo "reg units $$models $$group seed $$seed: pass, $$results"; \
	      else \
	        echo "reg units $$models $$group seed $$seed: FAIL (exit $$status), $${results:-no results}"; \
	      fi ) & \
	  done; \
	  wait; \
	  echo "reg units: $$(echo $$runs | wc -w) runs, $$(( $$(date +%s) - start )) s" ) 2>&1 | tee $(REG_UNITS_LOG)
	! grep -q ': FAIL' $(REG_UNITS_LOG)
	test $$(grep -c ': pass, ' $(REG_UNITS_LOG)) -eq \
	  $$(( $(words $(REG_UNITS_GROUPS)) + $(words $(REG_UNITS_JITTER_GROUPS)) * $(words $(REG_UNITS_JITTER_SEEDS)) ))
endif

# The check at release 1.2's core reset of 16 clk cycles, with the
# synchronizers of the RTL. It passes only when the forced start states of
# E2.4 fail.
REG_UNITS_FAULT_DIR := $(BUILD_DIR)/reg_units_fault

.PHONY: reg_units_fault
reg_units_fault:
	rm -rf $(REG_UNITS_FAULT_DIR)
	mkdir -p $(REG_UNITS_FAULT_DIR)
	! $(MAKE) --no-print-directory reg_units REG_UNITS_DIR=$(REG_UNITS_FAULT_DIR)/runs \
	  REG_UNITS_LOG=$(REG_UNITS_FAULT_DIR)/reg_units.log REG_UNITS_RST_N_NS=11.35 REG_UNITS_JITTER_GROUPS= \
	  > $(REG_UNITS_FAULT_DIR)/make.log 2>&1
	grep -E '^reg units nominal forced seed 1: FAIL .*E2.4 / E3.1 forced start states: [0-9]+ cases, [1-9][0-9]* failures' \
	  $(REG_UNITS_FAULT_DIR)/reg_units.log
	grep -h -m 1 '^FAIL E2.4 / E3.1 ' $(REG_UNITS_FAULT_DIR)/runs/nominal.forced.seed1.log
	@echo "reg_units_fault: the forced start states failed at a core reset of 16 clk cycles"
