# ============================================================================
# reports.mk  worst paths, path classes, clock gating and cell origins
# ============================================================================
# The reports read a layout as it stands and start no layout run. All but
# the path classes read the final layout. The path report takes sign-off's
# parasitics, which must belong to it.

REPORT_DIR     := $(FLOW_DIR)/reports
REPORT_THREADS ?= 4
PARASITICS_DIR ?= build/signoff/$(SIGNOFF_NAME)/parasitics

.PHONY: report-paths report-classes report-scan-enable report-clock-gating report-cells report-model-arcs report-gate-duty report-power-units \
        report-bank-leads report-gate-enables report-lanes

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

# Slack by path class of one stage's database, as the flow left it
STAGE ?= 6_final
report-classes:
	@mkdir -p $(REPORT_DIR)
	@env FLOW_BUILD=$(FLOW_DIR) CHECK_STAGE=$(STAGE) CHECK_REPORT=$(REPORT_DIR)/classes_$(STAGE).rpt \
	    $(PNR) -threads $(REPORT_THREADS) -exit scripts/path_classes.tcl > $(REPORT_DIR)/classes_$(STAGE).log 2>&1 \
	    || { grep -E '^Error' $(REPORT_DIR)/classes_$(STAGE).log; echo "FAIL path classes of $(STAGE)"; exit 1; }
	@cat $(REPORT_DIR)/classes_$(STAGE).rpt

# Arrival of scan_en at the scan and test enables, at the slow and fast corners
report-scan-enable:
	@mkdir -p $(REPORT_DIR)
	@for corner in slow fast; do \
	     env FLOW_BUILD=$(FLOW_DIR) CHECK_MODE=capture CHECK_CORNER=$$corner \
	         $(PNR) -threads $(REPORT_THREADS) -exit scripts/scan_enable_arrival.tcl > $(REPORT_DIR)/scan_enable_$$corner.log 2>&1 \
	         || { grep -E '^Error' $(REPORT_DIR)/scan_enable_$$corner.log; echo "FAIL scan enable arrival, corner $$corner"; exit 1; }; \
	     grep '^scan_en' $(REPORT_DIR)/scan_enable_$$corner.log; \
	 done

report-clock-gating:
	@mkdir -p $(REPORT_DIR)
	@env FLOW_BUILD=$(FLOW_DIR) CHECK_REPORT=$(REPORT_DIR)/clock_gating.rpt \
	    $(PNR) -threads $(REPORT_THREADS) -exit scripts/clock_gating_report.tcl > $(REPORT_DIR)/clock_gating.log 2>&1 \
	    || { grep -E '^Error' $(REPORT_DIR)/clock_gating.log; echo "FAIL clock gating report"; exit 1; }
	@cat $(REPORT_DIR)/clock_gating.rpt

# Enable duty of each clock gate on the workload, from the sign-off power run's
# activity
report-gate-duty:
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/gate_duty.py build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl | tee $(REPORT_DIR)/gate_duty.rpt

# Workload power by unit, from the same run
report-power-units:
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/power_units.py build/signoff/$(SIGNOFF_NAME)/power/instances.tsv \
	    --limits signoff/weisshorn_rns.limits.toml | tee $(REPORT_DIR)/power_units.rpt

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

# corner_report SCRIPT, NAME: a report script at FF and SS on sign-off's
# parasitics, one session each
define corner_report
	@mkdir -p $(REPORT_DIR)
	@for corner in fast slow; do \
	     env FLOW_BUILD=$(FLOW_DIR) PARASITICS_DIR=$(PARASITICS_DIR) CHECK_CORNER=$$corner \
	         CHECK_REPORT=$(REPORT_DIR)/$(2)_$$corner.rpt $(PNR) -threads $(REPORT_THREADS) -exit scripts/$(1).tcl \
	         > $(REPORT_DIR)/$(2)_$$corner.log 2>&1 \
	         || { grep -E '^Error' $(REPORT_DIR)/$(2)_$$corner.log; echo "FAIL $(2), corner $$corner"; exit 1; }; \
	     cat $(REPORT_DIR)/$(2)_$$corner.rpt; \
	 done
endef

# Each bank's clock lead over the registers' mean arrival, stage by stage
report-bank-leads:
	$(call corner_report,bank_leads,bank_leads)

# Enable hold at FF and setup at SS of each kind of clock gate
report-gate-enables:
	$(call corner_report,gate_enable_slack,gate_enables)

# Each lane's place, and its bank and slot wires, of one stage's database
report-lanes:
	@mkdir -p $(REPORT_DIR)
	@env FLOW_BUILD=$(FLOW_DIR) CHECK_STAGE=$(STAGE) CHECK_REPORT=$(REPORT_DIR)/lanes_$(STAGE).rpt \
	    $(PNR) -threads $(REPORT_THREADS) -exit scripts/lane_report.tcl > $(REPORT_DIR)/lanes_$(STAGE).log 2>&1 \
	    || { grep -E '^Error' $(REPORT_DIR)/lanes_$(STAGE).log; echo "FAIL lane report of $(STAGE)"; exit 1; }
	@cat $(REPORT_DIR)/lanes_$(STAGE).rpt
