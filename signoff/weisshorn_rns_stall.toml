# ============================================================================
# weisshorn_rns_stall.toml  1.06 GHz block with STATUS bit 5 in metal
# ============================================================================

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml", "signoff/weisshorn_rns.common.toml",
           "signoff/weisshorn_rns.modes.toml"]
design  = "design_stall.json"
patience = 3

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/stall/synth/weisshorn_rns.v"
def   = "build/flow/stall/final/weisshorn_rns.def"
gds   = "build/flow/stall/final/weisshorn_rns.gds"

# ----------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/weisshorn_rns.pin_order"
built     = "build/flow/stall/views/weisshorn_rns.pin_order"

[[rebuilt]]
committed = "views/weisshorn_rns.lef"
built     = "build/flow/stall/views/weisshorn_rns.lef"

[[rebuilt]]
committed = "views/weisshorn_rns_stall_slow.lib"
built     = "build/flow/stall/views/weisshorn_rns_slow.lib"

[[rebuilt]]
committed = "views/weisshorn_rns_stall_fast.lib"
built     = "build/flow/stall/views/weisshorn_rns_fast.lib"

# ----------------------------------------------------------------------------
# Change in metal alone
# ----------------------------------------------------------------------------
# The base layers, pins and outline are the routed base's. The change uses
# the signal layers M1 to M7 with the vias V1 to V6, since the base nets that
# gain a load (the reset copies, the write and read decodes, the result
# handshake) are routed again over their whole length and reach M7. The grid
# layers above stay as they are. Register logic is kept but for the spare
# flops that the change takes and the STATUS read register of bit 5; the
# spare gates it takes are listed in the log of eco/result_stall.tcl.
[frozen]
start  = "build/flow/final/weisshorn_rns.def"
keep   = ["logic", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_c00_r04_flop_1", "spare_c01_r04_flop_1", "spare_c02_r03_flop_0", "spare_c02_r03_flop_1",
          "spare_c02_r04_flop_0", "spare_c02_r04_flop_1", "spare_c05_r00_flop_0", "u_regs.r_data_q[5]"]
reason = "STATUS bit 5: the seven spare flops listed are its new registers, and r_data_q[5] reads the flag; every cell keeps its master and place"

# ----------------------------------------------------------------------------
# Crossings of the change
# ----------------------------------------------------------------------------
# The registers are spare flops, named here by the nets that the change gave
# their outputs.
[[crossing]]
scheme = "synchroniser"
from   = ["eco_toggle_q"]
reason = "RESULT_STALL clear, a toggle per write of 1, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["eco_stall_q"]
reason = "RESULT_STALL level kept in the core domain, core to fabric"
