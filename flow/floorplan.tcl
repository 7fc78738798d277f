# ============================================================================
# floorplan.tcl  outline, rows and tracks from the synthesized area
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds cells and macros at the starting utilization, as a 1.6:1
# rectangle with the long side on the stream edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core_area [expr {($cell_area + $macro_area) / $start_util}]
if {[llength $core_size]} {
    lassign $core_size width height
    set rows  [expr {int(round($height / $row_height))}]
    set sites [expr {int(round($width / $site_width))}]
} else {
    set rows  [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
    set sites [expr {int(ceil($aspect * $rows * $row_height / $site_width))}]
}
set height    [expr {$rows * $row_height}]
set width     [expr {$sites * $site_width}]

puts "Outline derivation"
puts [format "  standard cells     %8d cells  %10.1f um2" $cell_count $cell_area]
puts [format "  macros                             %10.1f um2" $macro_area]
puts [format "  core at %.0f%%                        %10.1f um2" [expr {100 * $start_util}] $core_area]
puts [format "  rows               %8d        height %7.2f um" $rows $height]
puts [format "  sites              %8d        width  %7.2f um" $sites $width]
puts [format "  utilization        %8.1f%%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
source $platform_dir/openRoad/make_tracks.tcl

write_db  $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
