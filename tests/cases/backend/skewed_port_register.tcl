# ============================================================================
# skewed_port_register.tcl  final layout with one port register clocked late
# ============================================================================
# Four buffers go in front of the clock pin of the register that drives
# result_valid, so that the port skew check must fail on the database.

source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
read_sdc $func_sdc

set block    [ord::get_db_block]
set register ""
foreach start [get_fanin -to [get_ports result_valid] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
        set register [get_full_name [get_property $start instance]]
        break
    }
}
if {$register eq ""} { error "no register drives result_valid" }
set inst [$block findInst $register]
set pin  [$inst findITerm CLK]
set net      [$pin getNet]
lassign [$inst getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] skew_buffer_$index]
    set next   [odb::dbNet_create $block skew_net_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
}
$pin disconnect
$pin connect $net
puts "Clock of [$inst getName] delayed by four buffers"
file mkdir $build_dir/bad
write_db $build_dir/bad/skewed_port_register.odb
