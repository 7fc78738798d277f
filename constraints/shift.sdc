# ============================================================================
# shift.sdc  scan shift mode constraints
# ============================================================================

source constraints/tester.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop loads its scan input, clock gates are open, and
# test_mode holds every reset copy deasserted.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
