# ============================================================================
# weisshorn_rns_compact.toml  compact derivative of the 1.06 GHz block
# ============================================================================

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps_compact.toml", "signoff/weisshorn_rns.common.toml",
           "signoff/weisshorn_rns.modes.toml"]
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow_compact/synth/weisshorn_rns.v"
def   = "build/flow_compact/final/weisshorn_rns.def"
gds   = "build/flow_compact/final/weisshorn_rns.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ----------------------------------------------------------------------------
# The abstract and pin order are release 1.4's.

[[rebuilt]]
committed = "views/weisshorn_rns_compact.pin_order"
built     = "build/flow_compact/views/weisshorn_rns.pin_order"

[[rebuilt]]
committed = "views/weisshorn_rns_compact.lef"
built     = "build/flow_compact/views/weisshorn_rns.lef"

[[rebuilt]]
committed = "views/weisshorn_rns_compact_slow.lib"
built     = "build/flow_compact/views/weisshorn_rns_slow.lib"

[[rebuilt]]
committed = "views/weisshorn_rns_compact_fast.lib"
built     = "build/flow_compact/views/weisshorn_rns_fast.lib"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 1.6:1 core of 188.784 x 117.990 um from 60% starting utilization of the
# frozen synthesized area (13,341 um2 of cells and macros), with the block's
# margin to the die (specification, section 14.1)
[[goal]]
figure = "die_area_um2"
max    = 24000

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------
# With the lanes' once-per-coefficient stages gated by their loads besides the
# banks' clocks by their selects; release 1.4 gave 60.0 mW with the bank gates
# alone (specification, section 14.9)
[[goal]]
figure = "power_mw"
max    = 50.9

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
