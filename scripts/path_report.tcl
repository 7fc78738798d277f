# ============================================================================
# path_report.tcl  worst paths of the final layout with sign-off parasitics
# ============================================================================

source flow/settings.tcl
set mode        $::env(CHECK_MODE)
set corner      $::env(CHECK_CORNER)
set tag         [dict get {slow SS typical TT fast FF} $corner]
set check       [dict get {slow setup fast hold} $corner]
set sdc         [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set db          [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef_dir    [expr {[info exists ::env(PARASITICS_DIR)] ? $::env(PARASITICS_DIR) : "build/signoff/$design/parasitics"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/paths_${mode}_$corner.rpt"}]
set spef        $spef_dir/$tag.spef

# ----------------------------------------------------------------------------
# Session as sign-off times it
# ----------------------------------------------------------------------------
source scripts/signoff_session.tcl

# ----------------------------------------------------------------------------
# Delay shares of a path
# ----------------------------------------------------------------------------
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}

# Late arrival of the launching edge at a register or memory: the latest
# clock event at its clock pin before its output switches.
proc launch_arrival {cell clock output_time} {
    set latest ""
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        with_output_to_variable text { report_arrival -digits 3 $pin }
        foreach line [split $text \n] {
            if {![string match "($clock *" $line]} continue
            foreach {- late} [regexp -all -inline {:(-?[0-9.]+)} $line] {
                if {$late <= $output_time && ($latest eq "" || $late > $latest)} { set latest $late }
            }
        }
    }
    if {$latest eq ""} { error "no launching edge of $clock at [get_full_name $cell]" }
    return $latest
}

# Cell, wire and memory access delay in ps from the launching clock pin or
# input port to the endpoint
proc path_shares {path} {
    global macro_masters
    set points [get_property $path points]
    set pin    [get_property [lindex $points 0] pin]
    set time   [get_property [lindex $points 0] arrival]
    set cell   0.0
    set wire   0.0
    set macro  0.0
    if {![get_property $pin is_port]} {
        set instance [get_property $pin instance]
        set launch [expr {$time - [launch_arrival $instance [get_name [get_property $path startpoint_clock]] $time]}]
        if {[get_property $instance ref_name] in $macro_masters} {
            set macro $launch
        } else {
            set cell $launch
        }
    }
    foreach point [lrange $points 1 end] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell [expr {$cell + $arrival - $time}]
        } else {
            set wire [expr {$wire + $arrival - $time}]
        }
        set time $arrival
    }
    list $cell $wire $macro
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Paths are sorted by the clock that captures them, over the clock's own
# group and the exceptions that end on it, with one path per endpoint.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} { error "$sdc defines no clock" }
set path_count [expr {$check eq "setup" ? 5 : 1}]
set rows {}
foreach clock $clocks {
    set found {}
    foreach path [find_timing_paths -path_delay [dict get {setup max hold min} $check] -to [get_clocks $clock] \
                      -group_path_count $path_count -sort_by_slack] {
        lappend found [list [get_property $path slack] $path]
    }
    if {![llength $found]} { error "no $check path ends on $clock in mode $mode" }
    set ends {}
    foreach entry [lsort -real -index 0 $found] {
        lassign $entry slack path
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $ends $end]} continue
        dict set ends $end 1
        set row [list $clock [get_name [get_property $path startpoint_clock]] $slack]
        if {$check eq "setup"} {
            lassign [path_shares $path] cell wire macro
            set dominant [lindex [lsort -real -decreasing -index 1 [list [list cell $cell] [list wire $wire] [list macro $macro]]] 0 0]
            lappend row [expr {$cell + $wire + $macro}] $cell $wire $macro $dominant
        }
        lappend rows [concat $row [list [get_full_name [get_property $path startpoint]] $end]]
        if {[dict size $ends] == $path_count} break
    }
}
if {$check eq "hold"} {
    set rows [lrange [lsort -real -index 2 $rows] 0 0]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row end-1]}]]
set file [open $report_file w]
if {$check eq "setup"} {
    puts $file [format "Worst setup paths, mode %s, corner %s, parasitics %s" $mode $tag [file tail $spef]]
    puts $file ""
    puts $file [format "%-11s %-11s %9s %9s %9s %9s %9s  %-8s %-*s  %s" \
        capture launch "slack ps" "path ps" "cell ps" "wire ps" "macro ps" dominant $width start end]
    foreach row $rows {
        puts $file [format "%-11s %-11s %9.1f %9.1f %9.1f %9.1f %9.1f  %-8s %-*s  %s" {*}[lrange $row 0 end-2] \
            $width {*}[lrange $row end-1 end]]
    }
} else {
    puts $file [format "Worst hold path, mode %s, corner %s, parasitics %s" $mode $tag [file tail $spef]]
    puts $file ""
    puts $file [format "%-11s %-11s %9s  %-*s  %s" capture launch "slack ps" $width start end]
    foreach row $rows {
        puts $file [format "%-11s %-11s %9.1f  %-*s  %s" {*}[lrange $row 0 2] $width {*}[lrange $row 3 4]]
    }
}
puts $file ""
close $file
puts -nonewline [read [open $report_file]]
