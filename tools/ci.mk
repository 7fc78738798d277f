# ============================================================================
# ci.mk  landing checks and the whole sign-off
# ============================================================================

CI_OUT        ?= build/signoff/ci
SIGNOFF_JOBS  ?= 8
CI_FUNCTION   ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-tools ci-function ci-sim ci-sim-lanes ci-grade ci-compact check-model signoff signoff-layout signoff-own check-slvt-final check-spares-final

# ----------------------------------------------------------------------------
# Installed tools that the checks need
# ----------------------------------------------------------------------------

CI_TOOLS := signoff gatesyn laypnr eqcheck poppy verilator openroad klayout

ci-tools:
	@missing=""; for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	  if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

check-model:
	python3 model/check_model.py
	@rm -rf build/cases && python3 model/gen_cases.py --lanes $(LANES) --out build/cases
	diff -r build/cases/lanes$(LANES) tests/cases/lanes$(LANES)

# ----------------------------------------------------------------------------
# Landing: function checks, the flow through placement, equivalence
# ----------------------------------------------------------------------------

# Function checks of the RTL in rtl/, which both grades share
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

# The testbench in tb/ on the RTL in rtl/, in the project's simulator
ci-sim:
	$(MAKE) --no-print-directory sim SIM_DIR=build/sim_rtl SIM_JOBS=2

# The testbench on rtl/ built with 4, 5, 7 and 8 lanes, and the bad inputs
# of those runs
ci-sim-lanes:
	$(MAKE) --no-print-directory sim-lanes SIM_JOBS=2
	$(MAKE) --no-print-directory check-lanes-bad SIM_JOBS=2

# The 1.25 GHz grade through placement, with its own checks and early sign-off
ci-grade:
	$(MAKE) --no-print-directory ci-place GRADE=1250

# The compact derivative through placement, with its own checks and early
# sign-off
ci-compact:
	$(MAKE) --no-print-directory ci-place LAYOUT=compact

# The function checks and the layouts share nothing but the sources, so they
# run as two lanes side by side, each in its own order; the log keeps each
# lane's output together.
.PHONY: ci-function-lane ci-layout-lane
ci-function-lane:
	@$(MAKE) --no-print-directory ci-function
	@$(MAKE) --no-print-directory ci-sim
	@$(MAKE) --no-print-directory ci-sim-lanes

ci-layout-lane:
	@$(MAKE) --no-print-directory ci-place
	@$(MAKE) --no-print-directory eqcheck-place
	@$(MAKE) --no-print-directory ci-grade
	@$(MAKE) --no-print-directory ci-compact

ci: ci-tools check-model
	@$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function-lane ci-layout-lane
	@echo "landing checks: 7 passed, 0 failed"

# ----------------------------------------------------------------------------
# Whole sign-off from a clean build, then the project's own checks
# ----------------------------------------------------------------------------

# The release bars: nothing may be open, and the figures must match
# runs/signoff.csv. make signoff judges the grade that GRADE names.
signoff: signoff-layout

signoff-layout: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release
	$(MAKE) --no-print-directory signoff-own

signoff-own: check-backend check-backend-bad sim-xprop check-slvt-final check-spares-final proof-crossing \
             proof-stall check-reset-delays check-floorplan

check-slvt-final: $(FINAL).def
	python3 scripts/check_slvt.py $(FINAL).def

# The spare map goes with the hand-off views.
check-spares-final: $(FINAL).def
	@mkdir -p $(dir $(VIEWS))
	python3 scripts/check_spares.py --def $(FINAL).def $(SETTINGS_ARGS) --map $(VIEWS).spares
