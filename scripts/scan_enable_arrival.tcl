# ============================================================================
# scan_enable_arrival.tcl  scan_en arrival at every pin that it reaches
# ============================================================================

# The tester's clocks and ports with test_mode at 1 and scan_en free, so that
# the scan enable is timed as data from its pin.
set ::env(CHECK_SDC) constraints/tester.sdc
source scripts/final_session.tcl
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0 -clock clk_core [get_ports scan_en]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Latest and earliest arrival at the scan enables of the flops and the test
# enables of the clock gates
set pins {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    lappend pins $pin
}
if {![llength $pins]} { error "scan_en reaches no pin" }

set latest  {0 ""}
set earliest {1e9 ""}
foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no arrival at [get_full_name $pin]" }
    if {$late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    if {$early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
}
puts [format "scan_en, corner %s: %d pins, latest %.1f ps at %s, earliest %.1f ps at %s" $corner [llength $pins] \
    {*}$latest {*}$earliest]
