# ============================================================================
# Makefile  Weisshorn-RNS build entry
# ============================================================================

LEVEL := weisshorn_rns

# Speed grade: 1060 is the block at 943 ps, 1250 the grade at 800 ps. Each
# grade builds in a folder and signs off under a configuration of its own.
GRADE ?= 1060
ifeq ($(GRADE),1060)
SIGNOFF_NAME   := $(LEVEL)
FLOW_DIR       := build/flow
DESIGN_JSON    := design.json
SIM_PERIOD_NS  := 0.943
CORE_PERIOD_PS :=
unexport CORE_PERIOD_PS
else ifeq ($(GRADE),1250)
SIGNOFF_NAME   := $(LEVEL)_1250
FLOW_DIR       := build/flow_1250
DESIGN_JSON    := design_1250.json
SIM_PERIOD_NS  := 0.800
export CORE_PERIOD_PS := 800
else
$(error GRADE must be 1060 or 1250)
endif

# Layout: full is each grade's layout on the block's outline, compact the
# derivative of the 1.06 GHz block on the smaller outline. All three are
# synthesized from the RTL in rtl/; flow/compact.tcl holds the derivative's
# floorplan settings. The layouts of earlier releases build from their own
# commits: release 1.2's base and metal change from f9cf896, and release
# 1.5's grades from ccd7e31.
LAYOUT ?= full
SETTINGS_ARGS  := --settings flow/settings.tcl
# Both grades keep the outline frozen from release 1.0's RTL
OUTLINE_CHECK  := --block-outline
# Every layout holds its lanes in data-flow order
LANE_ORDER_CHECK := --lane-order
ifeq ($(LAYOUT),compact)
ifneq ($(GRADE),1060)
$(error the compact derivative is built at the 1.06 GHz grade only)
endif
FLOW_DIR       := build/flow_compact
SIGNOFF_NAME   := $(LEVEL)_compact
SETTINGS_ARGS  += --settings flow/compact.tcl
VARIANT_SETTINGS := flow/compact.tcl
BUMPS_TOML     := signoff/bumps_compact.toml
UTILIZATION_ARGS := --start 60 --ceiling 75
OUTLINE_CHECK  := --block-outline --frozen-area 13341
export FLOW_VARIANT := compact
else ifneq ($(LAYOUT),full)
$(error LAYOUT must be full or compact)
else
# The grades take no variant, whatever the shell holds
export FLOW_VARIANT :=
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# Every result from the committed files: layout, hand-off views, crossbar report
.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

all: layout check-crossbar

# ----------------------------------------------------------------------------
# Bounded proofs of the clock crossings under resets
# ----------------------------------------------------------------------------
# The tasks with pulses shorter than the claim needs are expected to fail, and
# each run passes only when every task ends as expected.
.PHONY: proof-crossing proof-stall
proof-crossing:
	@mkdir -p build/formal
	sby -j 4 -f --prefix build/formal/cmd_core_resets tests/formal/cmd_core_resets.sby > build/formal/cmd_core_resets.log 2>&1 \
	    || { grep -E 'DONE|ERROR' build/formal/cmd_core_resets.log; exit 1; }
	@grep -E 'DONE' build/formal/cmd_core_resets.log

proof-stall:
	@mkdir -p build/formal
	sby -j 4 -f --prefix build/formal/stall_crossing tests/formal/stall_crossing.sby > build/formal/stall_crossing.log 2>&1 \
	    || { grep -E 'DONE|ERROR' build/formal/stall_crossing.log; exit 1; }
	@grep -E 'DONE' build/formal/stall_crossing.log
