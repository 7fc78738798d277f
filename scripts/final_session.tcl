# ============================================================================
# final_session.tcl  final layout at one corner in one mode
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set db     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]

foreach lib [corner_libraries $tag] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $db

# Limits on clock paths and the ports' clocks are kept as the constraints
# set them.
set clock_path_limits {}
set port_clocks {}
rename set_max_transition ::constraint_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        foreach clock [get_clocks -quiet [lindex $args end]] {
            dict set ::clock_path_limits [get_name $clock] $value
        }
    }
    uplevel 1 [list ::constraint_set_max_transition {*}$args]
}
foreach command {set_input_delay set_output_delay} {
    rename $command ::constraint_$command
    proc $command {args} [string map [list @ $command] {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [get_ports -quiet [lindex $args end]] {
            dict set ::port_clocks [get_full_name $port] [get_name [get_clocks $clock]]
        }
        uplevel 1 [list ::constraint_@ {*}$args]
    }]
}

set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
