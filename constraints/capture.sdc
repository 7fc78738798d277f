# ============================================================================
# capture.sdc  scan capture mode constraints
# ============================================================================

source constraints/tester.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture mode: one pulse of the tester clock on both clock pins, and every
# flop loads its functional input. Clock gates follow their enables, which
# the scanned-in state sets, and test_mode holds every reset copy deasserted.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
