# ============================================================================
# reports.mk  worst paths, clock gating and cell origins of the final layout
# ============================================================================
# The reports read the final layout as it stands and start no layout run.
# The path report takes sign-off's parasitics, which must belong to it.

REPORT_DIR     := $(FLOW_DIR)/reports
REPORT_THREADS ?= 4
PARASITICS_DIR ?= build/signoff/$(LEVEL)/parasitics

.PHONY: report-paths report-clock-gating report-cells report-model-arcs

# Setup at the slow corner and hold at the fast one, one session each
report-paths:
	@mkdir -p $(REPORT_DIR)
	@for corner in slow fast; do for mode in $(CHECK_MODES); do \
	     part=$(REPORT_DIR)/paths_$${mode}_$${corner}; \
	     env FLOW_BUILD=$(FLOW_DIR) PARASITICS_DIR=$(PARASITICS_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	         CHECK_REPORT=$$part.rpt $(PNR) -threads $(REPORT_THREADS) -exit scripts/path_report.tcl > $$part.log 2>&1 \
	         || { grep -E '^Error' $$part.log; echo "FAIL path report, mode $$mode, corner $$corner"; exit 1; }; \
	 done; done
	@cat $(foreach corner,slow fast,$(foreach mode,$(CHECK_MODES),$(REPORT_DIR)/paths_$(mode)_$(corner).rpt)) \
	    > $(REPORT_DIR)/paths.rpt
	@cat $(REPORT_DIR)/paths.rpt

report-clock-gating:
	@mkdir -p $(REPORT_DIR)
	@env FLOW_BUILD=$(FLOW_DIR) CHECK_REPORT=$(REPORT_DIR)/clock_gating.rpt \
	    $(PNR) -threads $(REPORT_THREADS) -exit scripts/clock_gating_report.tcl > $(REPORT_DIR)/clock_gating.log 2>&1 \
	    || { grep -E '^Error' $(REPORT_DIR)/clock_gating.log; echo "FAIL clock gating report"; exit 1; }
	@cat $(REPORT_DIR)/clock_gating.rpt

# Cells added after synthesis, by origin, and hold buffers by endpoint class
report-cells:
	@mkdir -p $(REPORT_DIR)
	@env FLOW_BUILD=$(FLOW_DIR) $(PNR) -threads $(REPORT_THREADS) -exit scripts/cell_origin.tcl \
	    > $(REPORT_DIR)/cell_origin.log 2>&1 \
	    || { grep -E '^Error' $(REPORT_DIR)/cell_origin.log; echo "FAIL cell origin report"; exit 1; }
	@sed -n '/^Cells by origin/,$$p' $(REPORT_DIR)/cell_origin.log | tee $(REPORT_DIR)/cell_origin.rpt

# Worst port arcs of both timing models beside the flat design's port slack,
# func mode. The models are read as they stand in the views.
report-model-arcs:
	@mkdir -p $(REPORT_DIR)
	@for corner in slow fast; do \
	     part=$(REPORT_DIR)/port_slack_func_$${corner}; \
	     env FLOW_BUILD=$(FLOW_DIR) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_REPORT=$$part.txt \
	         $(PNR) -threads $(REPORT_THREADS) -exit scripts/port_slack.tcl > $$part.log 2>&1 \
	         || { grep -E '^Error' $$part.log; echo "FAIL port slack, corner $$corner"; exit 1; }; \
	 done
	@python3 scripts/model_arcs.py --sdc constraints/func.sdc \
	    --corner SS $(VIEWS)_slow.lib $(REPORT_DIR)/port_slack_func_slow.txt \
	    --corner FF $(VIEWS)_fast.lib $(REPORT_DIR)/port_slack_func_fast.txt \
	    --out $(REPORT_DIR)/model_arcs.rpt
	@cat $(REPORT_DIR)/model_arcs.rpt
