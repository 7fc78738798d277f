# ============================================================================
# compact.tcl  floorplan settings of the compact derivative
# ============================================================================
# Sourced after settings.tcl when FLOW_VARIANT is compact. Only the values
# that differ from the block's are set here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 60% of the frozen 13,341 um2 of cells and macros, as whole rows and sites
set start_util    0.60
set core_size     {188.784 117.990}
set max_placed_util 0.70

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------
# The row of seven banks needs 133.6 um of the 188.8 um width. Seven pin
# edges and the halos share the other 55 um.
set macro_halo    3.0
set data_channel  6.0
set const_channel 14.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.74

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The banks' hold binds at FF, where the fakeram view asks for 55 ps with its
# derate and the uncertainty adds 10 ps.
set bank_clock_plan designed
set bank_clock_corner fast
set bank_clock_lead 45.0
# The gate and the last hub repeater at the hub save a stage and the hub
# wire that the gates would otherwise add to each bank's delay.
set bank_hub_placing ends
set bank_gate_cell   ICGx8DC_ASAP7_75t_L
# The placement estimate puts the banks' clock 30 to 40 ps later at FF than
# the global routes and sign-off do, while the registers' mean arrival agrees
# within 8 ps. Hold repaired against it took 1,700 buffers at the bank inputs.
set tree_repair_estimate global_routing
# scan_en reaches the scan enables through the buffers that the repairs build,
# and only the scan_enable mode times it. Left out, a rebuffered scan_en net
# put one scan enable beside the pin and missed hold by 29 ps at SS.
set flow_extra_modes {scan_enable}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The logic below the bank row is about 1.4 times as dense as the block's, so
# the grid is finer to keep the spares near 1% of the cell area.
set spare_pitch   17.0
set spare_need_row 1

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# The global-route round repairs hold to 5 ps. With 10 ps here a routed hold of
# +9.5 ps at FF took 763 buffers for the ends between 0 and 10 ps.
set eco_hold_margin 5
