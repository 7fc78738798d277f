# ============================================================================
# moved_port_budget.tcl  hand-off SDC with one port budget moved
# ============================================================================
# The stream output budget of the functional constraints at the slow corner
# grows by 10 ps (377 to 387 ps in the 1.06 GHz block), so that the readback
# check must fail on it.

source flow/settings.tcl
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 943}]
set budget      [expr {int(0.4 * $core_period)}]
set handoff     $build_dir/views/${design}_func_slow.sdc
set file [open $handoff]
set text [read $file]
close $file

set pattern "set_output_delay $budget\\.000( -clock \\\[get_clocks \\{clk_core\\}\\\] -max )"
if {[regsub $pattern $text "set_output_delay [expr {$budget + 10}].000\\1" text] != 1} {
    error "no stream output budget of $budget ps in $handoff"
}
file mkdir $build_dir/bad
set file [open $build_dir/bad/moved_port_budget.sdc w]
puts -nonewline $file $text
close $file
puts "Stream output budget moved to [expr {$budget + 10}] ps in $build_dir/bad/moved_port_budget.sdc"
