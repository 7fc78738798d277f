# ============================================================================
# crossbar_report.tcl  exchange slack, wire length and overflow per lane pair
# ============================================================================

source scripts/final_session.tcl
set overflow_file [expr {[info exists ::env(CHECK_OVERFLOW)] ? $::env(CHECK_OVERFLOW) : "$build_dir/reports/global_route_overflow.txt"}]
set report_file   [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/crossbar.rpt"}]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Exchange and operand registers by name
# ----------------------------------------------------------------------------
# Lane i's exchange register feeds lane j's operand register through the
# select of lane j, in one register-to-register cycle.
# The database keeps brackets of register names escaped.
set source_pattern {lane\\?\[(\d+)\\?\]\.exchange\\?\[\d+\\?\]}
set target_pattern {lane\\?\[(\d+)\\?\]\.operand\\?\[\d+\\?\]}
set sources {}
set targets {}
set region {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $source_pattern $name -> lane]} {
        dict lappend sources $lane [get_pins $name/CLK]
    } elseif {[regexp $target_pattern $name -> lane]} {
        dict lappend targets $lane [get_pins $name/D]
    } else {
        continue
    }
    set box [$inst getBBox]
    if {![llength $region]} {
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $region x0 y0 x1 y1
        set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
set lanes [lsort -integer [dict keys $sources]]
if {[llength $lanes] < 2 || [lsort -integer [dict keys $targets]] ne $lanes} {
    error "exchange registers of lanes {$lanes} and operand registers of lanes {[lsort -integer [dict keys $targets]]} do not pair"
}

# ----------------------------------------------------------------------------
# Worst path and routed length of each pair
# ----------------------------------------------------------------------------
set rows {}
set worst 1e9
foreach i $lanes {
    foreach j $lanes {
        set paths [find_timing_paths -from [dict get $sources $i] -to [dict get $targets $j] \
            -path_delay max -group_path_count 1]
        if {![llength $paths]} { error "no timed path from lane $i's exchange register to lane $j's operand register" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set nets {}
        foreach point [get_property $path points] {
            set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
        set length 0
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} { error "net [$net getName] on the path from lane $i to lane $j has no routed wire" }
            incr length [$wire getLength]
        }
        lappend rows [list $i $j $slack [expr {$length / double($dbu)}] [dict size $nets]]
        set worst [expr {min($worst, $slack)}]
    }
}

# ----------------------------------------------------------------------------
# Global-routing overflow over the crossbar's region
# ----------------------------------------------------------------------------
# The region is the box around every exchange and operand register.
if {![file exists $overflow_file]} { error "no overflow report $overflow_file" }
lassign [lmap value $region {expr {$value / double($dbu)}}] rx0 ry0 rx1 ry1
set overflow 0
set edges 0
set total ""
set source [open $overflow_file]
foreach line [split [read $source] "\n"] {
    if {[regexp {^# total overflow (\d+)} $line -> total]} continue
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[scan $line "%f %f %f %f %d %d" x0 y0 x1 y1 capacity usage] != 6} { error "unread overflow line: $line" }
    if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} continue
    incr overflow [expr {$usage - $capacity}]
    incr edges
}
close $source
if {$total eq ""} { error "overflow report $overflow_file has no total" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $report_file w]
puts $file [format "Crossbar, mode %s, corner %s" $mode $corner]
puts $file [format "Region %.1f %.1f to %.1f %.1f um, global-routing overflow %d on %d gcell edges (whole die %s)" \
    $rx0 $ry0 $rx1 $ry1 $overflow $edges $total]
puts $file ""
puts $file [format "%-6s %-6s %10s %12s %6s" source target "slack ps" "wire um" nets]
foreach row $rows {
    puts $file [format "%-6d %-6d %10.1f %12.1f %6d" {*}$row]
}
close $file
puts [read [open $report_file]]

if {$worst < 0 || $overflow > 0} {
    error [format "crossbar: worst slack %.1f ps, overflow %d in its region" $worst $overflow]
}
puts [format "PASS crossbar: worst slack %.1f ps over %d lane pairs, no overflow in its region" $worst [llength $rows]]
