# ============================================================================
# weisshorn_rns_1250.modes.toml  modes of the 1.25 GHz grade and its change
# ============================================================================
# The locked limits bind the mode named func, so the grade's functional mode
# has a name of its own and its tighter clock and port entries stand here.
# The grade is also timed in func, at the block's 943 ps.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The first mode is the main one, whose clock the power is taken at.
[[mode]]
name = "func_1250"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# make exports the grade's period, so the block's is set here in full.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "scan_enable"
sdc  = ["constraints/scan_enable.sdc"]

# ----------------------------------------------------------------------------
# Clocks of the grade
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func_1250"]
period_ns      = 0.800
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func_1250"]
period_ns      = 1.887
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# Ports of the grade
# ----------------------------------------------------------------------------
# Stream budgets are 40% of the 800 ps period; the register port keeps 943 ps.
[[timing.port]]
name      = "load_*"
modes     = ["func_1250"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "result_*"
modes     = ["func_1250"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "s_axil_*"
modes     = ["func_1250"]
input_ns  = [0.0, 0.943]
output_ns = [0.0, 0.943]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

# Scan ports are static in the functional modes; half a period of their
# clock either way is budgeted for the tester's fixture.
[[timing.port]]
name      = "scan_*"
modes     = ["func_1250"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

# ----------------------------------------------------------------------------
# Reset crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func_1250", "func"]
reason = "each reset pin reaches only the two-flop copies in both clock domains"
