# ============================================================================
# reset_delays.mk  fabric resets with the routed layout's path delays
# ============================================================================

RESET_DELAYS_DIR     ?= build/reset_delays/$(GRADE)_$(LAYOUT)
RESET_DELAYS_THREADS ?= 4
RESET_DELAYS_SEED    ?= 1
RESET_TRIALS_SS      ?= 50000
RESET_TRIALS_FF      ?= 100000
RESET_MINIMUM_PS     ?= 6700
RESET_SHORT_PS       ?= 5700
PARASITICS_DIR       ?= build/signoff/$(SIGNOFF_NAME)/parasitics
POPPY                ?= poppy

RESET_RTL     := rns_sync_2ff rns_reset_sync rns_clock_gate rns_axil_regs rns_cmd_core rns_result_packer
RESET_HARNESS := tests/reset_delays/reset_delays_design.sv tests/reset_delays/first_stage.sv \
                 tests/reset_delays/reset_delays_tb.sv

.PHONY: check-reset-delays

# ----------------------------------------------------------------------------
# Delays and trials
# ----------------------------------------------------------------------------
# The final database is read as it stands, so this target builds no layout.
# The harness runs at both corners for the RESULT_STALL flag and for the
# command request, at the minimum reset length, where every run must pass,
# and at the short length, which must fail at one corner at least for each
# case, so that both checks are seen to catch a fault.
check-reset-delays:
	@test -f $(FLOW_DIR)/6_final.odb || { echo "FAIL check-reset-delays: no $(FLOW_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(RESET_DELAYS_DIR)
	@printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v \
	    $(addprefix rtl/,$(addsuffix .sv,$(RESET_RTL))) $(RESET_HARNESS) \
	    > $(RESET_DELAYS_DIR)/harness.f
	@for corner in slow fast; do \
	     tag=$$(test $$corner = slow && echo SS || echo FF); \
	     start=$$(date +%s.%N); \
	     env CHECK_CORNER=$$corner CHECK_THREADS=$(RESET_DELAYS_THREADS) PARASITICS_DIR=$(PARASITICS_DIR) \
	         DELAYS_FILE=$(RESET_DELAYS_DIR)/delays_$$tag.txt \
	         DELAYS_COMMAND="make check-reset-delays GRADE=$(GRADE) LAYOUT=$(LAYOUT) (scripts/reset_delays.tcl in the router)" \
	         $(PNR) -threads $(RESET_DELAYS_THREADS) -exit scripts/reset_delays.tcl > $(RESET_DELAYS_DIR)/delays_$$tag.log 2>&1 \
	         || { grep -E '^Error' $(RESET_DELAYS_DIR)/delays_$$tag.log; echo "FAIL check-reset-delays: delays at $$tag"; exit 1; }; \
	     echo "delays at $$tag in $(RESET_DELAYS_DIR)/delays_$$tag.txt ($$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}') s)"; \
	 done
	@rm -f $(RESET_DELAYS_DIR)/short_fails_*
	@summary=$(RESET_DELAYS_DIR)/summary.txt; \
	 printf '%-6s %-8s %9s %8s %9s %8s  %s\n' corner case "width ps" trials failures seconds verdict | tee $$summary; \
	 failed=0; \
	 for tag in SS FF; do \
	   trials=$$(test $$tag = SS && echo $(RESET_TRIALS_SS) || echo $(RESET_TRIALS_FF)); \
	   for case in flag command; do for width in $(RESET_MINIMUM_PS) $(RESET_SHORT_PS); do \
	     log=$(RESET_DELAYS_DIR)/run_$${tag}_$${case}_$$width.log; \
	     start=$$(date +%s.%N); \
	     $(POPPY) sim -f $(RESET_DELAYS_DIR)/harness.f --top reset_delays_tb --timescale 1ps/1fs --seed $(RESET_DELAYS_SEED) \
	       --threads $(RESET_DELAYS_THREADS) --build-threads $(RESET_DELAYS_THREADS) \
	       +delays=$(RESET_DELAYS_DIR)/delays_$$tag.txt +case=$$case +trials=$$trials +width_ps=$$width \
	       +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	     status=$$?; \
	     seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
	     verdict=$$(grep -E '^RESET DELAYS (PASS|FAIL)' $$log | tail -1 | awk '{print $$3}'); \
	     count=$$(grep -E '^  failures ' $$log | awk '{print $$2}'); \
	     if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then \
	       verdict="ERROR"; failed=1; grep -m3 -E 'ERROR|error' $$log; \
	     elif [ $$width = $(RESET_MINIMUM_PS) ] && [ $$verdict != PASS ]; then \
	       failed=1; echo "failures at the minimum length, traces in $$log"; \
	     elif [ $$width = $(RESET_SHORT_PS) ] && [ $$verdict = FAIL ]; then \
	       touch $(RESET_DELAYS_DIR)/short_fails_$$case; \
	     fi; \
	     printf '%-6s %-8s %9s %8s %9s %8s  %s\n' $$tag $$case $$width $$trials "$${count:--}" $$seconds $$verdict | tee -a $$summary; \
	   done; done; \
	 done; \
	 for case in flag command; do \
	   if [ -f $(RESET_DELAYS_DIR)/short_fails_$$case ]; then rm $(RESET_DELAYS_DIR)/short_fails_$$case; \
	   else echo "$$case: no failure at $(RESET_SHORT_PS) ps, so the check was not seen to fail" | tee -a $$summary; failed=1; fi; \
	 done; \
	 if [ $$failed -ne 0 ]; then echo "FAIL check-reset-delays GRADE=$(GRADE) LAYOUT=$(LAYOUT)" | tee -a $$summary; exit 1; fi; \
	 echo "PASS check-reset-delays GRADE=$(GRADE) LAYOUT=$(LAYOUT)" | tee -a $$summary
