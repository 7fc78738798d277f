# ============================================================================
# detail_place.tcl  design repair, legal placement and placed timing
# ============================================================================

set previous_stage 3_4_spares
source flow/open.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The router's own repair options stand in the tools folder.
source tools/place_repair.tcl
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}

check_setup -verbose > $build_dir/reports/check_setup.rpt
set file [open $build_dir/reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "constraints leave gaps, see reports/check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 20 -digits 1 \
    > $build_dir/reports/placed_endpoints.rpt
foreach group {clk_core clk_fabric} {
    set path [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
    puts [format "Worst setup slack %-10s %8.1f ps  at %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

write_db      $build_dir/3_5_detail_place.odb
write_def     $build_dir/3_5_detail_place.def
write_verilog $build_dir/3_5_detail_place.v
