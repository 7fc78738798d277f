# ============================================================================
# metal_change.mk  STATUS bit 5 in metal alone on the routed base
# ============================================================================
# With LAYOUT=stall the RTL and bench are a patched copy in $(FLOW_DIR)/src,
# synthesis of that copy is the reference for equivalence, and the final
# layout is the base's routed database changed by eco/result_stall.tcl.

ECO_PATCH := eco/result_stall.patch
ECO_STAGE := eco/result_stall.tcl

.PHONY: base-final stall stall-signoff

ifeq ($(LAYOUT),stall)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
STAMP_INPUTS_source := $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))
$(FLOW_DIR)/src/applied: $(FLOW_DIR)/stamps/source.sum
	@rm -rf $(FLOW_DIR)/src && mkdir -p $(FLOW_DIR)/src
	@cp -r rtl tb $(FLOW_DIR)/src/
	patch -p1 -s -d $(FLOW_DIR)/src < $(ECO_PATCH)
	@touch $@

$(FLOW_DIR)/stamps/synth.sum: $(FLOW_DIR)/src/applied
sim sim-xprop: $(FLOW_DIR)/src/applied

# ----------------------------------------------------------------------------
# Base and change
# ----------------------------------------------------------------------------
# The base is built and judged in its own make call; the change only reads
# its final database.
base-final:
	@$(MAKE) --no-print-directory final LAYOUT=base

STAMP_INPUTS_metal_change := $(ECO_STAGE) $(BACKEND_COMMON) $(BASE_DIR)/6_final.odb
$(FLOW_DIR)/stamps/metal_change.sum: base-final

$(FLOW_DIR)/6_final.odb $(FINAL).def: $(FLOW_DIR)/stamps/metal_change.sum
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/final
	@echo "== metal change"
	@start=$$(date +%s); \
	 if ! env BASE_BUILD=$(BASE_DIR) $(PNR) -exit $(ECO_STAGE) > $(FLOW_DIR)/logs/metal_change.log 2>&1; then \
	     tail -20 $(FLOW_DIR)/logs/metal_change.log; exit 1; fi; \
	 echo "   $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/metal_change.time
	@grep -A8 '^==========' $(FLOW_DIR)/logs/metal_change.log | tail -9

# The reference netlist comes with the layout, for equivalence.
layout: $(NETLIST)

endif
