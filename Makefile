# ============================================================================
# Makefile  Weisshorn-RNS build entry
# ============================================================================

LEVEL := weisshorn_rns

# Every result from the committed files: layout, hand-off views, crossbar report
.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

all: layout check-crossbar
