# ============================================================================
# corners.tcl  slow and fast libraries and a back-end checkpoint
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in the same session. The macro views
# are typical only, so the same file serves both corners.
set corner_libs {slow {} fast {}}
dict for {corner tag} {slow SS fast FF} {
    foreach lib [corner_libraries $tag] {
        read_liberty $lib
        dict lappend corner_libs $corner $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Each mode is timed at both corners. The functional scenes keep the corner
# names, and the test-mode scenes carry the mode's name in front.
# scan_en reaches the scan enables through the buffers that the repairs
# build, and only the scan_enable mode times it. Left out, a rebuffered
# scan_en net put one scan enable beside the pin and missed hold by 29 ps.
set test_sdcs {shift constraints/shift.sdc capture constraints/capture.sdc
               scan_enable constraints/scan_enable.sdc}

proc load_mode {mode sdc} {
    global corner_libs macro_libs
    set_mode $mode
    foreach corner {slow fast} {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        define_scene $scene -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs]
    }
    read_sdc -mode $mode $sdc
    set_mode func
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# Behind the tree the port budgets count from the registers' mean arrival:
# stages after it set ::clock_tree_built before they source this file. The
# test modes join once the tree is built, so that the tree is built once.
read_db $build_dir/$previous_stage.odb
load_mode func $func_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    dict for {mode sdc} $test_sdcs {
        load_mode $mode $sdc
    }
}
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M7
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
set slvt_pattern *_ASAP7_75t_SL

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [logic_cells] {
        incr total
        if {[string match $::slvt_pattern [[$inst getMaster] getName]]} { incr slvt }
    }
    return [list $slvt $total]
}

# Swaps the SLVT cells with the most setup slack back to LVT until the share
# is within the specification's limit.
proc limit_slvt {limit} {
    lassign [slvt_share] slvt total
    set excess [expr {$slvt - int(floor($limit * $total))}]
    puts [format "SLVT cells %d of %d (%.1f%%), limit %.0f%%" $slvt $total [expr {100.0 * $slvt / $total}] [expr {100 * $limit}]]
    if {$excess <= 0} { return }
    set ranked {}
    foreach inst [logic_cells] {
        set name [[$inst getMaster] getName]
        if {![string match $::slvt_pattern $name]} continue
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF"} { set slack [expr {min($slack, $pin_slack)}] }
        }
        lappend ranked [list $slack $inst]
    }
    set db [ord::get_db]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 1]
        set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
        if {$lvt ne "NULL"} { $inst swapMaster $lvt }
    }
    lassign [slvt_share] slvt total
    puts [format "SLVT cells after swap-back %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Setup is repaired in LVT first. SLVT then comes in by threshold swaps alone,
# on the paths that still miss, and its share is held to the limit.
proc repair_setup {margin} {
    global slvt_pattern slvt_limit
    set_dont_use $slvt_pattern
    repair_timing -setup -setup_margin $margin
    unset_dont_use $slvt_pattern
    repair_timing -setup -setup_margin $margin -sequence vt_swap
    set_dont_use $slvt_pattern
    limit_slvt $slvt_limit
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $margin
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc report_stage {stage} {
    puts "========== $stage"
    foreach scene [lsort [lmap scene [get_scenes] {get_name $scene}]] {
        puts [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    lassign [slvt_share] slvt total
    puts [format "cells %d  SLVT %.1f%%" $total [expr {100.0 * $slvt / $total}]]
    report_design_area
}

proc report_clock_latency_at {pin_name} {
    set pin [get_pins $pin_name]
    set line [format "  %-44s" $pin_name]
    foreach corner {slow fast} {
        with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
        regexp {\(\S+ \^\) r (\S+)} $text -> times
        append line [format "  %s %s" $corner $times]
    }
    puts $line
}
