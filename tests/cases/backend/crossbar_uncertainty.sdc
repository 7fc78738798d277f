# ============================================================================
# crossbar_uncertainty.sdc  functional constraints that no exchange can meet
# ============================================================================
# The crossbar report must fail on these: the setup uncertainty takes most of
# the core period.

source constraints/func.sdc
set_clock_uncertainty -setup 800 [get_clocks clk_core]
