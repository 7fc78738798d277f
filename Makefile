# ============================================================================
# Makefile  Weisshorn-RNS build entry
# ============================================================================

LEVEL := weisshorn_rns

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
