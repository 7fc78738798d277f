# ============================================================================
# views.tcl  hand-off views of the final layout, one corner a session
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set tag    [dict get {slow SS fast FF} $corner]
set views  $build_dir/views
file mkdir $views

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# A session with several corners gives every timing model the slow
# clock-to-output, so each corner is written from a session of its own.
foreach vt {LVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SEQ_@_#_nldm_220123.lib SIMPLE_@_#_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock ports into every
# arc, so the model is written from a copy of the constraints without it. The
# parent level applies its own drivers.
set source [open $func_sdc]
set text [read $source]
close $source
set model_sdc $views/${design}_model.sdc
set copy [open $model_sdc w]
foreach line [split $text "\n"] {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $copy $line
}
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The abstract, netlist, constraints and pin order come with the slow corner.
if {$corner eq "slow"} {
    # ----------------------------------------------------------------------------
    # Abstract, netlist and constraints
    # ----------------------------------------------------------------------------
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $func_sdc $views/$design.sdc

    # ----------------------------------------------------------------------------
    # Pin order
    # ----------------------------------------------------------------------------
    # Read from the final database: pins by edge, in order along it.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list \
                    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                set along [expr {$edge in {south north} ? $x : $y}]
                lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
                break
            }
        }
    }
    set file [open $views/$design.pin_order w]
    puts $file "# edge index port layer x_um y_um"
    foreach edge {south west north east} {
        set index 0
        foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $entry edge along name layer x y
            puts $file [format "%-6s %4d %-24s %-4s %9.3f %9.3f" $edge $index $name $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr index
        }
    }
    close $file
}
