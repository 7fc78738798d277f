# ============================================================================
# scan_stitch.tcl  scan chains stitched by location
# ============================================================================

set previous_stage 3_2_global_place
source flow/open.tcl
source flow/netlist_trace.tcl

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest-neighbour order from a start point.
proc nearest_order {insts start} {
    set left [lmap inst $insts {list $inst {*}[location $inst]}]
    lassign $start x y
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan_flop_map]
set domain {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [trace_back [$inst findITerm CLK] 1]
    if {[lindex $clock 0] ne "port"} {
        error "no clock port behind [$inst getName]"
    }
    dict lappend domain [lindex $clock 1] $inst
}
foreach {name insts} $domain {
    puts "Scan flops on $name: [llength $insts]"
}

# A synchronizer's first stage samples another domain. No chain may end on
# one, since the scan output would then carry an unsynchronized value. The
# synchronizer wrapper names its first stage register stage1.
dict for {clock insts} $domain {
    foreach inst $insts {
        if {[regexp $sync_first_stage [$inst getName]]} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# ----------------------------------------------------------------------------
# Chain assignment
# ----------------------------------------------------------------------------
# Chain 7 takes the fabric domain, a lockup latch, then the core flops nearest
# to it. The other core flops are cut into horizontal bands of equal count,
# chain 6 at the top, and each band runs east along its lower half and back
# west along its upper half, so that both ends lie on the west edge.
set fabric [dict get $domain clk_fabric]
set core   [dict get $domain clk_core]
set total  [expr {[llength $fabric] + [llength $core]}]
set length [expr {int(ceil(double($total) / $scan_chains))}]

set chain_in  [$block findBTerm "scan_in\[7\]"]
set fabric_order [nearest_order $fabric [pin_location $chain_in]]
set lockup_at [location [lindex $fabric_order end]]
set ranked [lsort -integer -index 1 [lmap inst $core {
    lassign [location $inst] x y
    list $inst [expr {abs($x - [lindex $lockup_at 0]) + abs($y - [lindex $lockup_at 1])}]
}]]
set extra [expr {max(0, $length - [llength $fabric])}]
set chains [dict create 7 [list {*}$fabric_order lockup {*}[nearest_order [lmap entry [lrange $ranked 0 $extra-1] {lindex $entry 0}] $lockup_at]]]

set rest [lsort -integer -decreasing -index 1 [lmap entry [lrange $ranked $extra end] {
    list [lindex $entry 0] [lindex [location [lindex $entry 0]] 1]
}]]
set remaining [llength $rest]
set start 0
for {set chain 6} {$chain >= 0} {incr chain -1} {
    set size  [expr {int(round(double($remaining - $start) / ($chain + 1)))}]
    set band  [lsort -integer -index 1 [lrange $rest $start [expr {$start + $size - 1}]]]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lmap entry [lrange $band 0 $half-1] {list [lindex $entry 0] [lindex [location [lindex $entry 0]] 0]}]]
    set upper [lsort -integer -decreasing -index 1 [lmap entry [lrange $band $half end] {list [lindex $entry 0] [lindex [location [lindex $entry 0]] 0]}]]
    dict set chains $chain [lmap entry [concat $lower $upper] {lindex $entry 0}]
    set start [expr {$start + $size}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# segment_end_not_first MEMBERS, END: MEMBERS with the flop at END swapped
# with the nearest one before it that is not a synchronizer's first stage
proc segment_end_not_first {members end} {
    global first_stages
    if {![dict exists $first_stages [[lindex $members $end] getName]]} { return $members }
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $members $index]
        if {$member ne "lockup" && ![dict exists $first_stages [$member getName]]} {
            return [lreplace [lreplace $members $index $index [lindex $members $end]] $end $end $member]
        }
    }
    error "no flop to end a segment on but synchronizer first stages"
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [dict get $chains $chain]
    set members [segment_end_not_first $members [expr {[llength $members] - 1}]]
    # The lockup latch ends the fabric segment, so it must not take a first
    # stage either.
    set lockup [lsearch -exact $members lockup]
    if {$lockup > 0} {
        set members [segment_end_not_first $members [expr {$lockup - 1}]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set previous ""
    foreach member $members {
        if {$member eq "lockup"} {
            # The latch is open while the fabric clock is low, so the last
            # fabric flop's value holds for half a cycle across the domains.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $latch setLocation {*}[location $previous]
            $latch setPlacementStatus PLACED
            set net [output_net $latch Q]
            continue
        }
        [$member findITerm SI] connect $net
        set net [output_net $member QN]
        set previous $member
    }

    # The port was tied low in the RTL; a buffer from the last flop drives it now.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] ? 1 : [continue]}}]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[location $previous]
    $buffer setPlacementStatus PLACED

    set flops [llength [lsearch -all -not -exact $members lockup]]
    puts [format "Chain %d: %5d flops%s" $chain $flops [expr {"lockup" in $members ? ", lockup latch after [llength $fabric] fabric flops" : ""}]]
}
global_connect

write_db  $build_dir/3_3_scan_stitch.odb
write_def $build_dir/3_3_scan_stitch.def
