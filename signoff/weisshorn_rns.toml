# ============================================================================
# weisshorn_rns.toml  sign-off configuration of the flat block
# ============================================================================

include = ["signoff/weisshorn_rns.limits.toml", "signoff/bumps.toml"]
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
# Macros
# ----------------------------------------------------------------------------

# The kit ships a model that ORs writes for the data bank and none for the
# constant bank, so both use the project's behavioural models.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
