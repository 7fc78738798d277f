# ============================================================================
# check_clock_slew.tcl  slew at every pin of the clock trees
# ============================================================================

source scripts/final_session.tcl

# The constraints give each clock a transition target for its whole tree, at
# every corner. A mode without one cannot be checked.
foreach clock [all_clocks] {
    if {![dict exists $clock_path_limits [get_name $clock]]} {
        error "the constraints of mode $mode set no clock-path transition for [get_name $clock]"
    }
}

# Every pin from each clock's source down to the register and bank clock
# pins, through buffers, inverters, clock gates and muxes
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
}
set pins {}
foreach pin [get_fanout -from $sources] {
    if {[get_property $pin is_port] || ![llength [get_property $pin clocks]]} continue
    lappend pins $pin
}
if {![llength $pins]} { error "no clock network pins found" }

set failures 0
set worst {}
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set limits [lmap clock $clocks {dict get $clock_path_limits $clock}]
    foreach clock $clocks {
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slew $name]
        }
    }
    if {[llength $limits] && $slew > [tcl::mathfunc::min {*}$limits]} {
        puts [format "FAIL %-60s %7.1f ps over %5.1f ps" $name $slew [tcl::mathfunc::min {*}$limits]]
        incr failures
    }
}

puts [format "Clock tree slew, mode %s, corner %s: %d pins" $mode $corner [llength $pins]]
dict for {clock entry} $worst {
    puts [format "  %-12s worst %6.1f ps at %s, clock-path limit %s ps" $clock {*}$entry [dict get $clock_path_limits $clock]]
}
if {$failures} {
    error "$failures clock pins over their slew limit"
}
puts "PASS clock slew, mode $mode, corner $corner"
