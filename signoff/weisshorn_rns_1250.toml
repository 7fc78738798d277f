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
