# ============================================================================
# macros.tcl  bank row, keep-outs and taps
# ============================================================================

set previous_stage 2_1_floorplan
source flow/open.tcl

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Banks by query
# ----------------------------------------------------------------------------
set lane_banks {}
set const_inst ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $data_bank} {
        if {![regexp {lane[^0-9.]*(\d+)} [$inst getName] -> lane]} {
            error "no lane index in [$inst getName]"
        }
        lappend lane_banks [list $lane $inst]
    } elseif {$master eq $const_bank} {
        set const_inst $inst
    }
}
set lane_banks [lsort -integer -index 0 $lane_banks]
if {[llength $lane_banks] != $lanes || $const_inst eq ""} {
    error "expected $lanes data banks and one constant bank, found [llength $lane_banks] and [llength $const_inst]"
}

# ----------------------------------------------------------------------------
# Row order and orientation
# ----------------------------------------------------------------------------
# The kit's pins all lie on the west edge (R0). Banks west of the constant
# bank are mirrored (MY) so that every data bank's pins face the middle of its
# own lane column. The constant bank faces west, sharing the channel of the
# last western bank, where its write data arrive from the staging register.
set west_count [expr {($lanes + 1) / 2}]
set column     [expr {$core_w / $lanes}]
set row {}
foreach entry $lane_banks {
    lassign $entry lane inst
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set centre [expr {($lane + 0.5) * $column}]
    if {$lane < $west_count} {
        lappend row [list $inst MY [expr {$centre - $width}] $width east $data_channel]
    } else {
        lappend row [list $inst R0 $centre $width west $data_channel]
    }
    if {$lane == $west_count - 1} {
        set width [expr {[[$const_inst getMaster] getWidth] / double($dbu)}]
        lappend row [list $const_inst R0 [expr {($core_w - $width) / 2}] $width west $const_channel]
    }
}

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Each pin edge gets a routing channel, and two pin edges that face each
# other share the sum. Back-to-back edges keep two halos.
# Positions are the least-squares fit to the targets under these gaps
# (pool-adjacent-violators on the positions less the packed offsets).
set count [llength $row]
set offsets {}
set packed 0.0
for {set i 0} {$i < $count} {incr i} {
    lappend offsets $packed
    lassign [lindex $row $i] inst orient target width pins channel
    if {$i == $count - 1} {
        set packed [expr {$packed + $width}]
        break
    }
    lassign [lindex $row $i+1] next_inst next_orient next_target next_width next_pins next_channel
    set gap 0.0
    if {$pins eq "east"} { set gap [expr {$gap + $channel}] }
    if {$next_pins eq "west"} { set gap [expr {$gap + $next_channel}] }
    set gap [expr {max($gap, 2 * $macro_halo)}]
    set packed [expr {$packed + $width + $gap}]
}
if {$packed > $core_w} {
    error "bank row needs $packed um, core is $core_w um wide"
}

# The constant bank weighs ten times a data bank, so that it stays at the
# centre of the lanes and the data banks beside it give way.
set blocks {}
for {set i 0} {$i < $count} {incr i} {
    set weight [expr {[lindex $row $i 0] eq $const_inst ? 10.0 : 1.0}]
    lappend blocks [list [expr {[lindex $row $i 2] - [lindex $offsets $i]}] $weight 1]
    while {[llength $blocks] > 1} {
        lassign [lindex $blocks end] last_value last_weight last_size
        lassign [lindex $blocks end-1] prev_value prev_weight prev_size
        if {$prev_value <= $last_value} break
        set weight [expr {$last_weight + $prev_weight}]
        set value  [expr {($prev_value * $prev_weight + $last_value * $last_weight) / $weight}]
        set blocks [lreplace $blocks end-1 end [list $value $weight [expr {$last_size + $prev_size}]]]
    }
}
set shifts {}
foreach entry $blocks {
    lassign $entry value weight size
    set value [expr {min(max($value, 0.0), $core_w - $packed)}]
    lappend shifts {*}[lrepeat $size $value]
}

# A bank whose back edge lies closer to the core edge than a tapped row
# needs is pushed flush against that edge.
set positions {}
for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {[lindex $shifts $i] + [lindex $offsets $i]}]
}
set edge_room [expr {$row_min_width + $macro_halo}]
lassign [lindex $row 0] inst orient target width pins
if {$pins eq "east" && [lindex $positions 0] < $edge_room} {
    lset positions 0 0.0
}
lassign [lindex $row end] inst orient target width pins
if {$pins eq "west" && $core_w - [lindex $positions end] - $width < $edge_room} {
    lset positions end [expr {$core_w - $width}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
puts "Bank row"

# The bank pins sit on M4, so each bank's origin goes on an M4 track (a
# few nm below the core top); off the tracks the router reaches no pin.
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row $i] inst orient target width pins
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_x + round([lindex $positions $i] / $site_width) * $site_width}]
    if {$i == $count - 1 && [lindex $positions $i] == $core_w - $width} {
        set x [expr {$core_x + $core_w - $width}]
    }
    set y [expr {floor(($core_y + $core_h - $height) / $pin_pitch + 1e-6) * $pin_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-3s x %8.3f y %8.3f  pins %s" [$inst getName] $orient $x $y $pins]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Global placement keeps the channels beside pin edges, and a strip below
# their mouths, free for pin escape. They are soft, so that hold buffers for
# the bank inputs can still be legalized there later.
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
set insts [lmap entry $row {lindex $entry 0}]
for {set i 0} {$i < $count} {incr i} {
    set box [[lindex $insts $i] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu) - $hold_room - $macro_halo}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set pins [lindex $row $i 4]
    if {$pins eq "east"} {
        set left $x1
        set right [expr {$i < $count - 1 ? [[[lindex $insts $i+1] getBBox] xMin] / double($dbu) : $core_x + $core_w}]
    } else {
        set right $x0
        set left [expr {$i > 0 ? [[[lindex $insts $i-1] getBBox] xMax] / double($dbu) : $core_x}]
    }
    soft_blockage $left $y0 $right $y1
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Row pieces too short for a tap are dropped, so no cell can land untapped
# beside a bank.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db  $build_dir/2_2_macros.odb
write_def $build_dir/2_2_macros.def
