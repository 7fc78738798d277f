# ============================================================================
# weisshorn_rns_1250.toml  sign-off configuration of the 1.25 GHz grade
# ============================================================================
# Same function, outline, pins and abstract as the 1.06 GHz block. Its modes,
# clocks and port budgets stand in weisshorn_rns_1250.modes.toml.

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml", "signoff/weisshorn_rns.common.toml",
           "signoff/weisshorn_rns_1250.modes.toml"]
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
# Workload power
# ----------------------------------------------------------------------------
# At most 0.5 mW above release 1.5's 55.9 mW, which gated the banks' clocks by
# their selects and the lanes' once-per-coefficient stages by their loads
# (specification, sections 15 and 16)
[[goal]]
figure = "power_mw"
max    = 56.4

# ----------------------------------------------------------------------------
# Crossings of RESULT_STALL
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.stall_clear_q"]
reason = "RESULT_STALL clear, a toggle per write of 1, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packer.result_stall_q"]
reason = "RESULT_STALL level kept in the core domain, core to fabric"

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------
# The function is unchanged, so the bench catches these only through the
# assertions on the gated clocks.
[[fault]]
patch = "tests/faults/bank_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/const_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_gate_test_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stage_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stage_gate_test_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/product_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unit_gate_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/correction_test_open.patch"
fails = "bench"
