# ============================================================================
# cts.tcl  clock trees, timing repair and legalization
# ============================================================================

set previous_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "3_5_detail_place"}]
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
# to the register tree next to each bank once it is built. Where a bank has a
# clock gate of its own, the gate's clock pin is taken off instead, and the
# gate stays between the branch and the bank.
set bank_clocks {}
set bank_gates  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin    [$inst findITerm clk]
    set net    [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        dict set bank_clocks [$inst getName] [[$gate_clock getNet] getName]
        dict set bank_gates [$inst getName] [[$driver getInst] getName]
        $gate_clock disconnect
        continue
    }
    dict set bank_clocks [$inst getName] [$net getName]
    $pin disconnect
}
if {[dict size $bank_gates]} {
    if {[dict size $bank_gates] != [dict size $bank_clocks]} {
        error "clock gates found ahead of [dict size $bank_gates] of [dict size $bank_clocks] banks"
    }
    puts "Bank clock gates taken off: [dict size $bank_gates] of [dict size $bank_clocks] banks"
} else {
    puts "Bank clock pins taken off: [dict size $bank_clocks]"
}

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
# beside it, at the end of its leg of the bank branch. An early bank clock
# costs little on the read path, which starts with the bank's long access
# time, and adds hold margin at the bank inputs.

# clock_chain NET, FROM, TO, NAME: repeaters from the point FROM on NET to
# the point TO, along a vertical and then a horizontal leg, the first at FROM
# and one every repeat_spacing um; returns the net that reaches TO.
proc clock_chain {net from to name} {
    global repeat_buffer repeat_spacing
    set block [ord::get_db_block]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / ($repeat_spacing * [$block getDbUnitsPerMicron]))))}]
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$length * $step / double($count)}]
        set rise  [expr {min($along, abs($y1 - $y0))}]
        set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise))}]
        set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $rise)}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeat_buffer] ${name}_repeat_$step]
        set out      [odb::dbNet_create $block ${name}_net_$step]
        $out setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $out
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set net $out
    }
    return $net
}

proc late_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} { return 1e9 }
    return $late
}

set bank_buffer      BUFx16f_ASAP7_75t_L
set bank_buffer_gap  3.0
set bank_lead        $bank_clock_lead
set trim_buffer      BUFx2_ASAP7_75t_L
estimate_parasitics -placement
set ::clock_tree_built 1

# One branch for the banks, tapped at the clock pin ahead of the tree's root
# buffer, so that it starts early enough for any lead. A feed of repeaters
# runs from the clock pin, on the west edge, to a hub below the middle of the
# bank row. It drives buffers alone, so the router takes it on the upper
# clock layers. Two short spines run along the hold room below the row: the
# west one from a buffer where the feed passes below the western banks, the
# east one from the hub's buffer. Each bank's gate stands on its spine below
# its bank buffer, and the lead is aimed at the corner where the bank inputs'
# hold binds.
#
# Release 1.5 drove all seven gates from one BUFx24 at the hub (25 ps at FF),
# and each gate drove a leg back to its bank, so the banks at the ends of the
# row came late and the registers' tree needed delays at its root
# (runs/release_1_6.rst, section 3).
set repeat_buffer  BUFx12f_ASAP7_75t_L
set repeat_spacing 100.0
set spine_buffer   BUFx16f_ASAP7_75t_L
set hub_buffer     BUFx16f_ASAP7_75t_L
set port     [$block findBTerm clk_core]
set root_net [$port getNet]
set register_mean [mean_clock_arrival clk_core $bank_clock_corner]
puts [format "Mean register clock arrival at %s %.1f ps, banks aimed %.0f ps ahead" $bank_clock_corner \
    $register_mean $bank_lead]
set row_y  1e12
foreach name [dict keys $bank_clocks] {
    set row_y  [expr {min($row_y, [[[$block findInst $name] getBBox] yMin])}]
}
set spine_y [expr {$row_y - round(($macro_halo + $hold_room) * $dbu)}]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set start [list [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set index 0
set bank_entries {}
set taps {}
dict for {name net_name} $bank_clocks {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y

    # A gated bank's buffer follows its gate, and the spine feeds the gate.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_buffer] bank_clock_buffer_$index]
    set net    [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    set gate   ""
    set entry  [$buffer findITerm A]
    if {[dict exists $bank_gates $name]} {
        set gate [$block findInst [dict get $bank_gates $name]]
        set gated_net [$pin getNet]
        $pin disconnect
        [$buffer findITerm A] connect $gated_net
        set entry [$gate findITerm CLK]
    }
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [$inst getBBox]
    set gap [expr {round($bank_buffer_gap * $dbu)}]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    # The buffer goes in the first rows below the bank, where it stays
    # through legalization, since the channels have no rows.
    set y [expr {[$macro_box yMin] - round(($macro_halo + 1.0) * $dbu)}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set side [expr {$buffer_x < [$macro_box xMin] ? -1 : 1}]

    # The gate stands on the spine below its buffer, with the trims ahead of
    # it; a bank without a gate takes the spine at its buffer.
    if {$gate ne ""} {
        if {$bank_gate_cell ne ""} {
            $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
        }
        $gate setLocation $buffer_x $spine_y
        $gate setPlacementStatus PLACED
        set trim_y $spine_y
    } else {
        set trim_y $y
    }
    lappend taps [list $buffer_x $entry]
    dict set bank_entries $name [list $entry $buffer_x $trim_y $side $index]
    incr index
}

# Feed, hub and spines
set row_x0 1e12
set row_x1 0
foreach name [dict keys $bank_clocks] {
    set box [[$block findInst $name] getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
}
set middle [expr {($row_x0 + $row_x1) / 2}]
set west {}
set east {}
foreach tap [lsort -integer -index 0 $taps] {
    if {[lindex $tap 0] < $middle} { lappend west $tap } else { lappend east $tap }
}
set rise   [expr {abs($spine_y - [lindex $start 1])}]
set length [expr {$rise + abs($middle - [lindex $start 0])}]
set feed_end   [clock_chain $root_net $start [list $middle $spine_y] bank_clock_buffer_feed]
set feed_steps [expr {max(1, int(ceil($length / ($repeat_spacing * $dbu))))}]

proc spine_driver {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] $y
    $buffer setPlacementStatus PLACED
    return $net
}
set east_net [spine_driver $hub_buffer bank_clock_buffer_hub $middle $spine_y $feed_end]
foreach tap $east { [lindex $tap 1] connect $east_net }
if {[llength $west]} {
    set west_x [expr {([lindex $west 0 0] + [lindex $west end 0]) / 2.0}]
    set along  [expr {$rise + abs($west_x - [lindex $start 0])}]
    set step   [expr {min($feed_steps - 1, int(floor($along * $feed_steps / double($length))))}]
    set west_net [spine_driver $spine_buffer bank_clock_buffer_west $west_x $spine_y \
        [$block findNet bank_clock_buffer_feed_net_$step]]
    foreach tap $west { [lindex $tap 1] connect $west_net }
}
puts [format "Bank clock feed to the hub at %.1f %.1f um, %d repeaters, west spine %d banks, east spine %d banks" \
    [expr {$middle / double($dbu)}] [expr {$spine_y / double($dbu)}] $feed_steps [llength $west] [llength $east]]

# The branch's nets are sized by the plan, so the repairs leave them alone.
set held {}
foreach net [$block getNets] {
    if {[string match bank_clock_* [$net getName]]} { lappend held $net }
}
foreach gate [dict values $bank_gates] {
    lappend held [[[$block findInst $gate] findITerm GCLK] getNet]
}
foreach net $held {
    $net setDoNotTouch 1
}
puts "Bank clock branch nets held from repair: [llength $held]"
detailed_placement

# ----------------------------------------------------------------------------
# Bank leads on global routes
# ----------------------------------------------------------------------------
# The placement estimate puts the branch 30 to 40 ps later at FF than the
# global routes and sign-off do, so the leads are set on global routes.
# Where the branch's own delay (spine, gate, bank buffer and the heavy clock
# pin) exceeds what the registers' tree leaves for the lead, the registers'
# tree starts behind delay buffers at its root until the latest bank meets
# its aim, since trims only add delay. Trims then bring each earlier bank
# back to its aim.
set root_delay_buffer BUFx12f_ASAP7_75t_L
set root_delay_limit  8

proc bank_arrivals {} {
    global bank_entries bank_clock_corner
    set arrivals {}
    foreach name [dict keys $bank_entries] {
        dict set arrivals $name [late_arrival $name/clk $bank_clock_corner]
    }
    return $arrivals
}

proc reroute {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# insert_ahead TERM, MASTER, NAME, X, Y: a buffer between TERM and its net
proc insert_ahead {term master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$term getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $term disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $feed setDoNotTouch $held
    $net setDoNotTouch 1
    return $buffer
}

proc remove_ahead {buffer term} {
    set feed [[$buffer findITerm A] getNet]
    set net  [[$buffer findITerm Y] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $net setDoNotTouch 0
    $term disconnect
    [$buffer findITerm A] disconnect
    $term connect $feed
    $feed setDoNotTouch $held
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set_global_routing_layer_adjustment M2    0.10
set_global_routing_layer_adjustment M3-M7 0.20
global_route -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
global_route -start_incremental

set root_terms {}
foreach term [$root_net getITerms] {
    if {[$term isInputSignal] && ![string match bank_clock_buffer_* [[$term getInst] getName]]} { lappend root_terms $term }
}
if {[llength $root_terms] != 1} { error "the clock pin feeds [llength $root_terms] cells besides the bank branch, not the tree's root alone" }
set root_term [lindex $root_terms 0]
lassign [$root_term getAvgXY] found root_x root_y

set root_delays 0
while 1 {
    set register_mean [mean_clock_arrival clk_core $bank_clock_corner]
    set aim [expr {$register_mean - $bank_lead}]
    set latest -1e9
    set latest_bank ""
    dict for {name arrival} [bank_arrivals] {
        if {$arrival - $aim > $latest} {
            set latest [expr {$arrival - $aim}]
            set latest_bank $name
        }
    }
    puts [format "Root delay %d: registers' mean at %s %.1f ps, latest bank %.1f ps behind its aim (%s)" \
        $root_delays $bank_clock_corner $register_mean $latest $latest_bank]
    if {$latest <= 0} break
    if {$root_delays == $root_delay_limit} { error "the banks stay late behind $root_delay_limit root delay buffers" }
    set buffer [insert_ahead $root_term $root_delay_buffer bank_lead_root_delay_$root_delays \
        [expr {round($root_x) + ($root_delays + 1) * 2 * [[[ord::get_db] findMaster $root_delay_buffer] getWidth]}] [expr {round($root_y)}]]
    set root_term [$buffer findITerm A]
    incr root_delays
    reroute
}

# Trim: delay buffers go in ahead of the gate, beside it, as long as the
# bank's clock stays at its aim or ahead of it. A trim adds 10 to 20 ps at FF,
# and a bank late by that much costs hold buffers at its inputs, while one
# early by that much costs only a little setup at them. Release 1.5 let a
# trim stand up to 1 ps past the aim.
dict for {name entry} $bank_entries {
    lassign $entry term trim_start trim_y side index
    set best_arrival [late_arrival $name/clk $bank_clock_corner]
    set trims 0
    while {$best_arrival < $aim} {
        set trim [insert_ahead $term $trim_buffer bank_clock_buffer_${index}_trim_$trims \
            [expr {$trim_start + $side * ($trims + 1) * 2 * [[[ord::get_db] findMaster $trim_buffer] getWidth]}] $trim_y]
        reroute
        set arrival [late_arrival $name/clk $bank_clock_corner]
        if {$arrival <= $best_arrival} { error "a trim buffer made $name no later" }
        if {$arrival > $aim} {
            remove_ahead $trim $term
            reroute
            break
        }
        set best_arrival $arrival
        set term [$trim findITerm A]
        incr trims
    }
    puts [format "  %-40s %d trim buffers, arrival %6.1f ps, aim %6.1f ps" $name $trims $best_arrival $aim]
}
global_route -end_incremental -allow_congestion
detailed_placement

# ----------------------------------------------------------------------------
# Fabric tree delay
# ----------------------------------------------------------------------------
# In shift mode the tester drives both clocks with one waveform, so every path
# from the fabric domain into the core domain is timed as synchronous. The
# fabric tree is much shallower than the core tree, and without this step its
# registers are clocked about 100 ps ahead at SS, which hold repair then has to
# pay back with a chain of buffers on each crossing. Buffers ahead of the
# fabric root bring its mean register arrival up to the core's.
set delay_buffer BUFx4_ASAP7_75t_L
set fabric_port  [$block findBTerm clk_fabric]
set fabric_root  [lindex [lmap term [[$fabric_port getNet] getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}}] 0]
estimate_parasitics -placement
set core_mean   [mean_clock_arrival clk_core slow]
set fabric_mean [mean_clock_arrival clk_fabric slow]
set index 0
while {$core_mean - $fabric_mean > 0} {
    set root_net [$fabric_root getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] fabric_clock_delay_$index]
    set net    [odb::dbNet_create $block fabric_clock_delayed_$index]
    $net setSigType CLOCK
    $fabric_root disconnect
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $fabric_root connect $net
    lassign [$fabric_root getAvgXY] found x y
    $buffer setLocation [expr {$x - ($index + 1) * 2 * [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set fabric_root [$buffer findITerm A]
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival clk_fabric slow] - $fabric_mean}]
    set fabric_mean [expr {$fabric_mean + $step}]
    incr index
    # Stop at the buffer that brings the fabric closest to the core.
    if {$core_mean - $fabric_mean < $step / 2} break
}
if {$core_mean - $fabric_mean < -$step / 2} {
    error "fabric tree delay overshot the core tree"
}
puts [format "Fabric tree delay: %d buffers, mean arrival at SS core %.1f ps, fabric %.1f ps" \
    $index $core_mean $fabric_mean]
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed. A hop between
# flops on different leaves of the tree sees their skew and the derate of both
# branches at FF, and such hops were nearly all of the shift paths that needed
# hold buffers, while hops within one leaf met hold with room. Each chain
# segment is therefore reordered after the tree: its flops are visited leaf by
# leaf, nearest leaf next, nearest flop first within a leaf. The first and last
# flop of each segment stay, so the ports, the lockup latch of chain 7 and the
# chain ends keep their places.
proc chain_next {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || [string match scan_out_buffer_* [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

proc output_of {inst} {
    foreach pin {QN Q Y} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} { return [$term getNet] }
    }
    error "no output on [$inst getName]"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf_order {members} {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set leaves {}
    set place {}
    foreach inst [lrange $members 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        dict set place $inst [lrange [[$inst findITerm CLK] getAvgXY] 1 2]
    }
    set last_leaf  [[[$last findITerm CLK] getNet] getName]
    set here_leaf  [[[$first findITerm CLK] getNet] getName]
    set here       [lrange [[$first findITerm CLK] getAvgXY] 1 2]
    set order [list $first]
    while {[dict size $leaves]} {
        if {![dict exists $leaves $here_leaf]} {
            set here_leaf ""
            set best inf
            dict for {leaf insts} $leaves {
                if {$leaf eq $last_leaf && [dict size $leaves] > 1} continue
                foreach inst $insts {
                    set gap [distance $here [dict get $place $inst]]
                    if {$gap < $best} {
                        set best $gap
                        set here_leaf $leaf
                    }
                }
            }
        }
        set left [dict get $leaves $here_leaf]
        dict unset leaves $here_leaf
        while {[llength $left]} {
            set best inf
            set pick 0
            set index 0
            foreach inst $left {
                set gap [distance $here [dict get $place $inst]]
                if {$gap < $best} {
                    set best $gap
                    set pick $index
                }
                incr index
            }
            set inst [lindex $left $pick]
            set left [lreplace $left $pick $pick]
            lappend order $inst
            set here [dict get $place $inst]
        }
    }
    lappend order $last
    return $order
}

# A buffer that the placement's electrical repair put on a hop would be left
# behind by the reordering, and the walk below stops at it. It is taken out,
# its loads back on its input, and the repairs after the tree buffer the new
# hops where they need it.
proc unbuffer_hop {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$term getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match scan_* [$inst getName]] || [string match port_buffer_* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        foreach load [$out getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $net
        }
        if {[llength [$out getBTerms]]} { error "repair buffer [$inst getName] drives a port" }
        puts "Scan hop buffer [$inst getName] taken out of net [$net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        return 1
    }
    return 0
}

proc chain_next_unbuffered {net} {
    set next [chain_next $net]
    while {$next eq "" && [unbuffer_hop $net]} {
        set next [chain_next $net]
    }
    return $next
}

set hops_before 0
set hops_after  0
set shared_before 0
set shared_after  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head_net $port_net
    foreach term [$port_net getITerms] {
        if {[string match port_buffer_* [[$term getInst] getName]]} {
            set head_net [[[$term getInst] findITerm Y] getNet]
        }
    }

    # Segments between the scan input, the lockup latch and the scan output
    set segments {}
    set segment {}
    set segment_nets [list $head_net]
    set inst [chain_next_unbuffered $head_net]
    while {$inst ne "" && ![string match scan_out_buffer_* [$inst getName]]} {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend segments $segment
            set segment {}
            lappend segment_nets [output_of $inst]
        } else {
            lappend segment $inst
        }
        set inst [chain_next_unbuffered [output_of $inst]]
    }
    if {$inst eq ""} { error "chain $chain does not reach its scan output" }
    lappend segments $segment

    foreach segment $segments start_net $segment_nets {
        set ordered [leaf_order $segment]
        if {[llength $ordered] != [llength $segment]} { error "chain $chain lost flops in reordering" }
        foreach old [lrange $segment 0 end-1] new [lrange $ordered 0 end-1] \
                old_next [lrange $segment 1 end] new_next [lrange $ordered 1 end] {
            incr hops_before
            incr hops_after
            if {[[$old findITerm CLK] getNet] eq [[$old_next findITerm CLK] getNet]} { incr shared_before }
            if {[[$new findITerm CLK] getNet] eq [[$new_next findITerm CLK] getNet]} { incr shared_after }
        }
        set driver_net $start_net
        foreach inst $ordered {
            set scan_pin [$inst findITerm SI]
            if {[$scan_pin getNet] ne $driver_net} {
                $scan_pin disconnect
                $scan_pin connect $driver_net
            }
            set driver_net [output_of $inst]
        }
    }
}
puts [format "Scan hops within one leaf: %d of %d before reordering, %d of %d after" \
    $shared_before $hops_before $shared_after $hops_after]

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_sdc -mode func $func_sdc
dict for {mode sdc} $test_sdcs {
    load_mode $mode $sdc
}
report_stage "tree built, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at FF to the same margin that the routed repair keeps, so
# that the buffers go in while cells can still move and the routed round only
# mends what the wires changed.
set setup_margin 10
set hold_margin  10

# The repairs work on global routes: the placement estimate put the banks'
# clock 30 to 40 ps later at FF than the routes and sign-off do, and hold
# repaired against it bought 1,700 buffers at the bank inputs. The test-mode
# scenes were made after the estimate above, so they are estimated again and
# their port budgets read again against the loaded tree. Timed without wires,
# they took 807 needless hold buffers at the port registers.
set_global_routing_layer_adjustment M2    0.10
set_global_routing_layer_adjustment M3-M7 0.20
global_route -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
dict for {mode sdc} $test_sdcs {
    read_sdc -mode $mode $sdc
}
report_stage "tree built, on global routes"
foreach name [dict keys $bank_clocks] {
    report_clock_latency_at $name/clk
}

repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_placement
report_stage "tree built and repaired"
report_clock_skew -digits 1
foreach name [dict keys $bank_clocks] {
    report_clock_latency_at $name/clk
}
report_checks -path_delay max -corner slow -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5

write_db $build_dir/4_cts.odb
