# ============================================================================
# eco.tcl  last repairs on the routed database
# ============================================================================

set ::clock_tree_built 1
set previous_stage 5_2_route
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Remaining violations
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage "routed, before repair"
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "Routed: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_wns $hold_wns $limit_misses]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Hold is held to a small margin at FF, so that the extraction of the next
# sign-off run does not tip narrow ends over.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set repair [expr {$setup_wns < 0 || $hold_wns < $hold_margin || $limit_misses > 0}]
if {!$repair} {
    puts "Nothing to repair"
}
if {$repair} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set_dont_use [concat $dont_use $slvt_pattern]
    repair_design
    if {$setup_wns < 0} {
        repair_setup 0
    }
    repair_timing -hold -hold_margin $hold_margin

    # Unchanged cells are locked while new and resized ones are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a new or resized cell are removed and routed anew.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_stage "after ECO"
}

write_db $build_dir/5_3_eco.odb
