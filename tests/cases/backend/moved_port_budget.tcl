# ============================================================================
# moved_port_budget.tcl  hand-off SDC with one port budget moved
# ============================================================================
# The stream output budget of the functional constraints at the slow corner
# grows from 377 to 387 ps, so that the readback check must fail on it.

source flow/settings.tcl
set handoff $build_dir/views/${design}_func_slow.sdc
set file [open $handoff]
set text [read $file]
close $file

set pattern {set_output_delay 377\.000( -clock \[get_clocks \{clk_core\}\] -max )}
if {[regsub $pattern $text {set_output_delay 387.000\1} text] != 1} {
    error "no stream output budget in $handoff"
}
file mkdir $build_dir/bad
set file [open $build_dir/bad/moved_port_budget.sdc w]
puts -nonewline $file $text
close $file
puts "Stream output budget moved to 387 ps in $build_dir/bad/moved_port_budget.sdc"
