# ============================================================================
# flow.mk  synthesis and layout up to detailed placement
# ============================================================================
# Each stage reruns only when the content of its inputs changes: a stamp
# holds a hash of them and is rewritten only when that hash differs.

FLOW_DIR   ?= build/flow
LANES      ?= 6
RTL_FILES  ?= $(filter rtl/rns_pkg.sv,$(wildcard rtl/*.sv)) \
                  $(filter-out rtl/rns_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH      ?= gatesyn
PNR        ?= laypnr
SIGNOFF    ?= signoff
EQCHECK    ?= eqcheck
OPENROAD   ?= openroad

export LANES
export FLOW_BUILD := $(FLOW_DIR)

comma := ,
FLOW_COMMON := flow/open.tcl flow/settings.tcl flow/layer_rc.tcl constraints/func.sdc $(VARIANT_SETTINGS)
NETLIST     := $(FLOW_DIR)/synth/$(LEVEL).v
PLACED      := $(FLOW_DIR)/3_5_detail_place
DATA_BANK   := fakeram_256x64

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# stamp NAME, INPUT FILES: the hash of the files, of LANES and of the period
define stamp
	@mkdir -p $(FLOW_DIR)/stamps
	@{ echo "LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; sha256sum $(2); } | sha256sum > $(FLOW_DIR)/stamps/$(1).new
	@if cmp -s $(FLOW_DIR)/stamps/$(1).new $(FLOW_DIR)/stamps/$(1).sum; then rm $(FLOW_DIR)/stamps/$(1).new; \
	 else mv $(FLOW_DIR)/stamps/$(1).new $(FLOW_DIR)/stamps/$(1).sum; fi
endef

# run_stage NAME: one layout stage, failing on errors and on constraints
# that match nothing
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	 if ! $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	     tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; fi; \
	 echo "   $$(( $$(date +%s) - start )) s"
	@if grep -E 'STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(FLOW_DIR)/logs/$(1).log; then \
	     echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/stamps/%.sum: FORCE
	$(call stamp,$*,$(STAMP_INPUTS_$*))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
STAMP_INPUTS_synth := tools/synth.tcl constraints/func.sdc $(RTL_FILES)

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so both see the same text while the sources move on.
SYNTH_RTL := $(addprefix $(FLOW_DIR)/synth/rtl/,$(notdir $(RTL_FILES)))

$(NETLIST): $(FLOW_DIR)/stamps/synth.sum
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL in rtl/"; exit 1; }
	@rm -rf $(FLOW_DIR)/synth && mkdir -p $(FLOW_DIR)/synth/rtl $(FLOW_DIR)/logs
	@cp $(RTL_FILES) $(FLOW_DIR)/synth/rtl/
	@echo "== synthesis, LANES=$(LANES)"
	@start=$$(date +%s); \
	 if ! $(SYNTH) tools/synth.tcl $(LANES) $(FLOW_DIR)/synth constraints/func.sdc $(SYNTH_RTL) \
	     > $(FLOW_DIR)/logs/1_synth.log 2>&1; then tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; fi; \
	 echo "   $$(( $$(date +%s) - start )) s"
	@grep -E 'FLOW-040|SDC-002' $(FLOW_DIR)/logs/1_synth.log || true
	@if grep -q 'SDC-002' $(FLOW_DIR)/logs/1_synth.log; then echo "synthesis: an SDC line failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
STAMP_INPUTS_floorplan    := flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)
STAMP_INPUTS_macros       := flow/macros.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_1_floorplan.def
STAMP_INPUTS_pins         := flow/pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_2_macros.def
STAMP_INPUTS_pdn          := flow/pdn.tcl flow/bumps.tcl tools/pdn_check.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_3_pins.def
STAMP_INPUTS_scan_replace := flow/scan_replace.tcl flow/netlist_trace.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_4_pdn.def
STAMP_INPUTS_global_place := flow/global_place.tcl flow/lane_regions.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_1_scan_replace.def
STAMP_INPUTS_scan_stitch  := flow/scan_stitch.tcl flow/netlist_trace.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_2_global_place.def
STAMP_INPUTS_spares       := flow/spares.tcl flow/netlist_trace.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_3_scan_stitch.def
STAMP_INPUTS_detail_place := flow/detail_place.tcl tools/place_repair.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_4_spares.def

# A stage waits for the stage before it, but reruns only on its own stamp.
$(FLOW_DIR)/stamps/floorplan.sum:    $(NETLIST)
$(FLOW_DIR)/stamps/macros.sum:       $(FLOW_DIR)/2_1_floorplan.def
$(FLOW_DIR)/stamps/pins.sum:         $(FLOW_DIR)/2_2_macros.def
$(FLOW_DIR)/stamps/pdn.sum:          $(FLOW_DIR)/2_3_pins.def
$(FLOW_DIR)/stamps/scan_replace.sum: $(FLOW_DIR)/2_4_pdn.def
$(FLOW_DIR)/stamps/global_place.sum: $(FLOW_DIR)/3_1_scan_replace.def
$(FLOW_DIR)/stamps/scan_stitch.sum:  $(FLOW_DIR)/3_2_global_place.def
$(FLOW_DIR)/stamps/spares.sum:       $(FLOW_DIR)/3_3_scan_stitch.def
$(FLOW_DIR)/stamps/detail_place.sum: $(FLOW_DIR)/3_4_spares.def

$(FLOW_DIR)/2_1_floorplan.def: $(FLOW_DIR)/stamps/floorplan.sum
	$(call run_stage,floorplan)
$(FLOW_DIR)/2_2_macros.def: $(FLOW_DIR)/stamps/macros.sum
	$(call run_stage,macros)
$(FLOW_DIR)/2_3_pins.def: $(FLOW_DIR)/stamps/pins.sum
	$(call run_stage,pins)
$(FLOW_DIR)/2_4_pdn.def: $(FLOW_DIR)/stamps/pdn.sum
	$(call run_stage,pdn)
$(FLOW_DIR)/3_1_scan_replace.def: $(FLOW_DIR)/stamps/scan_replace.sum
	$(call run_stage,scan_replace)
$(FLOW_DIR)/3_2_global_place.def: $(FLOW_DIR)/stamps/global_place.sum
	$(call run_stage,global_place)
$(FLOW_DIR)/3_3_scan_stitch.def: $(FLOW_DIR)/stamps/scan_stitch.sum
	$(call run_stage,scan_stitch)
$(FLOW_DIR)/3_4_spares.def: $(FLOW_DIR)/stamps/spares.sum
	$(call run_stage,spares)
$(PLACED).def: $(FLOW_DIR)/stamps/detail_place.sum
	$(call run_stage,detail_place)

.PHONY: synth floorplan place bumps
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/2_4_pdn.def
place: $(PLACED).def
# The power grid stage writes the bump points into the build; this copies
# them to the sign-off configuration.
BUMPS_TOML ?= signoff/bumps.toml
bumps: $(FLOW_DIR)/2_4_pdn.def
	cp $(FLOW_DIR)/bumps.toml $(BUMPS_TOML)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-slvt check-spares check-bad picture ci-place eqcheck-place

check-floorplan: $(PLACED).def
	python3 scripts/check_floorplan.py --def $(PLACED).def --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
	    $(SETTINGS_ARGS) --lanes $(LANES) $(OUTLINE_CHECK) $(LANE_ORDER_CHECK)

check-slvt: $(PLACED).def
	python3 scripts/check_slvt.py $(PLACED).def

# Spare clusters within reach of every register, at 1 to 2% of the cell area
check-spares: $(PLACED).def
	python3 scripts/check_spares.py --def $(PLACED).def $(SETTINGS_ARGS)

# Each own check must fail on a bad input: a DEF with half its cells in
# SLVT, the placed DEF with the lane 0 bank turned to face west, the placed
# DEF with its shortest scan chain two flops shorter than its longest, and
# the placed DEF without the spare clusters of its western half. Where the
# lane order is checked, the placed DEF with lane 5's cells moved 60 um west
# must fail it too.
BAD_DIR := $(FLOW_DIR)/bad
check-bad: $(PLACED).def
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/check_slvt.py tests/cases/flow/slvt_heavy.def > $(BAD_DIR)/slvt.log; then \
	     echo "check_slvt passed a bad input"; exit 1; fi
	@grep FAIL $(BAD_DIR)/slvt.log
	@awk '/ $(DATA_BANK) / && /lane[^0-9.]*0[^0-9]/ { sub(/\) FN ;/, ") N ;") } { print }' $(PLACED).def > $(BAD_DIR)/turned_bank.def
	@if python3 scripts/check_floorplan.py --def $(BAD_DIR)/turned_bank.def --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
	     $(SETTINGS_ARGS) --lanes $(LANES) $(OUTLINE_CHECK) > $(BAD_DIR)/floorplan.log; then \
	     echo "check_floorplan passed a bad input"; exit 1; fi
	@grep FAIL $(BAD_DIR)/floorplan.log
ifneq ($(LANE_ORDER_CHECK),)
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	      /^ *- u_engine\.u_lane\\\[5\\\]\./ && match($$0, /PLACED \( -?[0-9]+ -?[0-9]+ \)/) { \
	          split(substr($$0, RSTART + 9, RLENGTH - 11), xy, " "); \
	          $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " xy[1] - 60 * units " " xy[2] " )" substr($$0, RSTART + RLENGTH) } \
	      { print }' $(PLACED).def > $(BAD_DIR)/lane_moved.def
	@if python3 scripts/check_floorplan.py --def $(BAD_DIR)/lane_moved.def --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
	     $(SETTINGS_ARGS) --lanes $(LANES) $(OUTLINE_CHECK) $(LANE_ORDER_CHECK) > $(BAD_DIR)/lane_order.log; then \
	     echo "check_floorplan passed lane 5 moved west"; exit 1; fi
	@grep 'FAIL  lane.* cells' $(BAD_DIR)/lane_order.log
	@awk '/^COMPONENTS / { print "REGIONS 1 ;"; print "    - lane_0 ( 0 0 ) ( 1000 1000 ) ;"; print "END REGIONS" } { print }' \
	    $(PLACED).def > $(BAD_DIR)/region_left.def
	@if python3 scripts/check_floorplan.py --def $(BAD_DIR)/region_left.def --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
	     $(SETTINGS_ARGS) --lanes $(LANES) $(OUTLINE_CHECK) $(LANE_ORDER_CHECK) > $(BAD_DIR)/region_left.log; then \
	     echo "check_floorplan passed a region left in the layout"; exit 1; fi
	@grep 'FAIL  no regions' $(BAD_DIR)/region_left.log
endif
	@python3 tests/cases/flow/unbalance_chains.py --def $(PLACED).def --chains 8 --out $(BAD_DIR)/unbalanced_chains.def
	@if python3 scripts/check_floorplan.py --def $(BAD_DIR)/unbalanced_chains.def --floorplan-def $(FLOW_DIR)/2_1_floorplan.def \
	     $(SETTINGS_ARGS) --lanes $(LANES) $(OUTLINE_CHECK) > $(BAD_DIR)/chain_balance.log; then \
	     echo "check_floorplan passed chains that differ by two flops"; exit 1; fi
	@grep 'FAIL  chains balanced' $(BAD_DIR)/chain_balance.log
	@grep -v -E '^ *- spare_c0[0-4]_' $(PLACED).def > $(BAD_DIR)/west_spares_removed.def
	@if python3 scripts/check_spares.py --def $(BAD_DIR)/west_spares_removed.def $(SETTINGS_ARGS) > $(BAD_DIR)/spares.log; then \
	     echo "check_spares passed a bad input"; exit 1; fi
	@grep FAIL $(BAD_DIR)/spares.log | head -3
	@echo "all three checks fail on their bad inputs"

picture: $(PLACED).def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# CI: synthesis through placement, early sign-off and own checks
# ----------------------------------------------------------------------------
ci-place: $(PLACED).def
	$(MAKE) --no-print-directory check-floorplan check-slvt check-spares check-bad
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck wants a real folder with its inputs one folder below. The scan
# outputs are taken off both sides and the scan enable is held at 0.
# Registers are free (mode settled), since layout repair copies and moves
# them. The reference holds x where the RTL reads past the end of an array
# (the findings list them), so x is taken as don't-care; with golden_x free
# and mode replace the search found no register relation in 30 minutes.
EQ_DIR  := $(FLOW_DIR)/eqcheck
EQ_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
eqcheck-place: $(PLACED).def
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(LEVEL) -G LANES=$(LANES) --remove-port scan_out $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(SYNTH_RTL)
	python3 tools/eqcheck_prepare.py $(PLACED).v $(EQ_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(LEVEL)'"; \
	   echo "verilog_design2_top: '$(LEVEL)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	   echo "mode: settled"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_fabric']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 8"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
