# The bench's reset runs in Poppy with the synchronizers replaced by models
# of random latency (tests/sync_jitter), several simulator seeds a run

SYNC_JITTER_DIR ?= $(BUILD_DIR)/sync_jitter
SYNC_JITTER_TESTS ?= resets release_sweep reset_start
SYNC_JITTER_SEEDS ?= $(shell seq 1 16)
SYNC_JITTER_MODELS ?= sync_cell
SYNC_JITTER_DEFINES ?= $(ECO_BENCH_DEFINES_$(ECO))
SYNC_JITTER_EARLY ?= 1
SYNC_JITTER_LATE ?= 3
SYNC_JITTER_BENCH ?= $(BENCH_FILES)
SYNC_JITTER_JOBS ?= 4

# Runs of design.json by test name, and the RTL with the models in place of
# the synchronizers
comma := ,
empty :=
space := $(empty) $(empty)
SYNC_JITTER_RUNS := $(foreach run,$(BENCH_RUNS),\
  $(if $(filter $(addprefix test=,$(SYNC_JITTER_TESTS)),$(subst $(comma), ,$(run))),$(run)))
SYNC_JITTER_RTL := $(foreach file,$(RTL_FILES),\
  $(if $(filter $(foreach model,$(SYNC_JITTER_MODELS),%/$(model).sv),$(file)),tests/sync_jitter/$(notdir $(file)),$(file)))
SYNC_JITTER_FLAGS := $(addprefix -D ,$(SYNC_JITTER_DEFINES) SYNC_LATENCY_FIRST=$(SYNC_JITTER_EARLY) \
  SYNC_LATENCY_LAST=$(SYNC_JITTER_LATE))

# A run passes as in four_state_bench, except that the models' draw counts
# follow the bench's last line. The target also fails when a model drew no
# early or no late latency in some run and seed.
.PHONY: sync_jitter
sync_jitter: $(RTL_FILES) $(SYNC_JITTER_BENCH) tests/sync_jitter/sync_cell.sv tests/sync_jitter/reset_sync.sv \
  tests/sync_jitter/draws.py tb/models/ICGx2_ASAP7_75t_R.sv $(XCHECK_MACRO_MODELS) tools/sync_jitter.mk design.json
	@mkdir -p $(LOGS)
	rm -rf $(SYNC_JITTER_DIR)
	mkdir -p $(SYNC_JITTER_DIR)
	test $(words $(SYNC_JITTER_RUNS)) -gt 0
	test $(words $(filter tests/sync_jitter/%,$(SYNC_JITTER_RTL))) -eq $(words $(SYNC_JITTER_MODELS))
	printf '%s\n' tb/models/ICGx2_ASAP7_75t_R.sv $(SYNC_JITTER_RTL) $(XCHECK_MACRO_MODELS) $(SYNC_JITTER_BENCH) \
	  > $(SYNC_JITTER_DIR)/files.f
	( start=$$(date +%s); \
	  for run in $(SYNC_JITTER_RUNS); do \
	    for seed in $(SYNC_JITTER_SEEDS); do \
	      while [ $$(jobs -rp | wc -l) -ge $(SYNC_JITTER_JOBS) ]; do wait -n; done; \
	      log=$(SYNC_JITTER_DIR)/$$run.seed$$seed.log; \
	      ( if poppy sim -f $(SYNC_JITTER_DIR)/files.f --top aoa_tb --seed $$seed --threads 1 --build-threads 1 \
	             --timescale 1ns/1ps $(SYNC_JITTER_FLAGS) +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	           && [ "$$(grep -v '^SYNC DRAWS ' $$log | tail -n 1)" = "BENCH PASS" ] \
	           && ! grep -q 'BENCH FAIL' $$log; then \
	          echo "sync jitter $$run seed $$seed: pass"; \
	        else \
	          echo "sync jitter $$run seed $$seed: FAIL, $$(grep -c '^ERROR' $$log) errors"; \
	        fi ) & \
	    done; \
	  done; \
	  wait; \
	  echo "sync jitter: $(words $(SYNC_JITTER_RUNS)) runs, $(words $(SYNC_JITTER_SEEDS)) seeds each, $$(( $$(date +%s) - start )) s"; \
	  python3 tests/sync_jitter/draws.py --early $(SYNC_JITTER_EARLY) --late $(SYNC_JITTER_LATE) \
	    --instances $$(cat $(RTL_FILES) | grep -cE '^\s+($(subst $(space),|,$(strip $(SYNC_JITTER_MODELS))))\s') \
	    $(SYNC_JITTER_DIR)/*.log ) 2>&1 | tee $(LOGS)/sync_jitter.log
	test $$(grep -c ': pass$$' $(LOGS)/sync_jitter.log) -eq $$(( $(words $(SYNC_JITTER_RUNS)) * $(words $(SYNC_JITTER_SEEDS)) ))

# The check on a model that may also resolve two edges late, run on the
# release sweep alone, which passes with the normal model. The target passes
# only when the check fails on an error of the sweep.
SYNC_JITTER_FAULT_DIR := $(BUILD_DIR)/sync_jitter_fault

.PHONY: sync_jitter_fault
sync_jitter_fault:
	rm -rf $(SYNC_JITTER_FAULT_DIR)
	mkdir -p $(SYNC_JITTER_FAULT_DIR)
	! $(MAKE) --no-print-directory sync_jitter SYNC_JITTER_DIR=$(SYNC_JITTER_FAULT_DIR)/runs LOGS=$(SYNC_JITTER_FAULT_DIR) \
	  SYNC_JITTER_TESTS=release_sweep SYNC_JITTER_LATE=5 SYNC_JITTER_SEEDS=1 > $(SYNC_JITTER_FAULT_DIR)/make.log 2>&1
	grep -E '^sync jitter test=release_sweep\S* seed 1: FAIL' $(SYNC_JITTER_FAULT_DIR)/make.log
	grep -h -m 1 '^ERROR .*: release sweep: ' $(SYNC_JITTER_FAULT_DIR)/runs/*.log
	@echo "sync_jitter_fault: the check failed on the model of 1 to 5 edges"
