# ============================================================================
# reset_delays.tcl  reset and crossing delays for the reset harness
# ============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set corner   $::env(CHECK_CORNER)
set tag      [dict get {slow SS fast FF} $corner]
set db       [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef_dir [expr {[info exists ::env(PARASITICS_DIR)] ? $::env(PARASITICS_DIR) : "build/signoff/$design/parasitics"}]
set out_file $::env(DELAYS_FILE)
set command  [expr {[info exists ::env(DELAYS_COMMAND)] ? $::env(DELAYS_COMMAND) : "scripts/reset_delays.tcl in the router"}]
set spef     $spef_dir/$tag.spef
set sdc      constraints/func.sdc

# ----------------------------------------------------------------------------
# Session as sign-off times it
# ----------------------------------------------------------------------------
source scripts/signoff_session.tcl

# The constraints drop hold on the reset pins and between the clocks. Both
# are put back here, since the harness needs the hold time of every first
# stage that these paths reach.
set reset_ports [get_ports {rst_core_n rst_fabric_n}]
unset_path_exceptions -hold -from $reset_ports
unset_path_exceptions -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# First stages and launching registers
# ----------------------------------------------------------------------------
# The slow corner takes the late arrivals, as setup does, and the fast corner
# the early ones, as hold does, each with the derate of the constraints.
set side [dict get {slow max fast min} $corner]

proc clock_of {cell} {
    set names [lmap clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {get_name $clock}]
    if {[llength $names] != 1} { error "[get_full_name $cell] has clocks {$names}" }
    return [lindex $names 0]
}

proc cell_of {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "[llength $cells] cells match $pattern" }
    return $cells
}

# Library setup or hold of a first stage for one transition at its D pin
proc check_time {pin check transition} {
    set delay [dict get {setup max hold min} $check]
    with_output_to_variable text {
        report_checks -path_delay $delay -${transition}_to $pin -format full_clock_expanded -digits 3
    }
    if {![regexp "(-?\[0-9.\]+) +-?\[0-9.\]+ +library $check time" $text -> value]} {
        error "no $check check at [get_full_name $pin]"
    }
    return [expr {$check eq "setup" ? -$value : $value}]
}

proc arrival {pin transition} {
    global side
    return [get_property $pin arrival_${side}_$transition]
}

# Reset copies: each pin reaches the first stage of one copy in each domain
set stages {}
foreach {port names} {rst_fabric_n {clk_fabric reset_fabric clk_core reset_fabric_core}
                      rst_core_n   {clk_fabric reset_core_fabric clk_core reset_core}} {
    set ends [get_fanout -from [get_ports $port] -endpoints_only]
    if {[llength $ends] != 2} { error "$port reaches [llength $ends] endpoints, not its two copies" }
    foreach pin $ends {
        set cell [get_property $pin instance]
        dict set stages [dict get $names [clock_of $cell]] [list $cell [get_ports $port] port]
    }
}

# Crossings into the core domain: the command request, and the clear toggle
# of RESULT_STALL
set request [cell_of {u_regs.cmd_req_q*}]
dict set stages sync_request [list [cell_of {u_cmd_core.u_sync_req.stage1*}] $request register]
set toggle [cell_of {u_regs.stall_clear_q*}]
dict set stages sync_stall_clear [list [cell_of {u_packer.u_sync_stall_clear.stage1*}] $toggle register]
foreach {name launch} [list request $request stall_clear $toggle] {
    if {[clock_of $launch] ne "clk_fabric"} { error "$name register [get_full_name $launch] is not on clk_fabric" }
}
foreach name {sync_request sync_stall_clear} {
    lassign [dict get $stages $name] cell launch
    if {[clock_of $cell] ne "clk_core"} { error "first stage [get_full_name $cell] is not on clk_core" }
    set sources [lmap pin [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only] {get_full_name $pin}]
    if {"[get_full_name $launch]/CLK" ni $sources} { error "[get_full_name $launch] does not reach [get_full_name $cell]/D" }
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
# Clock latencies are rising arrivals at the clock pins. A path delay counts
# from the pin's own arrival, or from the launching clock pin, to the first
# stage's D pin for each transition, which is the register's own, since the
# registers hold their true value.
set rows {}
foreach {name launch} [list stall_clear $toggle request $request] {
    lappend rows [list $name.latency [arrival [get_pins [get_full_name $launch]/CLK] rise] [get_full_name $launch]/CLK]
}
dict for {name entry} $stages {
    lassign $entry cell source kind
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    set data_pin  [get_pins [get_full_name $cell]/D]
    set start     [expr {$kind eq "port" ? $source : [get_pins [get_full_name $source]/CLK]}]
    lappend rows [list $name.latency [arrival $clock_pin rise] [get_full_name $clock_pin]]
    foreach transition {rise fall} {
        set offset [arrival $start [expr {$kind eq "port" ? $transition : "rise"}]]
        lappend rows [list $name.$transition [expr {[arrival $data_pin $transition] - $offset}] \
                          "[get_full_name $start] to [get_full_name $data_pin]"]
    }
    # the wider window of the two transitions
    foreach check {setup hold} {
        set value [tcl::mathfunc::max [check_time $data_pin $check rise] [check_time $data_pin $check fall]]
        lappend rows [list $name.$check $value [get_full_name $data_pin]]
    }
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
file mkdir [file dirname $out_file]
set file [open $out_file w]
puts $file "# Reset and crossing delays in ps for the reset harness (tests/reset_delays)"
puts $file "# Generated by: $command"
puts $file [format "%-28s %s" layout $db]
puts $file [format "%-28s %s" parasitics $spef]
puts $file [format "%-28s %s" corner $tag]
puts $file [format "%-28s %s" arrivals [dict get {max "late, with the derate of constraints/func.sdc" min "early, with the derate of constraints/func.sdc"} $side]]
puts $file [format "%-28s %.1f" fabric_period [get_property [get_clocks clk_fabric] period]]
puts $file [format "%-28s %.1f" core_period [get_property [get_clocks clk_core] period]]
puts $file ""
foreach row $rows {
    lassign $row name value where
    puts $file [format "%-28s %8.1f   %s" $name $value $where]
}
close $file
puts -nonewline [read [open $out_file]]
