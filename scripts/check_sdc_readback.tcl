# ============================================================================
# check_sdc_readback.tcl  hand-off SDC against the flow's own timing
# ============================================================================

source flow/settings.tcl
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set side      $::env(READBACK_SIDE)
set figures   $build_dir/checks/sdc_readback_${mode}_$corner.flow
set tolerance 0.5

# Worst slack of the design, and through each port, in ps
proc slack_figures {} {
    set found [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        dict set found "setup $name" [get_property $port slack_max]
        dict set found "hold $name" [get_property $port slack_min]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------------
# The mode's own constraints on the final database, as every post-layout
# check reads them.
if {$side eq "flow"} {
    source scripts/final_session.tcl
    file mkdir [file dirname $figures]
    set found [slack_figures]
    set file [open $figures w]
    puts $file $found
    close $file
    puts "  [dict size $found] flow figures of mode $mode, corner $corner in $figures"
    exit
}

# ----------------------------------------------------------------------------
# Hand-off side
# ----------------------------------------------------------------------------
# Netlist, SPEF and hand-off SDC alone. Any warning while the parasitics or
# the constraints are read fails the check.
set_thread_count $threads
set views $build_dir/views
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/${design}_${mode}_$corner.sdc"}]
set tag [dict get {slow SS fast FF} $corner]

set source [open $sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s} $text]} {
    error "$sdc sources another file"
}

foreach lib [corner_libraries $tag] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design

foreach {what command} [list parasitics [list read_spef $views/${design}_$corner.spef] \
                             constraints [list read_sdc $sdc]] {
    with_output_to_variable messages { {*}$command }
    puts -nonewline $messages
    if {[regexp -line {^\[(WARNING|ERROR)[^\n]*} $messages message]} {
        error "$what not read cleanly: $message"
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
if {![file exists $figures]} {
    error "no flow figures in $figures"
}
set file [open $figures]
set flow [read $file]
close $file
set handoff [slack_figures]

proc gap {a b} {
    if {$a eq "INF" || $b eq "INF"} {
        return [expr {$a eq $b ? 0.0 : "Inf"}]
    }
    expr {abs($a - $b)}
}

set failures {}
set worst_gap 0.0
set worst_key ""
dict for {key value} $flow {
    if {![dict exists $handoff $key]} {
        lappend failures "$key: no such figure on the hand-off side"
        continue
    }
    set difference [gap $value [dict get $handoff $key]]
    if {$difference > $worst_gap || $worst_key eq ""} {
        set worst_gap $difference
        set worst_key $key
    }
    if {$difference > $tolerance} {
        lappend failures [format "%-32s flow %10s  hand-off %10s" $key $value [dict get $handoff $key]]
    }
}
if {[dict size $handoff] != [dict size $flow]} {
    lappend failures "[dict size $flow] figures in the flow, [dict size $handoff] on the hand-off side"
}

puts [format "  %-28s %10s %10s" [file tail $sdc] flow hand-off]
foreach {label key} {"worst setup slack, ps" setup "worst hold slack, ps" hold} {
    puts [format "  %-28s %10.3f %10.3f" $label [dict get $flow $key] [dict get $handoff $key]]
}
puts [format "  %-28s %10d %10d" "port slacks compared" [expr {[dict size $flow] - 2}] \
    [expr {[dict size $handoff] - 2}]]
puts [format "  %-28s %10.3f ps (%s)" "largest difference" $worst_gap $worst_key]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "FAIL $failure"
    }
    error "[llength $failures] figures differ by more than $tolerance ps"
}
puts "PASS hand-off SDC, mode $mode, corner $corner"
