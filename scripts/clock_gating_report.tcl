# ============================================================================
# clock_gating_report.tcl  gated flip-flops per clock domain
# ============================================================================

source flow/settings.tcl
source flow/netlist_trace.tcl
set db          [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/clock_gating.rpt"}]
if {![file exists $db]} { error "no database $db" }
read_db $db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates and flip-flops by their clock port
# ----------------------------------------------------------------------------
# A flip-flop counts as gated when the first cell ahead of its clock pin,
# past buffers and inverters, is a clock gate.
set gates   {}
set flops   {}
set gated   {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match ICG* $name]} {
        lassign [trace_back [$inst findITerm CLK] 1] kind source
        if {$kind ne "port"} { lappend unknown [$inst getName]; continue }
        dict incr gates $source
        continue
    }
    # Latches, such as the scan lockup, are no flip-flops.
    if {![$master isSequential] || [$master isBlock] || [regexp {^D[HL]L} $name]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { lappend unknown [$inst getName]; continue }
    lassign [trace_back $clock_pin 1] kind source
    if {$kind ne "port"} { lappend unknown [$inst getName]; continue }
    dict incr flops $source
    lassign [trace_back $clock_pin] kind driver
    if {$kind eq "inst" && [string match ICG* [[$driver getMaster] getName]]} {
        dict incr gated $source
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] clock gates or flip-flops reach no clock port past buffers and gates (first [lindex $unknown 0])"
}
if {![dict size $flops]} { error "no flip-flops found in $db" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc count {counts domain} {
    expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}
}
proc share {part whole} {
    expr {$whole ? [format "%.1f%%" [expr {100.0 * $part / $whole}]] : "-"}
}

set file [open $report_file w]
puts $file [format "Clock gating of %s" [file tail $db]]
puts $file ""
puts $file [format "%-12s %11s %11s %8s %7s" domain "clock gates" "flip-flops" gated share]
set totals {0 0 0}
foreach domain [lsort -unique [concat [dict keys $flops] [dict keys $gates]]] {
    set row [list [count $gates $domain] [count $flops $domain] [count $gated $domain]]
    puts $file [format "%-12s %11d %11d %8d %7s" $domain {*}$row [share [lindex $row 2] [lindex $row 1]]]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $file [format "%-12s %11d %11d %8d %7s" total {*}$totals [share [lindex $totals 2] [lindex $totals 1]]]
puts $file ""
close $file
puts -nonewline [read [open $report_file]]
