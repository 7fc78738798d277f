# ============================================================================
# sim.mk  testbench runs and the four-state reset run in Poppy
# ============================================================================

SIM_DIR       ?= build/sim_$(GRADE)_$(LAYOUT)
SIM_JOBS      ?= 4
SIM_PERIOD_NS ?= 0.943
DESIGN_JSON   ?= design.json
SIM_SEED      ?= 1
SIM_RUNS      ?=
POPPY         ?= poppy

SIM_RTL    := $(filter rtl/rns_pkg.sv,$(wildcard rtl/*.sv)) \
                  $(filter-out rtl/rns_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
SIM_BENCH  := tb/rns_bench_pkg.sv tb/weisshorn_rns_tb.sv

.PHONY: sim sim-xprop

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------
# Every entry of the bench's plusargs, with +period_ns appended as sign-off
# does, or the entries of the file SIM_RUNS, one a line. Each run compiles
# and runs in four states and keeps its log. A run passes when it exits 0
# and its last bench line is BENCH PASS.
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/bench.f
ifeq ($(SIM_RUNS),)
	@python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
else
	@cp $(SIM_RUNS) $(SIM_DIR)/runs.txt
endif
	@failed=0; begin=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_DIR)/bench.f --top weisshorn_rns_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	    --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	  verdict=$$(grep -v -E '^(FIGURE |SIGNOFF |[[:space:]]*$$)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "pass  $$args  ($$seconds s)"; \
	  else \
	    echo "FAIL  $$args  ($$seconds s): $$(grep -m1 -i -E 'bench fail|error' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "wall time of all runs: $$(awk -v start=$$begin -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}') s"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

sim-xprop:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) tb/xprop_tb.sv > $(SIM_DIR)/xprop.f
	$(POPPY) sim -f $(SIM_DIR)/xprop.f --top xprop_tb --seed $(SIM_SEED) > $(SIM_DIR)/xprop.log 2>&1; \
	  status=$$?; tail -5 $(SIM_DIR)/xprop.log; \
	  grep -q '^XPROP PASS' $(SIM_DIR)/xprop.log && test $$status -eq 0
