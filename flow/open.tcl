# ============================================================================
# open.tcl  libraries and the previous checkpoint of a stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[info exists previous_stage]} {
    read_db $build_dir/$previous_stage.odb
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    source flow/layer_rc.tcl
    set_dont_use $dont_use
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
}
