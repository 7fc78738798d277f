# ============================================================================
# spares.tcl  spare cell clusters for changes in metal alone
# ============================================================================

set previous_stage 3_3_scan_stitch
source flow/open.tcl
source flow/netlist_trace.tcl

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# One cluster at the centre of each cell of a grid over the core. A site on
# a macro or its halo moves south to just below it, toward the logic, when
# that is within reach, and is dropped otherwise or where a cluster already
# stands within half a grid cell. Clusters in the channels of the macro row
# serve the bank input registers there with gates alone: the banks' clock
# buffers take their feed from the nearest tree nets, and spare flops in the
# channels pulled the banks' clock late in the first base of release 1.2.
set core   [$block getCoreArea]
set core_x [list [um [$core xMin]] [um [$core xMax]]]
set core_y [list [um [$core yMin]] [um [$core yMax]]]
set columns [expr {int(ceil(([lindex $core_x 1] - [lindex $core_x 0]) / $spare_pitch))}]
set rows    [expr {int(ceil(([lindex $core_y 1] - [lindex $core_y 0]) / $spare_pitch))}]
set step_x  [expr {([lindex $core_x 1] - [lindex $core_x 0]) / $columns}]
set step_y  [expr {([lindex $core_y 1] - [lindex $core_y 0]) / $rows}]

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

set macro_row [lindex $core_y 1]
foreach box $keepouts {
    set macro_row [expr {min($macro_row, [lindex $box 1] + $macro_halo)}]
}

proc blocked {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# With spare_need_row set, a site must lie on a row: in narrow channels the
# rows stop short, and a cluster there would be legalized onto its neighbour.
proc off_rows {x y} {
    global spare_need_row dbu
    if {!$spare_need_row} { return 0 }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Register domains
# ----------------------------------------------------------------------------
# A cluster's first flop joins the clock that most registers within reach of
# the site use, so that a used flop is already on its domain's tree. The
# second joins the other clock where that has spare_minority registers
# within reach, as along the fabric registers, and else the same one.
set clock_ports {clk_core clk_fabric}
set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [regexp {^ICG} [[$inst getMaster] getName]]} continue
    set source [trace_back $clock_pin 1]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ni $clock_ports} continue
    lappend registers [list {*}[centre $inst] [lindex $source 1]]
}
puts "Registers by clock: [llength $registers]"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set db [ord::get_db]
set tie_low_master [$db findMaster $spare_tie_low]
set sites {}
set clusters 0
set cells 0
set area 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[lindex $core_x 0] + ($column + 0.5) * $step_x}]
        set y [expr {[lindex $core_y 0] + ($row + 0.5) * $step_y}]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && $y - $y0 + 1 <= $spare_reach} {
                set y [expr {$y0 - 1}]
            }
        }
        set near 0
        foreach placed $sites {
            if {abs([lindex $placed 0] - $x) + abs([lindex $placed 1] - $y) < $spare_pitch / 2} { set near 1 }
        }
        if {$near || [blocked $x $y] || [off_rows $x $y]} {
            puts [format "Spare site c%02d r%02d at %.1f %.1f, on a macro, off the rows or next to another cluster: skipped" \
                $column $row $x $y]
            continue
        }
        lappend sites [list $x $y]
        set prefix [format "spare_c%02d_r%02d" $column $row]

        set votes {clk_core 0 clk_fabric 0}
        foreach register $registers {
            lassign $register rx ry clock
            if {abs($rx - $x) + abs($ry - $y) <= $spare_reach} { dict incr votes $clock }
        }
        set major [expr {[dict get $votes clk_fabric] > [dict get $votes clk_core] ? "clk_fabric" : "clk_core"}]
        set minor [expr {$major eq "clk_core" ? "clk_fabric" : "clk_core"}]
        set flop_clocks [list flop_0 $major flop_1 [expr {[dict get $votes $minor] >= $spare_minority ? $minor : $major}]]

        # Tie cell first, then the cells in a row from the site leftwards
        set tie [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low]
        set tie_net [odb::dbNet_create $block ${prefix}_zero]
        [$tie findITerm L] connect $tie_net
        set members [list $tie]
        foreach {kind master} $spare_mix {
            if {$y > $macro_row && [string match flop_* $kind]} continue
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [[$block findBTerm [dict get $flop_clocks $kind]] getNet]
                } else {
                    $iterm connect $tie_net
                }
            }
        }

        # Two rows of cells centred on the site
        set row_y   [expr {round(($y - [lindex $core_y 0]) / $row_height) * $row_height + [lindex $core_y 0]}]
        set half    [expr {([llength $members] + 1) / 2}]
        set index   0
        foreach offset {0 1} {
            set row_members [lrange $members [expr {$offset * $half}] [expr {$offset * $half + $half - 1}]]
            set width 0.0
            foreach inst $row_members {
                set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
            }
            set place_x [expr {round(($x - $width / 2 - [lindex $core_x 0]) / $site_width) * $site_width + [lindex $core_x 0]}]
            foreach inst $row_members {
                $inst setLocation [expr {round($place_x * $dbu)}] [expr {round(($row_y + $offset * $row_height) * $dbu)}]
                $inst setPlacementStatus PLACED
                set place_x [expr {$place_x + [um [[$inst getMaster] getWidth]]}]
                set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
                incr cells
            }
        }

        # The flops stay free for the tree builder, the rest may not be
        # resized or removed by repair.
        foreach inst $members {
            if {[$inst findITerm CLK] ne "NULL"} continue
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
        puts [format "Spare cluster %s at %6.1f %6.1f, flops on %s" $prefix $x $y \
            [expr {$y < $macro_row ? [join [dict values $flop_clocks] " and "] : "none in the macro row"}]]
        incr clusters
    }
}
global_connect

puts [format "Spare clusters: %d, cells %d, area %.1f um2" $clusters $cells $area]

write_db  $build_dir/3_4_spares.odb
write_def $build_dir/3_4_spares.def
