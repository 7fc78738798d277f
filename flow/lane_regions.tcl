# ============================================================================
# lane_regions.tcl  each lane's cells held in its own column
# ============================================================================
# Sourced by global_place.tcl. Synthesis flattens the design, so only the
# registers keep their lane's name. A made-up cell joins a lane when the
# nearest named lane cells, counted in cells across nets of a few pins, are
# that lane's alone. A cell that shares such a net with a named cell of
# another unit (packer, unpacker, correction unit, constant bank, sequencer)
# stays free, and so do cells as near to two lanes. A free cell is kept out
# of every region in the first placement, so the search goes as far as the
# nets allow.

proc lane_of_name {name} {
    if {[regexp {^u_engine\.u_lane\\?\[(\d+)\\?\]\.} $name -> lane]} { return $lane }
    return -1
}

# Lane of every cell: a dict inst -> lane, -1 for a free cell
proc lane_membership {block max_pins} {
    set lane_of [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set lane [lane_of_name $name]
        if {$lane >= 0} {
            dict set lane_of $inst $lane
            lappend frontier $inst
        } elseif {![string match "_*" $name]} {
            dict set lane_of $inst -1
        }
    }

    # Made-up cells beside another unit's named cells stay free.
    foreach inst [dict keys $lane_of] {
        if {[dict get $lane_of $inst] >= 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
            set iterms [$net getITerms]
            if {[llength $iterms] > $max_pins} continue
            foreach other $iterms {
                set next [$other getInst]
                if {[string match "_*" [$next getName]] && ![dict exists $lane_of $next]} {
                    dict set lane_of $next -1
                }
            }
        }
    }

    set steps {}
    while {[llength $frontier]} {
        set reached [dict create]
        foreach inst $frontier {
            set lane [dict get $lane_of $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
                set iterms [$net getITerms]
                if {[llength $iterms] > $max_pins} continue
                foreach other $iterms {
                    set next [$other getInst]
                    if {[dict exists $lane_of $next]} continue
                    if {![string match "_*" [$next getName]] || [[$next getMaster] isBlock]} continue
                    if {![dict exists $reached $next]} {
                        dict set reached $next $lane
                    } elseif {[dict get $reached $next] != $lane} {
                        dict set reached $next -1
                    }
                }
            }
        }
        # Cells reached from two lanes in one step are free and not searched
        # from.
        set frontier {}
        dict for {inst lane} $reached {
            dict set lane_of $inst $lane
            if {$lane >= 0} { lappend frontier $inst }
        }
        if {[dict size $reached]} { lappend steps [dict size $reached] }
    }
    puts "Lane membership: cells reached by step $steps"
    return $lane_of
}

# Regions: lane k's column is centred between the middle of its bank and the
# middle of its stream slot, and ends halfway to the next lane's centre. It
# runs from south_band um above the core's south edge to the bank row's hold
# room.
proc lane_regions {block lanes lane_of south_band} {
    global macro_halo hold_room data_bank
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bank_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
        if {[[$inst getMaster] getName] eq $data_bank} {
            set bank_x([lane_of_name [$inst getName]]) [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
    }
    set centres {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set xs {}
        foreach bus {load_data result_data} {
            for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
                set box [[$block findBTerm "$bus\[$bit\]"] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            }
        }
        set slot_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        lappend centres [expr {($bank_x($lane) + $slot_x) / 2.0}]
    }
    set bottom [expr {[$core yMin] + round($south_band * $dbu)}]
    set top    [expr {$bank_bottom - round(($hold_room + $macro_halo) * $dbu)}]
    set bounds [list [$core xMin]]
    for {set lane 1} {$lane < $lanes} {incr lane} {
        lappend bounds [expr {round(([lindex $centres $lane-1] + [lindex $centres $lane]) / 2.0)}]
    }
    lappend bounds [$core xMax]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set region($lane) [odb::dbRegion_create $block lane_$lane]
        odb::dbBox_create $region($lane) [lindex $bounds $lane] $bottom [lindex $bounds $lane+1] $top
        set group($lane) [odb::dbGroup_create $region($lane) lane_$lane]
        set count($lane) 0
    }
    set free 0
    dict for {inst lane} $lane_of {
        if {$lane < 0} { incr free; continue }
        $group($lane) addInst $inst
        incr count($lane)
    }
    puts [format "Lane regions from x %s um, y %.1f to %.1f um" \
        [lmap bound $bounds {format %.1f [expr {$bound / double($dbu)}]}] \
        [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    return [list [lmap lane [lsort -integer [array names count]] {set count($lane)}] $free]
}

# Cells of each region's group that lie outside its box
proc cells_outside_regions {block} {
    set outside 0
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set bbox [$inst getBBox]
                if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] ||
                    [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
                    incr outside
                }
            }
        }
    }
    return $outside
}

# Regions off again: their cells stay where they are and join no group.
proc drop_lane_regions {block} {
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# Stops the flow unless the medians of the lanes' named cells' x lie west to
# east in lane order.
proc check_lane_order {block lanes} {
    set dbu [$block getDbUnitsPerMicron]
    for {set lane 0} {$lane < $lanes} {incr lane} { set xs($lane) {} }
    foreach inst [$block getInsts] {
        set lane [lane_of_name [$inst getName]]
        if {$lane < 0 || [[$inst getMaster] isBlock]} continue
        lappend xs($lane) [lindex [$inst getLocation] 0]
    }
    set medians {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![llength $xs($lane)]} { error "no named cells in lane $lane" }
        set sorted [lsort -integer $xs($lane)]
        lappend medians [format %.1f [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] / double($dbu)}]]
    }
    puts "Lane medians x: $medians um"
    if {$medians ne [lsort -real $medians]} { error "lanes placed out of order: medians $medians um" }
}
