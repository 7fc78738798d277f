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
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# Every result from the committed files: layout, hand-off views, crossbar report
.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

all: layout check-crossbar

# ----------------------------------------------------------------------------
# Bounded proof of the command crossing under resets
# ----------------------------------------------------------------------------
# The tasks with pulses shorter than the minimum are expected to fail, and the
# run passes only when each task ends as expected.
.PHONY: proof-crossing
proof-crossing:
	@mkdir -p build/formal
	sby -j 2 -f --prefix build/formal/cmd_core_resets tests/formal/cmd_core_resets.sby > build/formal/cmd_core_resets.log 2>&1 \
	    || { grep -E 'DONE|ERROR' build/formal/cmd_core_resets.log; exit 1; }
	@grep -E 'DONE' build/formal/cmd_core_resets.log
