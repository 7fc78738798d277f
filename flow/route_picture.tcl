# ============================================================================
# route_picture.tcl  picture of the routed layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/5_2_route.def

# The power grid would hide the signal wires.
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
}
save_image -width 500 {*}$options $build_dir/reports/routed.png
