# ============================================================================
# fold.mk  the RTL in rtl/ against release 1.5's product sources
# ============================================================================
# Release 1.5 (ccd7e31) built its product sources as rtl/ with three patches
# applied in order; rtl/ now holds them folded in. make check-fold takes
# ccd7e31's rtl/, tb/ and patches from the history and applies them as
# release 1.5 did. It compares the texts of rtl/ and tb/, and then proves the
# synthesized netlist of rtl/ equivalent to the reference of release 1.5's
# sources, with the claim of the placed netlist's check (mode settled,
# registers free) and the synthesis stages as hints. It needs the history,
# so it is not part of CI.

FOLD_COMMIT  ?= ccd7e31
FOLD_PATCHES := eco/result_stall.patch eco/bank_clock_gate.patch eco/lane_clock_gate.patch
FOLD_DIR     := build/fold
FOLD_ORDER    = $(filter %/rns_pkg.sv,$(1)) $(filter-out %/rns_pkg.sv,$(sort $(1)))

.PHONY: check-fold
check-fold: $(NETLIST)
	@rm -rf $(FOLD_DIR) && mkdir -p $(FOLD_DIR)/release $(FOLD_DIR)/job/in
	git archive $(FOLD_COMMIT) rtl tb eco | tar -x -C $(FOLD_DIR)/release
	@for patch_file in $(FOLD_PATCHES); do \
	     echo "patch -p1 -s -d $(FOLD_DIR)/release < $(FOLD_DIR)/release/$$patch_file"; \
	     patch -p1 -s -d $(FOLD_DIR)/release < $(FOLD_DIR)/release/$$patch_file || exit 1; \
	 done
	$(SYNTH) ref --top $(LEVEL) -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    -o $(FOLD_DIR)/job/in/release.v --findings $(FOLD_DIR)/job/in/release_findings.txt \
	    $(call FOLD_ORDER,$(wildcard $(FOLD_DIR)/release/rtl/*.sv))
	diff -r $(FOLD_DIR)/release/rtl rtl
	diff -r $(FOLD_DIR)/release/tb tb
	cp $(NETLIST) $(FOLD_DIR)/job/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(FOLD_DIR)/job/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/release.v', 'in/release.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/release.v.boxes']"; \
	   echo "verilog_design1_top: '$(LEVEL)'"; \
	   echo "verilog_design2_top: '$(LEVEL)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	   echo "mode: settled"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_fabric']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 8"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(FOLD_DIR)/job/job.yaml
	cd $$(realpath $(FOLD_DIR)/job) && $(EQCHECK) --config job.yaml
