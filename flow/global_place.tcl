# ============================================================================
# global_place.tcl  lanes seeded in their columns, then timing-driven placement
# ============================================================================
# Left to itself, the placer put the 1.25 GHz grade's lane 1 west of lane 0:
# each lane reaches its bank by 138 nets and its slot by 64, against some
# 8,000 cells of its own, so the lanes' order follows the start more than
# those wires. The floorplan therefore gives each lane a region of its own
# column (flow/lane_regions.tcl) for a first placement by wire length alone,
# drops the regions, and the timing-driven placement goes on from those
# places with every cell free. Fenced to the end, the lanes' wires grew by a
# fifth (runs/release_1_6.rst, section 2).

set previous_stage 3_1_scan_replace
source flow/open.tcl
source flow/lane_regions.tcl

set_routing_layers -signal $signal_layers

set lane_of [lane_membership $block $lane_net_pins]
lassign [lane_regions $block $lanes $lane_of $lane_south_band] counts free
puts "Lane regions: cells by lane $counts, $free free cells"
global_placement -density $place_density
set outside [cells_outside_regions $block]
puts "Lane cells outside their region after the first placement: $outside"
if {$outside} { error "$outside lane cells placed outside their region" }
drop_lane_regions $block
global_placement -skip_initial_place -timing_driven -density $place_density

# The lanes' named cells must lie west to east in lane order; the floorplan
# check reads the same at detailed placement.
check_lane_order $block $lanes

write_db  $build_dir/3_2_global_place.odb
write_def $build_dir/3_2_global_place.def
