# ============================================================================
# weisshorn_rns.toml  sign-off configuration of the 1.06 GHz block
# ============================================================================

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml", "signoff/weisshorn_rns.common.toml"]
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/weisshorn_rns.v"
def   = "build/flow/final/weisshorn_rns.def"
gds   = "build/flow/final/weisshorn_rns.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/weisshorn_rns.pin_order"
built     = "build/flow/views/weisshorn_rns.pin_order"

[[rebuilt]]
committed = "views/weisshorn_rns.lef"
built     = "build/flow/views/weisshorn_rns.lef"

[[rebuilt]]
committed = "views/weisshorn_rns_slow.lib"
built     = "build/flow/views/weisshorn_rns_slow.lib"

[[rebuilt]]
committed = "views/weisshorn_rns_fast.lib"
built     = "build/flow/views/weisshorn_rns_fast.lib"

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
