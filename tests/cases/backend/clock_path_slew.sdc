# ============================================================================
# clock_path_slew.sdc  functional constraints with a clock slew limit too low
# ============================================================================
# The clock tree slew check must fail on these.

source constraints/func.sdc
set_max_transition -clock_path 20 [all_clocks]
