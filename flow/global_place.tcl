# ============================================================================
# global_place.tcl  timing-driven global placement
# ============================================================================

set previous_stage 3_1_scan_replace
source flow/open.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

write_db  $build_dir/3_2_global_place.odb
write_def $build_dir/3_2_global_place.def
