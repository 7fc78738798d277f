# ============================================================================
# picture.tcl  layout picture of the placed design
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/3_5_detail_place.def

# Supply rails and straps would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 700 {*}$options runs/placed.png
