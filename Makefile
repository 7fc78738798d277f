# ============================================================================
# Makefile  Weisshorn-RNS build entry
# ============================================================================

LEVEL := weisshorn_rns

include $(sort $(wildcard tools/*.mk))
