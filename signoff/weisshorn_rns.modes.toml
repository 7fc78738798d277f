# ============================================================================
# weisshorn_rns.modes.toml  modes of the 1.06 GHz block and its change
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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
# Functional-mode scan ports
# ----------------------------------------------------------------------------
# Scan ports are static in func; half a period of their clock either way is
# budgeted for the tester's fixture.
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
modes  = ["func"]
reason = "each reset pin reaches only the two-flop copies in both clock domains"
