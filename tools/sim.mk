# ============================================================================
# sim.mk  testbench runs and the four-state reset run in Poppy
# ============================================================================

SIM_DIR       ?= build/sim_$(GRADE)_$(LAYOUT)
SIM_JOBS      ?= 4
SIM_PERIOD_NS ?= 0.943
DESIGN_JSON   ?= design.json
SIM_SEED      ?= 1
SIM_RUNS      ?=
SIM_RTL_DIR   ?= rtl
POPPY         ?= poppy

# SIM_LANES builds the design at that lane count instead of its default six,
# through the second top tests/lanes/set_lanes.sv, which also fails a run
# whose ID register reads another count. SIM_LANES_BUILT builds another count
# than the one that the run expects, for the bad input of that check.
SIM_LANES       ?=
SIM_LANES_BUILT ?=

SIM_RTL    := $(filter $(SIM_RTL_DIR)/rns_pkg.sv,$(wildcard $(SIM_RTL_DIR)/*.sv)) \
                  $(filter-out $(SIM_RTL_DIR)/rns_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
SIM_BENCH  := tb/rns_bench_pkg.sv tb/weisshorn_rns_tb.sv
ifneq ($(SIM_LANES),)
SIM_BENCH  += tests/lanes/set_lanes.sv
SIM_TOPS   := --top weisshorn_rns_tb --top set_lanes -D BENCH_LANES=$(SIM_LANES) \
              $(if $(SIM_LANES_BUILT),-D BENCH_LANES_BUILT=$(SIM_LANES_BUILT))
else
SIM_TOPS   := --top weisshorn_rns_tb
endif

.PHONY: sim sim-xprop sim-lanes check-lanes-bad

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
	  $(POPPY) sim -f $(SIM_DIR)/bench.f $(SIM_TOPS) --timescale 1ns/1ps --seed $(SIM_SEED) \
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
# Testbench runs at the other lane counts
# ----------------------------------------------------------------------------
# Every entry of the bench's plusargs on the RTL built with 4, 5, 7 and 8
# lanes, the counts besides the product's six that the specification allows
# (section 2). Sign-off's bench check runs the design as the product builds
# it, with six lanes only.
SIM_LANE_COUNTS ?= 4 5 7 8
LANES_DIR       := build/sim_lanes

sim-lanes:
	@failed=""; for lanes in $(SIM_LANE_COUNTS); do \
	  echo "== testbench at LANES=$$lanes"; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(LANES_DIR)/lanes$$lanes SIM_LANES=$$lanes || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  testbench at LANES =$$failed"; exit 1; fi

# Each bad input must fail the directed run at four lanes, with the message
# of its check: the RTL with the set count capped at eight only above nine
# (tests/lanes/sets_limit.patch, the ID register then reads nine sets), and
# the design left at six lanes for a run at four.
LANES_BAD_DIR := $(LANES_DIR)/bad

check-lanes-bad:
	@rm -rf $(LANES_BAD_DIR) && mkdir -p $(LANES_BAD_DIR)
	@echo '+test=directed' > $(LANES_BAD_DIR)/runs.txt
	@cp -r rtl $(LANES_BAD_DIR)/rtl && patch -s -d $(LANES_BAD_DIR) -p1 < tests/lanes/sets_limit.patch
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(LANES_BAD_DIR)/sets_limit SIM_RTL_DIR=$(LANES_BAD_DIR)/rtl \
	     SIM_LANES=4 SIM_RUNS=$(LANES_BAD_DIR)/runs.txt > $(LANES_BAD_DIR)/sets_limit.log 2>&1; then \
	     echo "the testbench at LANES=4 passed nine constant sets"; exit 1; fi
	@grep -h '^BENCH FAIL.*lanes or sets out of range' $(LANES_BAD_DIR)/sets_limit/run.*.log
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(LANES_BAD_DIR)/built_6 SIM_LANES=4 SIM_LANES_BUILT=6 \
	     SIM_RUNS=$(LANES_BAD_DIR)/runs.txt > $(LANES_BAD_DIR)/built_6.log 2>&1; then \
	     echo "the run at LANES=4 passed a design built with six lanes"; exit 1; fi
	@grep -h '^ERROR.*ID register reads L = 6, the run is for L = 4' $(LANES_BAD_DIR)/built_6/run.*.log
	@echo "lane-count runs: both bad inputs fail"

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

sim-xprop:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) tb/xprop_tb.sv > $(SIM_DIR)/xprop.f
	$(POPPY) sim -f $(SIM_DIR)/xprop.f --top xprop_tb --seed $(SIM_SEED) > $(SIM_DIR)/xprop.log 2>&1; \
	  status=$$?; tail -5 $(SIM_DIR)/xprop.log; \
	  grep -q '^XPROP PASS' $(SIM_DIR)/xprop.log && test $$status -eq 0
