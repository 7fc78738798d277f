# ============================================================================
# route_picture.tcl  picture of the routed layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/5_2_route.def

# The power mesh on M8 and M9 would hide the signal wires.
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$options $build_dir/reports/routed.png
