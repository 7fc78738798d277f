# ============================================================================
# gate_enable_slack.tcl  enable slack of each kind of clock gate
# ============================================================================
# Run from the project's root in the router, with FLOW_BUILD, CHECK_CORNER
# (slow for setup, fast for hold), CHECK_REPORT and PARASITICS_DIR set. The
# final layout is timed in func with sign-off's parasitics of that corner.

source flow/settings.tcl
source scripts/signoff_session.tcl

set check [dict get {slow max fast min} $corner]
set kinds {
    "data banks"          {u_engine.u_lane*.u_bank.u_gate.u_icg}
    "constant bank"       {u_engine.u_const.u_gate.u_icg}
    "input stages"        {u_engine.u_lane*.u_input_gate.u_icg}
    "scaling stages"      {u_engine.u_lane*.g_scale_gate*.u_gate.u_icg}
    "result stages"       {u_engine.u_lane*.g_result_gate*.u_gate.u_icg}
    "correction products" {u_engine.u_correction.u_product_gate.u_icg}
    "correction unit"     {u_engine.u_correction.u_gate.u_icg}
    "lanes"               {u_engine.u_lane*.u_lane_gate.u_icg}
    "accumulators"        {u_engine.u_lane*.u_acc_gate.u_icg}
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "Clock gate enables, func, %s %s, %s" $tag [dict get {max setup min hold} $check] [file tail $spef]]
puts $report [format "%-22s %6s %12s  %s" kind gates "worst ps" "at"]
dict for {kind pattern} $kinds {
    set gates [get_cells -quiet $pattern]
    if {![llength $gates]} { error "no clock gate matches $pattern" }
    set worst 1e9
    set where ""
    foreach gate $gates {
        set pin   [get_pins [get_full_name $gate]/ENA]
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || $slack eq "INF"} { error "no $check check at [get_full_name $pin]" }
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name $gate]
        }
    }
    puts $report [format "%-22s %6d %12.1f  %s" $kind [llength $gates] $worst $where]
}
close $report
