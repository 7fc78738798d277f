# ============================================================================
# backend.mk  clock tree to GDS, hand-off views and post-layout checks
# ============================================================================
# Stages rerun on the content of their inputs, with the stamps of flow.mk.

FLOW_DIR    ?= build/flow
PNR         ?= laypnr
SIGNOFF     ?= signoff
OPENROAD    ?= openroad
KLAYOUT_PY  ?= $(PYTHON_EXE)
PLACED      ?= $(FLOW_DIR)/3_5_detail_place

BACKEND_COMMON := flow/corners.tcl flow/settings.tcl flow/layer_rc.tcl constraints/func.sdc \
                  constraints/tester.sdc constraints/shift.sdc constraints/capture.sdc $(VARIANT_SETTINGS)
FINAL          := $(FLOW_DIR)/final/$(LEVEL)
VIEWS          := $(FLOW_DIR)/views/$(LEVEL)
PLATFORM       := $(FLOW_HOME)/platforms/asap7

export PLACED_STAGE := $(notdir $(PLACED))

# backend_stage LOG, SCRIPT, ENVIRONMENT: one stage in the router, timed,
# failing on errors and on constraints that match nothing
define backend_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	 if ! env $(3) $(PNR) -exit flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	     tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; fi; \
	 echo "   $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/$(1).time
	@if grep -E 'STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(FLOW_DIR)/logs/$(1).log; then \
	     echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep -A6 '^==========' $(FLOW_DIR)/logs/$(1).log | tail -7
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
STAMP_INPUTS_cts     := flow/cts.tcl $(BACKEND_COMMON) $(PLACED).odb
STAMP_INPUTS_grt     := flow/route.tcl $(BACKEND_COMMON) $(FLOW_DIR)/4_cts.odb
STAMP_INPUTS_drt     := flow/route.tcl $(BACKEND_COMMON) $(FLOW_DIR)/5_1_grt.odb
STAMP_INPUTS_eco     := flow/eco.tcl $(BACKEND_COMMON) $(FLOW_DIR)/5_2_route.odb
STAMP_INPUTS_finish  := flow/finish.tcl $(BACKEND_COMMON) $(FLOW_DIR)/5_3_eco.odb

$(FLOW_DIR)/stamps/cts.sum:    $(PLACED).def
$(FLOW_DIR)/stamps/grt.sum:    $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/stamps/drt.sum:    $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/stamps/eco.sum:    $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/stamps/finish.sum: $(FLOW_DIR)/5_3_eco.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts.sum
	$(call backend_stage,4_cts,cts,)
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/grt.sum
	$(call backend_stage,5_1_grt,route,ROUTE_STEP=global)
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/stamps/drt.sum
	$(call backend_stage,5_2_route,route,ROUTE_STEP=detailed)
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/route_picture.tcl \
	    > $(FLOW_DIR)/logs/route_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/route_picture.log; exit 1; }
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco.sum
	$(call backend_stage,5_3_eco,eco,)
$(FLOW_DIR)/6_final.odb $(FINAL).def: $(FLOW_DIR)/stamps/finish.sum
	$(call backend_stage,6_final,finish,ROUTED_STAGE=5_3_eco)

STAMP_INPUTS_gds     := flow/gds.py $(FINAL).def
STAMP_INPUTS_views   := flow/views.tcl $(BACKEND_COMMON) constraints/scan_enable.sdc $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/stamps/gds.sum:    $(FINAL).def
$(FLOW_DIR)/stamps/views.sum:  $(FLOW_DIR)/6_final.odb

$(FINAL).gds: $(FLOW_DIR)/stamps/gds.sum
	@echo "== GDS"
	$(KLAYOUT_PY) flow/gds.py --def $(FINAL).def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(PLATFORM)/lef/fakeram7_64x256.lef \
	    --gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --black-box fakeram --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

$(FLOW_DIR)/reports/units.png: flow/unit_picture.py $(FINAL).def
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(KLAYOUT_PY) flow/unit_picture.py --def $(FINAL).def $(CHECK_LEFS) --out $@ \
	    > $(FLOW_DIR)/logs/unit_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/unit_picture.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/unit_picture.log

# Hand-off constraints, one session for each mode and corner
VIEW_SDCS := $(foreach mode,func shift capture scan_enable,$(foreach corner,slow fast,$(VIEWS)_$(mode)_$(corner).sdc))
$(VIEWS)_func_%.sdc: $(FLOW_DIR)/stamps/views.sum
	$(call backend_stage,views_func_$*,views,VIEW_MODE=func VIEW_CORNER=$*)
$(VIEWS)_shift_%.sdc: $(FLOW_DIR)/stamps/views.sum
	$(call backend_stage,views_shift_$*,views,VIEW_MODE=shift VIEW_CORNER=$*)
$(VIEWS)_capture_%.sdc: $(FLOW_DIR)/stamps/views.sum
	$(call backend_stage,views_capture_$*,views,VIEW_MODE=capture VIEW_CORNER=$*)
$(VIEWS)_scan_enable_%.sdc: $(FLOW_DIR)/stamps/views.sum
	$(call backend_stage,views_scan_enable_$*,views,VIEW_MODE=scan_enable VIEW_CORNER=$*)

# Each corner's timing model comes from a session of its own, with the
# functional hand-off constraints of that corner.
$(VIEWS)_slow.lib: $(VIEWS)_func_slow.sdc
	$(call backend_stage,views_slow,views,VIEW_CORNER=slow)
$(VIEWS)_fast.lib: $(VIEWS)_func_fast.sdc
	$(call backend_stage,views_fast,views,VIEW_CORNER=fast)

.PHONY: cts groute route eco final gds views unit-picture layout
cts:    $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route:  $(FLOW_DIR)/5_2_route.odb
eco:    $(FLOW_DIR)/5_3_eco.odb
final:  $(FINAL).def
gds:    $(FINAL).gds
views:  $(VIEWS)_slow.lib $(VIEWS)_fast.lib $(VIEW_SDCS)
unit-picture: $(FLOW_DIR)/reports/units.png
layout: gds views unit-picture

# ----------------------------------------------------------------------------
# Own post-layout checks
# ----------------------------------------------------------------------------
# Each check runs on the final layout and fails where it cannot run.
CHECK_DIR     := $(FLOW_DIR)/checks
CHECK_MODES   ?= func shift capture
CHECK_CORNERS ?= slow typical fast
CHECK_LEFS    := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                     fakeram_256x64 fakeram7_64x256,--lef $(PLATFORM)/lef/$(lef).lef)
SCAN_LIBS     := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
                     --liberty $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_MODELS   := --model tb/models/fakeram_256x64.sv --model tb/models/fakeram7_64x256.sv

# timing_check SCRIPT, NAME, ENVIRONMENT: the script in every mode at every
# corner, one session each
define timing_check
	@mkdir -p $(CHECK_DIR)
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	     log=$(CHECK_DIR)/$(2)_$${mode}_$${corner}.log; \
	     if env $(3) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(PNR) -exit scripts/$(1).tcl > $$log 2>&1; then \
	         grep -E '^(PASS|  )' $$log; \
	     else grep -E '^(FAIL|Error|  )' $$log | head -20; echo "FAIL $(2), mode $$mode, corner $$corner"; exit 1; fi; \
	 done; done
endef

# mode_check SCRIPT, NAME: the script in every mode that the product's
# sign-off configuration times, with that mode's constraints and variables,
# at every corner, one session each
define mode_check
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/signoff_modes.py $(SIGNOFF_CONFIG) > $(CHECK_DIR)/$(2)_modes.txt
	@runs=0; while read -r mode sdc vars; do for corner in $(CHECK_CORNERS); do \
	     log=$(CHECK_DIR)/$(2)_$${mode}_$${corner}.log; \
	     if env $$vars CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_CORNER=$$corner $(PNR) -exit scripts/$(1).tcl \
	            > $$log 2>&1 < /dev/null; then \
	         grep -E '^(PASS|  )' $$log; runs=$$((runs + 1)); \
	     else grep -E '^(FAIL|Error|  )' $$log | head -20; echo "FAIL $(2), mode $$mode, corner $$corner"; exit 1; fi; \
	 done; done < $(CHECK_DIR)/$(2)_modes.txt; \
	 test $$runs -gt 0 || { echo "FAIL $(2): no mode was checked"; exit 1; }; \
	 echo "$(2): $$runs mode and corner sessions of $(SIGNOFF_CONFIG) passed"
endef

.PHONY: check-scan check-clock-slew check-port-skew check-crossbar check-utilization check-backend

check-scan: $(FINAL).def
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/scan_shift.py --netlist $(FINAL).v $(SCAN_LIBS) $(SCAN_MODELS) --jobs 8 \
	    --simulator '$(POPPY) verilate' --out $(CHECK_DIR)/scan > $(CHECK_DIR)/scan.log 2>&1; status=$$?; grep -E '^(chain|scan|spare|PASS|FAIL)' $(CHECK_DIR)/scan.log; exit $$status

check-clock-slew: $(FLOW_DIR)/6_final.odb
	$(call mode_check,check_clock_slew,clock_slew)

check-port-skew: $(FLOW_DIR)/6_final.odb
	$(call mode_check,check_port_skew,port_skew)

# The report goes with the hand-off views.
CROSSBAR_OVERFLOW := $(FLOW_DIR)/reports/global_route_overflow.txt
check-crossbar: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CHECK_DIR) $(dir $(VIEWS))
	CHECK_MODE=func CHECK_CORNER=slow CHECK_REPORT=$(VIEWS)_crossbar.rpt CHECK_OVERFLOW=$(CROSSBAR_OVERFLOW) \
	    $(PNR) -exit scripts/crossbar_report.tcl > $(CHECK_DIR)/crossbar.log 2>&1 \
	    || { grep -E '^Error' $(CHECK_DIR)/crossbar.log; exit 1; }
	@cat $(VIEWS)_crossbar.rpt
	@grep '^PASS' $(CHECK_DIR)/crossbar.log

check-utilization: $(FINAL).def
	python3 scripts/check_utilization.py --def $(FINAL).def $(CHECK_LEFS) $(UTILIZATION_ARGS)

# Each hand-off SDC, read on the netlist and SPEF alone, must time like the
# mode's own constraints on the final database. The hand-off views exist at
# the slow and fast corners only.
.PHONY: check-sdc
check-sdc: CHECK_CORNERS := slow fast
check-sdc: views
	$(call timing_check,check_sdc_readback,sdc_readback_flow,READBACK_SIDE=flow)
	$(call timing_check,check_sdc_readback,sdc_readback,READBACK_SIDE=handoff)

check-backend: check-scan check-clock-slew check-port-skew check-crossbar check-utilization check-sdc

# ----------------------------------------------------------------------------
# Own checks on bad inputs
# ----------------------------------------------------------------------------
# Each check must fail once on a bad input: a chain with one scan enable tied
# low, a clock-path slew limit of 20 ps, one port register clocked four
# buffers late, an uncertainty that no exchange meets, every second cell
# removed, and a hand-off SDC whose stream output budget grew by 10 ps.
BAD_BACKEND := $(FLOW_DIR)/bad

# expect_failure NAME, COMMAND: the command must fail
define expect_failure
	@mkdir -p $(BAD_BACKEND)
	@if $(2) > $(BAD_BACKEND)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '^(FAIL|Error)' $(BAD_BACKEND)/$(1).log | head -3
	@echo "$(1): fails on its bad input, as it must"
endef

.PHONY: check-backend-bad
check-backend-bad: $(FLOW_DIR)/6_final.odb $(FINAL).def views
	$(call expect_failure,scan,python3 scripts/scan_shift.py --netlist $(FINAL).v $(SCAN_LIBS) $(SCAN_MODELS) \
	    --jobs 8 --simulator '$(POPPY) verilate' --break-chain 3 --out $(BAD_BACKEND)/scan)
	$(call expect_failure,clock_slew,env CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_SDC=tests/cases/backend/clock_path_slew.sdc $(PNR) -exit scripts/check_clock_slew.tcl)
	@$(PNR) -exit tests/cases/backend/skewed_port_register.tcl > $(BAD_BACKEND)/skewed_port_register.log 2>&1
	$(call expect_failure,port_skew,env CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_DB=$(BAD_BACKEND)/skewed_port_register.odb $(PNR) -exit scripts/check_port_skew.tcl)
	$(call expect_failure,crossbar,env CHECK_MODE=func CHECK_CORNER=slow CHECK_REPORT=$(BAD_BACKEND)/crossbar.rpt \
	    CHECK_SDC=tests/cases/backend/crossbar_uncertainty.sdc CHECK_OVERFLOW=$(CROSSBAR_OVERFLOW) $(PNR) -exit scripts/crossbar_report.tcl)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / && count++ % 2 { next } { print }' \
	    $(FINAL).def > $(BAD_BACKEND)/half_cells.def
	$(call expect_failure,utilization,python3 scripts/check_utilization.py --def $(BAD_BACKEND)/half_cells.def $(CHECK_LEFS) $(UTILIZATION_ARGS))
	@$(PNR) -exit tests/cases/backend/moved_port_budget.tcl > $(BAD_BACKEND)/moved_port_budget.log 2>&1 \
	    || { tail -5 $(BAD_BACKEND)/moved_port_budget.log; exit 1; }
	@env CHECK_MODE=func CHECK_CORNER=slow READBACK_SIDE=flow $(PNR) -exit scripts/check_sdc_readback.tcl \
	    > $(BAD_BACKEND)/sdc_readback_flow.log 2>&1 || { tail -5 $(BAD_BACKEND)/sdc_readback_flow.log; exit 1; }
	$(call expect_failure,sdc_readback,env CHECK_MODE=func CHECK_CORNER=slow READBACK_SIDE=handoff \
	    HANDOFF_SDC=$(BAD_BACKEND)/moved_port_budget.sdc $(PNR) -exit scripts/check_sdc_readback.tcl)

# ----------------------------------------------------------------------------
# Sign-off between layouts
# ----------------------------------------------------------------------------
.PHONY: signoff-slack
signoff-slack: $(FINAL).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/$(SIGNOFF_NAME)_slack
