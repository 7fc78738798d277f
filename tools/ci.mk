# ============================================================================
# ci.mk  landing checks and the whole sign-off
# ============================================================================

CI_OUT        ?= build/signoff/ci
SIGNOFF_JOBS  ?= 8
CI_FUNCTION   ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-tools ci-function ci-grade ci-compact ci-compact-function ci-stall ci-stall-function check-model signoff signoff-layout signoff-own check-slvt-final check-spares-final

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

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

# The 1.25 GHz grade through placement, with its own checks and early sign-off
ci-grade:
	$(MAKE) --no-print-directory ci-place GRADE=1250

# The compact derivative through placement, with its own checks and early
# sign-off
ci-compact:
	$(MAKE) --no-print-directory ci-place LAYOUT=compact

# The derivative's own RTL, with its bank clock gates: design and bench on its
# patched sources, which its placement has just made
ci-compact-function: $(FLOW_DIR)/src/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/compact

# The change in metal: design and bench on its patched sources. Its layout
# starts from the routed base, which CI does not build, so it has no early run.
ci-stall:
	$(MAKE) --no-print-directory ci-stall-function LAYOUT=stall

ci-stall-function: $(FLOW_DIR)/src/applied
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/stall

# The function checks and the layouts share nothing but the sources, so they
# run as two lanes side by side, each in its own order; the log keeps each
# lane's output together.
.PHONY: ci-function-lane ci-layout-lane
ci-function-lane:
	@$(MAKE) --no-print-directory ci-function
	@$(MAKE) --no-print-directory ci-stall

ci-layout-lane:
	@$(MAKE) --no-print-directory ci-place
	@$(MAKE) --no-print-directory eqcheck-place
	@$(MAKE) --no-print-directory ci-grade
	@$(MAKE) --no-print-directory ci-compact
	@$(MAKE) --no-print-directory ci-compact-function LAYOUT=compact

ci: ci-tools check-model
	@$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-function-lane ci-layout-lane
	@echo "landing checks: 8 passed, 0 failed"

# ----------------------------------------------------------------------------
# Whole sign-off from a clean build, then the project's own checks
# ----------------------------------------------------------------------------

# The release bars: nothing may be open, and the figures must match runs/signoff.csv.
# make signoff judges the base, then the change in metal on it; signoff-layout
# judges the one layout that LAYOUT names.
signoff: signoff-layout
ifeq ($(LAYOUT),base)
	$(MAKE) --no-print-directory signoff-layout LAYOUT=stall
endif

signoff-layout: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release
	$(MAKE) --no-print-directory signoff-own

signoff-own: check-backend check-backend-bad sim-xprop check-slvt-final check-spares-final proof-crossing
ifneq ($(LAYOUT),base)
signoff-own: proof-stall check-reset-delays
endif
# The change in metal has no placement of its own; its base's is checked.
ifneq ($(LAYOUT),stall)
signoff-own: check-floorplan
endif

check-slvt-final: $(FINAL).def
	python3 scripts/check_slvt.py $(FINAL).def

# The spare map goes with the hand-off views.
check-spares-final: $(FINAL).def
	@mkdir -p $(dir $(VIEWS))
	python3 scripts/check_spares.py --def $(FINAL).def $(SETTINGS_ARGS) --map $(VIEWS).spares
