# ============================================================================
# weisshorn_rns_1250.toml  sign-off configuration of the 1.25 GHz grade
# ============================================================================
# Same function, outline, pins and abstract as the 1.06 GHz block. The locked
# limits bind the mode named func, so the grade's functional mode has a name
# of its own and its tighter clock and port entries stand below. The grade is
# also timed in func, at the block's 943 ps, which the locked limits bind.

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml", "signoff/weisshorn_rns.common.toml"]
design  = "design_1250.json"
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow_1250/synth/weisshorn_rns.v"
def   = "build/flow_1250/final/weisshorn_rns.def"
gds   = "build/flow_1250/final/weisshorn_rns.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ----------------------------------------------------------------------------
# The abstract and pin order are the 1.06 GHz block's own.

[[rebuilt]]
committed = "views/weisshorn_rns.pin_order"
built     = "build/flow_1250/views/weisshorn_rns.pin_order"

[[rebuilt]]
committed = "views/weisshorn_rns.lef"
built     = "build/flow_1250/views/weisshorn_rns.lef"

[[rebuilt]]
committed = "views/weisshorn_rns_1250_slow.lib"
built     = "build/flow_1250/views/weisshorn_rns_slow.lib"

[[rebuilt]]
committed = "views/weisshorn_rns_1250_fast.lib"
built     = "build/flow_1250/views/weisshorn_rns_fast.lib"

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
