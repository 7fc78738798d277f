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

# The crossbar's trunk: every lane's exchange bits and the constant bank's
# read bits for the far lanes run west to east along the top of the lane
# regions, under the constant bank, where the crossbar's selection cells
# gather. The timing-driven placement keeps the cell density there below a
# cap. The detailed placer takes such a blockage as hard, so it is removed
# before the checkpoint.
set trunk ""
if {$trunk_density ne ""} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $const_bank} { set const_box [$inst getBBox] }
    }
    set column    [expr {[[$block getCoreArea] dx] / double($dbu) / $lanes}]
    set trunk_top [expr {[$const_box yMin] / double($dbu) - $hold_room - $macro_halo}]
    set trunk_x0  [expr {[$const_box xMin] / double($dbu) - $column}]
    set trunk_x1  [expr {[$const_box xMax] / double($dbu) + $column}]
    set trunk [create_blockage -region [list $trunk_x0 [expr {$trunk_top - $trunk_height}] $trunk_x1 $trunk_top] \
        -max_density $trunk_density]
    puts [format "Crossbar trunk at most %s%% dense from x %.1f to %.1f um, y %.1f to %.1f um" $trunk_density \
        $trunk_x0 $trunk_x1 [expr {$trunk_top - $trunk_height}] $trunk_top]
}
global_placement -skip_initial_place -timing_driven -density $place_density
if {$trunk ne ""} { odb::dbBlockage_destroy $trunk }

# The lanes' named cells must lie west to east in lane order; the floorplan
# check reads the same at detailed placement.
check_lane_order $block $lanes

write_db  $build_dir/3_2_global_place.odb
write_def $build_dir/3_2_global_place.def
