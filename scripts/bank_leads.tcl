# ============================================================================
# bank_leads.tcl  each bank's clock lead over the registers
# ============================================================================
# Run from the project's root in the router, with FLOW_BUILD, CHECK_CORNER
# (slow or fast), CHECK_REPORT and PARASITICS_DIR set. The final layout is
# timed with sign-off's parasitics of that corner.

source flow/settings.tcl
source scripts/signoff_session.tcl

proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 2 $pin }
    if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} { error "no rising arrival at [get_full_name $pin]" }
    return $late
}

# ----------------------------------------------------------------------------
# Registers' mean arrival
# ----------------------------------------------------------------------------
# As the port budgets and the tree step count it
set mean [mean_clock_arrival clk_core]
set aim  [expr {$mean - $bank_clock_lead}]

# ----------------------------------------------------------------------------
# Each bank, stage by stage
# ----------------------------------------------------------------------------
# Stages: the feed (the branch up to the gate's clock pin), the gate, the leg
# to the bank buffer, the bank buffer and its wire to the bank's pin. A bank
# without a gate has its whole feed in the first column.
set report [open $::env(CHECK_REPORT) w]
puts $report [format "Bank clock leads at %s, %s, registers' mean arrival %.1f ps, aim %.0f ps ahead" \
    $tag [file tail $spef] $mean $bank_clock_lead]
puts $report [format "%-34s %7s %7s %7s %7s %7s %8s %7s %7s" bank feed gate leg buffer pin arrival lead late]
set block [ord::get_db_block]
set worst -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set buffer_net [get_nets -of_objects $clock_pin]
    set buffer [get_cells -of_objects [get_pins -of_objects $buffer_net -filter "direction == output"]]
    # The gate, where the bank has one, drives the leg's repeaters ahead of
    # the buffer. A bank fed from the register tree has none.
    set gate ""
    set driver $buffer
    while 1 {
        set pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $driver]/A]] -filter "direction == output"]
        if {![llength $pins]} break
        set driver [get_cells -of_objects $pins]
        set master [get_property $driver ref_name]
        if {[string match ICG* $master]} { set gate $driver; break }
        if {![string match BUF* $master] || ![string match bank_clock_buffer_* [get_name $driver]]} break
    }
    set buffer_in  [rise_arrival [get_pins [get_full_name $buffer]/A]]
    set buffer_out [rise_arrival [get_pins [get_full_name $buffer]/Y]]
    if {$gate ne ""} {
        set gate_in  [rise_arrival [get_pins [get_full_name $gate]/CLK]]
        set gate_out [rise_arrival [get_pins [get_full_name $gate]/GCLK]]
    } else {
        set gate_in  $buffer_in
        set gate_out $buffer_in
    }
    set arrival    [rise_arrival $clock_pin]
    set lead       [expr {$mean - $arrival}]
    set late       [expr {$arrival - $aim}]
    set worst      [expr {max($worst, $late)}]
    puts $report [format "%-34s %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f" [string map {\\ {}} $name] $gate_in \
        [expr {$gate_out - $gate_in}] [expr {$buffer_in - $gate_out}] [expr {$buffer_out - $buffer_in}] \
        [expr {$arrival - $buffer_out}] $arrival $lead $late]
}
puts $report [format "Latest bank: %.1f ps behind its aim" $worst]
close $report
