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

# The crossbar's trunk runs below the constant bank. At the row's density a
# gcell edge there overflowed by one track in global routing.
set trunk_density 25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.74

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The logic below the bank row is about 1.4 times as dense as the block's, so
# the grid is finer to keep the spares near 1% of the cell area.
set spare_pitch   17.0
set spare_need_row 1
