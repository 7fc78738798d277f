# ============================================================================
# sim.mk  Testbench runs in Verilator and the four-state run in Poppy
# ============================================================================

SIM_DIR       ?= build/sim
SIM_JOBS      ?= 4
SIM_PERIOD_NS ?= 0.943
SIM_SEED      ?= 1
SIM_RUNS      ?=
VERILATOR     ?= verilator
POPPY         ?= poppy

SIM_RTL    := $(filter rtl/rns_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/rns_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
SIM_BENCH  := tb/rns_bench_pkg.sv tb/weisshorn_rns_tb.sv
SIM_BIN    := $(SIM_DIR)/obj/bench

# Options as sign-off builds the bench, so that a run here behaves as there
SIM_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
             -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module weisshorn_rns_tb -o bench \
             --x-initial unique --x-assign unique --output-groups $(SIM_JOBS) --output-split-cfuncs 1000

.PHONY: sim sim-build sim-xprop

# ----------------------------------------------------------------------------
# Verilator build and runs
# ----------------------------------------------------------------------------

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(SIM_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/obj -f Vweisshorn_rns_tb.mk -j $(SIM_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(SIM_DIR)/build.log 2>&1 || { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BIN)

# Every entry of the bench's plusargs, with +period_ns appended as sign-off
# does, or the entries of the file SIM_RUNS, one a line. Each run's log is kept; a run passes when its last bench line is
# BENCH PASS.
sim: $(SIM_BIN)
ifeq ($(SIM_RUNS),)
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
else
	@cp $(SIM_RUNS) $(SIM_DIR)/runs.txt
endif
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/run.$$name.log; \
	  $(SIM_BIN) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ {exit} !/^(FIGURE |SIGNOFF |- Verilator|[[:space:]]*$$)/ {last = $$0} \
	                 END {print last}' $$log); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -1); \
	  total=$$(awk -v a=$$total -v b=$${seconds:-0} 'BEGIN {printf "%.3f", a + b}'); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass  $$args  ($${seconds} s)"; \
	  else \
	    echo "FAIL  $$args  ($${seconds} s): $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "cpu time of all runs: $$total s"; \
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
