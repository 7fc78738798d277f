# ============================================================================
# weisshorn_rns.toml  sign-off configuration of the 1.06 GHz block
# ============================================================================

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml", "signoff/weisshorn_rns.common.toml",
           "signoff/weisshorn_rns.modes.toml"]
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
