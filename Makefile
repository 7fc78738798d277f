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
OUTLINE_CHECK  := --block-outline
export CORE_PERIOD_PS := 800
else
$(error GRADE must be 1060 or 1250)
endif

# Layout: base is the released block with its spare cells, stall the change of
# STATUS bit 5 made in metal alone on the routed base. The change builds in a
# folder inside the base's, from a patched copy of rtl/ and tb/. compact is
# the derivative of the 1.06 GHz block on the smaller outline, synthesized
# from the same patched copy with its bank clock gates added by a second
# patch; flow/compact.tcl holds its floorplan settings.
LAYOUT ?= base
SETTINGS_ARGS  := --settings flow/settings.tcl
ifeq ($(LAYOUT),stall)
BASE_DIR       := $(FLOW_DIR)
FLOW_DIR       := $(FLOW_DIR)/stall
SIGNOFF_NAME   := $(SIGNOFF_NAME)_stall
DESIGN_JSON    := $(basename $(DESIGN_JSON))_stall.json
SOURCE_DIR     := $(FLOW_DIR)/src/
else ifeq ($(LAYOUT),compact)
ifneq ($(GRADE),1060)
$(error the compact derivative is built at the 1.06 GHz grade only)
endif
FLOW_DIR       := build/flow_compact
SIGNOFF_NAME   := $(LEVEL)_compact
DESIGN_JSON    := design_compact.json
SOURCE_DIR     := $(FLOW_DIR)/src/
SOURCE_PATCHES := eco/result_stall.patch eco/bank_clock_gate.patch
SETTINGS_ARGS  += --settings flow/compact.tcl
VARIANT_SETTINGS := flow/compact.tcl
BUMPS_TOML     := signoff/bumps_compact.toml
UTILIZATION_ARGS := --start 60 --ceiling 75
OUTLINE_CHECK  := --block-outline --frozen-area 13341
LANE_ORDER_CHECK := --lane-order
export FLOW_VARIANT := compact
else ifneq ($(LAYOUT),base)
$(error LAYOUT must be base, stall or compact)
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
# each run passes only when every task ends as expected. The RESULT_STALL
# proof reads a patched copy of the sources.
.PHONY: proof-crossing proof-stall
proof-crossing:
	@mkdir -p build/formal
	sby -j 4 -f --prefix build/formal/cmd_core_resets tests/formal/cmd_core_resets.sby > build/formal/cmd_core_resets.log 2>&1 \
	    || { grep -E 'DONE|ERROR' build/formal/cmd_core_resets.log; exit 1; }
	@grep -E 'DONE' build/formal/cmd_core_resets.log

proof-stall:
	@rm -rf build/formal/stall_src && mkdir -p build/formal/stall_src
	@cp -r rtl tb build/formal/stall_src/
	patch -p1 -s -d build/formal/stall_src < eco/result_stall.patch
	sby -j 4 -f --prefix build/formal/stall_crossing tests/formal/stall_crossing.sby > build/formal/stall_crossing.log 2>&1 \
	    || { grep -E 'DONE|ERROR' build/formal/stall_crossing.log; exit 1; }
	@grep -E 'DONE' build/formal/stall_crossing.log
