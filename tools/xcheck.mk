# Four-state runs in Poppy: the reset check of the netlist and the bench on the RTL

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

# The bench's runs on the RTL in Poppy, in four states, with the plusargs and
# clock period that design.json gives the sign-off bench

FOUR_STATE_DIR := $(BUILD_DIR)/four_state
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ifneq ($(ECO),)
BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
$(BENCH_FILES): $(ECO_SRC)/design.json
endif
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# An ECO's design description may give the bench macros of its own
BENCH_JSON := $(if $(ECO),$(ECO_SRC)/design.json,design.json)

# Poppy exits 1 on a failed assertion even where the bench's own last line
# is BENCH PASS, so a run passes only with both, and the target only when
# every run of the list has passed. The sign-off command's runs leave the
# RTL's assertions out, so here the resets run repeats the scan shift in
# traffic 48 times.
FOUR_STATE_SHIFT_ROUNDS ?= 48
.PHONY: four_state_bench
four_state_bench: $(RTL_FILES) $(BENCH_FILES) tb/models/ICGx2_ASAP7_75t_R.sv $(XCHECK_MACRO_MODELS) tools/xcheck.mk \
  $(BENCH_JSON)
	@mkdir -p $(FOUR_STATE_DIR) $(LOGS)
	rm -f $(FOUR_STATE_DIR)/*.log
	python3 -c 'import json, sys; defines = json.load(open(sys.argv[1]))["bench"].get("defines") or {}; \
	  print("\n".join(f"-D{define}" for define in defines))' $(BENCH_JSON) \
	  > $(FOUR_STATE_DIR)/files.f
	printf '%s\n' tb/models/ICGx2_ASAP7_75t_R.sv $(RTL_FILES) $(XCHECK_MACRO_MODELS) $(BENCH_FILES) \
	  >> $(FOUR_STATE_DIR)/files.f
	for run in $(BENCH_RUNS); do \
	  plusargs="+$${run//,/ +}"; \
	  case "$$run" in test=resets,*) plusargs="$$plusargs +shift_rounds=$(FOUR_STATE_SHIFT_ROUNDS)" ;; esac; \
	  if poppy sim -f $(FOUR_STATE_DIR)/files.f --top aoa_tb --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps \
	       $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(FOUR_STATE_DIR)/$$run.log 2>&1 \
	     && grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/$$run.log \
	     && ! grep -q 'BENCH FAIL' $(FOUR_STATE_DIR)/$$run.log; then \
	    echo "four-state $$run: pass"; \
	  else \
	    echo "four-state $$run: FAIL"; grep -m 10 '^ERROR' $(FOUR_STATE_DIR)/$$run.log; \
	  fi; \
	done 2>&1 | tee $(LOGS)/four_state_bench.log; \
	test $(words $(BENCH_RUNS)) -gt 0
	test $$(grep -c ': pass$$' $(LOGS)/four_state_bench.log) -eq $(words $(BENCH_RUNS))
