# ============================================================================
# port_slack.tcl  worst setup and hold slack of each port group
# ============================================================================

# The final session sets the flow's own thread count. A report keeps to the
# count that the router was started with.
set start_threads [thread_count]
rename set_thread_count ::session_set_thread_count
proc set_thread_count {count} {
    ::session_set_thread_count [expr {min($count, $::start_threads)}]
}
source scripts/final_session.tcl
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/port_slack_${mode}_$corner.txt"}]

# Port groups
set groups {
    stream_in  input  {load_valid load_data[*] result_ready}
    stream_out output {load_ready result_valid result_data[*]}
    axil_in    input  {s_axil_*}
    axil_out   output {s_axil_*}
    scan_in    input  {scan_in[*]}
    scan_out   output {scan_out[*]}
}

# Worst slack through any port of a group
set lines {}
foreach {group direction patterns} $groups {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} { lappend ports $port }
    }
    if {![llength $ports]} { error "no $direction ports in group $group" }
    foreach {check property} {setup slack_max hold slack_min} {
        set worst ""
        foreach port $ports {
            set slack [get_property $port $property]
            if {$slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_port [get_full_name $port]
            }
        }
        if {$worst eq ""} { error "no $check path through the ports of group $group" }
        lappend lines [format "%-10s %-5s %9.3f %s" $group $check $worst $worst_port]
    }
}

set file [open $report_file w]
puts $file "# worst port slack in ps, mode $mode, corner $corner"
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
