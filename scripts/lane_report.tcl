# ============================================================================
# lane_report.tcl  each lane's place and its bank and slot wires
# ============================================================================
# Run from the project's root in the router, with FLOW_BUILD, CHECK_STAGE (a
# database of the flow, 6_final by default) and CHECK_REPORT set. For each
# lane: its cells and their area, the median of their x and y, and the nets
# between the lane and its bank and its stream slot (load_data and
# result_data bits 32k to 32k+31, through buffers and inverters to the port
# registers), with their wire length. A net with wires counts its routed
# length; before routing, the half perimeter of its pins.

source flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} { error "median of nothing" }
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Routed length, or the half perimeter of the pins where the net has no wire
set routed_nets 0
set estimated_nets 0
proc net_length {net} {
    global dbu routed_nets estimated_nets
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        incr routed_nets
        return [expr {[$wire getLength] / double($dbu)}]
    }
    incr estimated_nets
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x; lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# A slot pin's wire: its net and, through buffers and inverters, the nets on
# to the first register or gate (inputs) or back from it (outputs)
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc slot_length {bterm} {
    set net [$bterm getNet]
    set length 0.0
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set hops 0} {$hops < 16} {incr hops} {
        set length [expr {$length + [net_length $net]}]
        set next ""
        if {$input} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [passes_through [[lindex $loads 0] getInst]]} {
                set next [[[lindex $loads 0] getInst] findITerm Y]
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && $driver ne "" && [passes_through [$driver getInst]]} {
                set next [[$driver getInst] findITerm A]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net [$next getNet]
    }
    return $length
}

# ----------------------------------------------------------------------------
# Cells by lane, banks by lane
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set xs($lane) {}; set ys($lane) {}; set area($lane) 0.0; set bank($lane) ""
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq $data_bank} {
        if {![regexp {lane[^0-9.]*(\d+)} $name -> lane]} { error "no lane index in $name" }
        set bank($lane) $inst
        continue
    }
    if {![regexp {^u_engine\.u_lane\\?\[(\d+)\\?\]\.} $name -> lane]} continue
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu - $core_x}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    lappend xs($lane) $x
    lappend ys($lane) $y
    set area($lane) [expr {$area($lane) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) w]
puts $report "Lanes of $build_dir/$stage.odb, x from the core's west edge"
puts $report [format "%-5s %6s %9s %9s %9s %9s %5s %10s %5s %10s" \
    lane cells "area um2" "median x" "median y" "bank x" nets "bank um" nets "slot um"]
set total_bank 0.0
set total_slot 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$bank($lane) eq ""} { error "no bank for lane $lane" }
    if {![llength $xs($lane)]} { error "no cells in lane $lane" }
    set box [$bank($lane) getBBox]
    set bank_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x}]
    set bank_length 0.0
    set bank_nets 0
    foreach iterm [$bank($lane) getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        set bank_length [expr {$bank_length + [net_length $net]}]
        incr bank_nets
    }
    set slot_length 0.0
    set slot_nets 0
    foreach bus {load_data result_data} {
        for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
            set bterm [$block findBTerm "$bus\[$bit\]"]
            if {$bterm eq "NULL" || $bterm eq ""} { error "no port $bus\[$bit\]" }
            set slot_length [expr {$slot_length + [slot_length $bterm]}]
            incr slot_nets
        }
    }
    set total_bank [expr {$total_bank + $bank_length}]
    set total_slot [expr {$total_slot + $slot_length}]
    puts $report [format "%-5d %6d %9.1f %9.1f %9.1f %9.1f %5d %10.1f %5d %10.1f" $lane [llength $xs($lane)] \
        $area($lane) [median $xs($lane)] [median $ys($lane)] $bank_x $bank_nets $bank_length $slot_nets $slot_length]
}
puts $report [format "total bank wire %.1f um, slot wire %.1f um; nets routed %d, estimated by half perimeter %d" \
    $total_bank $total_slot $routed_nets $estimated_nets]
close $report
