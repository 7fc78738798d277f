# ============================================================================
# cts.tcl  clock trees, timing repair and legalization
# ============================================================================

set previous_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "3_4_detail_place"}]
source flow/corners.tcl

# SLVT is kept out of the tree and of every repair that is not slack-driven
set_dont_use [concat $dont_use $slvt_pattern]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and its logic. Ports
# that meet logic directly get one beside their pin; clock ports are left to
# the tree, whose root buffer stands there.
set port_buffer BUFx4_ASAP7_75t_L
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set terms [$net getITerms]
    if {![llength $terms]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input && [llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} continue
    set driver [$net getFirstOutput]
    if {!$input && $driver ne "NULL" && [llength $terms] == 1
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    set name   [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    set inner  [odb::dbNet_create $block port_net_$name]
    if {$input} {
        foreach term $terms { $term disconnect; $term connect $inner }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The port keeps its net, which carries the port's name; the driver
        # and any inner loads move to the new net. Moving the port instead
        # leaves the old net named after it, and the netlist then shows the
        # port driven twice through the buffer.
        foreach term $terms { $term disconnect; $term connect $inner }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
}
puts "Port buffers added: [llength $port_buffers]"
# Repairs would take hand-made buffers out again.
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
}
detailed_placement

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and joined
# to the register tree next to each bank once it is built.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    dict set bank_clocks [$inst getName] [$net getName]
    $pin disconnect
}
puts "Bank clock pins taken off: [dict size $bank_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The slew aim is set at the slow corner, where the typical limit of 60 ps on
# clock pins leaves most room. The skew bound keeps the builder from spending
# skew on data paths, because the port registers must stay near the mean.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_slew    60
set tree_skew    20

repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L \
    -max_slew $tree_slew -max_skew $tree_skew -apply_ndr none

# ----------------------------------------------------------------------------
# Bank clock pins on the tree
# ----------------------------------------------------------------------------
# A bank clock pin is heavy (25 fF), so each bank gets a buffer of its own
# beside it. The buffer is fed from one of the nearest nets of the bank's own
# tree (the nets grown from its clock net through buffers alone), the one that
# clocks the bank closest to a little ahead of the registers' mean arrival
# while the slew at the buffer stays well within the tree's aim.
# An early bank clock costs little on the read path, which starts with the
# bank's long access time, and adds hold margin at the bank inputs.
proc buffer_tree_nets {net} {
    set nets [list $net]
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match bank_clock_buffer_* [$inst getName]]} continue
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend nets {*}[buffer_tree_nets [$out getNet]]
        }
    }
    return $nets
}

proc late_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} { return 1e9 }
    return $late
}

set bank_buffer      BUFx12f_ASAP7_75t_L
set bank_buffer_gap  3.0
set bank_lead        60.0
set bank_candidates  12
# Routed wires to the bank buffers came out about 40% slower than estimated.
set bank_slew        [expr {0.7 * $tree_slew}]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk_core slow]
puts [format "Mean register clock arrival at SS %.1f ps, banks aimed %.0f ps ahead" $register_mean $bank_lead]

set index 0
dict for {name net_name} $bank_clocks {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_buffer] bank_clock_buffer_$index]
    set net    [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$inst getBBox]
    set gap [expr {round($bank_buffer_gap * $dbu)}]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED

    set ranked {}
    foreach tree_net [buffer_tree_nets [$block findNet $net_name]] {
        if {[llength [$tree_net getBTerms]]} continue
        set nearest 1e12
        foreach term [$tree_net getITerms] {
            lassign [$term getAvgXY] found tx ty
            set nearest [expr {min($nearest, abs($tx - $x) + abs($ty - $y))}]
        }
        lappend ranked [list $nearest $tree_net]
    }
    set best ""
    set best_cost 1e12
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$bank_candidates - 1}]] {
        lassign $entry distance tree_net
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set arrival [late_arrival $name/clk slow]
        set slew [get_property [get_pins [$buffer getName]/A] slew_max_rise]
        set cost [expr {abs($arrival - ($register_mean - $bank_lead)) + ($slew > $bank_slew ? 1e6 + $slew : 0)}]
        if {$cost < $best_cost} {
            set best $tree_net
            set best_cost $cost
            set best_arrival $arrival
            set best_slew $slew
        }
        [$buffer findITerm A] disconnect
    }
    if {$best eq ""} { error "no tree net found for $name on $net_name" }
    [$buffer findITerm A] connect $best
    puts [format "  %-40s fed from %-28s arrival %6.1f ps, slew %5.1f ps" $name [$best getName] $best_arrival $best_slew]
    incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_sdc -mode func $func_sdc
load_mode shift $shift_sdc
report_stage "tree built, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at FF with a margin for the routed wires.
set setup_margin 10
set hold_margin  5

repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement
report_stage "tree built and repaired"
report_clock_skew -digits 1
foreach name [dict keys $bank_clocks] {
    report_clock_latency_at $name/clk
}
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5

write_db $build_dir/4_cts.odb
