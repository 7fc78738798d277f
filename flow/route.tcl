# ============================================================================
# route.tcl  global route with repair, then detailed route
# ============================================================================

set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set ::clock_tree_built 1
set previous_stage [dict get {global 4_cts detailed 5_1_grt} $route_step]
source flow/corners.tcl
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
# Global routing keeps its congestion markers in the database. The category
# is cleared before each route, so what is left belongs to the last one.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

# Writes each overflowing gcell edge (box in um, capacity, usage) to a file
# that the crossbar report reads, and returns the total overflow.
proc route_overflow {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set category [$block findMarkerCategory "Global route"]
    set markers [expr {$category eq "NULL" ? {} : [$category getAllMarkers]}]
    set file [open $file_name w]
    puts $file "# x0 y0 x1 y1 capacity usage"
    set overflow 0
    foreach marker $markers {
        if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
            error "unread congestion marker: [$marker getComment]"
        }
        set box [$marker getBBox]
        puts $file [format "%.3f %.3f %.3f %.3f %d %d" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}] $capacity $usage]
        incr overflow [expr {$usage - $capacity}]
    }
    puts $file "# total overflow $overflow"
    close $file
    return $overflow
}

if {$route_step eq "global"} {

    # ------------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------------
    # M2 keeps most of its tracks: a fifth held back there left a gcell edge
    # among the lane cells one track over, where the router found room.
    set_global_routing_layer_adjustment M2    0.10
    set_global_routing_layer_adjustment M3-M7 0.20
    clear_route_markers
    global_route -allow_congestion -congestion_iterations 100 \
        -congestion_report_file $build_dir/reports/congestion.rpt

    # ------------------------------------------------------------------------
    # Repair on global-route parasitics
    # ------------------------------------------------------------------------
    estimate_parasitics -global_routing
    report_stage "global route, before repair"

    set setup_margin 5
    set hold_margin  5
    set_dont_use [concat $dont_use $slvt_pattern]
    repair_design
    repair_setup $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # The final route starts afresh, so that its markers and guides stand
    # for the repaired placement as a whole.
    clear_route_markers
    global_route -allow_congestion -congestion_iterations 100 \
        -congestion_report_file $build_dir/reports/congestion_final.rpt
    estimate_parasitics -global_routing
    report_stage "global route, repaired"
    report_clock_skew -digits 1
    report_checks -path_delay max -corner slow -group_path_count 3
    write_db $build_dir/5_1_grt.odb

    # ------------------------------------------------------------------------
    # Gate to detailed routing
    # ------------------------------------------------------------------------
    # Detailed routing starts only from a global route without overflow and
    # with setup nearly met at SS, since the router cannot mend either.
    set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20}]
    set overflow [route_overflow $build_dir/reports/global_route_overflow.txt]
    set setup_wns [worst_slack -max -corner slow]
    puts [format "Global route overflow %d, setup WNS at SS %.1f ps, floor %.1f ps" $overflow $setup_wns $setup_floor]
    if {$overflow > 0 || $setup_wns < $setup_floor} {
        error "global route not fit for detailed routing: overflow $overflow, setup WNS $setup_wns ps"
    }

} else {

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------
    # A route that has not closed after the iteration and time limits is
    # stopped and kept for diagnosis rather than run on.
    set route_iterations 64
    set route_seconds    3600
    detailed_route -output_drc $build_dir/reports/route_drc.rpt \
        -droute_end_iter $route_iterations -droute_time_limit $route_seconds \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    write_db  $build_dir/5_2_route.odb
    write_def $build_dir/5_2_route.def

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_stage "detailed route"
}
