# ============================================================================
# pdn_check.tcl  laypnr supply connectivity check of the grid
# ============================================================================
# The grid has no block pins yet (the bumps feed it from above), so laypnr
# is told to check the nets without terminals.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}
