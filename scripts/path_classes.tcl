# ============================================================================
# path_classes.tcl  setup and hold slack of a stage by path class
# ============================================================================

source flow/settings.tcl
set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set db          $build_dir/$stage.odb
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/classes_$stage.rpt"}]
if {![regexp {^(\d+)_} $stage -> step]} { error "stage $stage does not start with its step number" }
if {![file exists $db]} { error "no database $db" }

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Only the functional mode is loaded, at SS and FF, so that the test modes
# take no part in the slacks.
set corner_libs {slow {} fast {}}
dict for {corner tag} {slow SS fast FF} {
    foreach lib [corner_libraries $tag] {
        read_liberty $lib
        dict lappend corner_libs $corner $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
set_mode func
foreach corner {slow fast} {
    define_scene $corner -mode func -liberty [concat [dict get $corner_libs $corner] $macro_libs]
}

# Parasitics, from the global routes where the database keeps them
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M7
set routed_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set routed_nets 1
        break
    }
}
if {$routed_nets} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read after the parasitics.
set tree_built [expr {$step >= 4}]
set ::clock_tree_built $tree_built
read_sdc -mode func $func_sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

# ----------------------------------------------------------------------------
# Timed endpoints
# ----------------------------------------------------------------------------
# One path per endpoint and path group. An endpoint captured under a
# set_max_delay as well as by its clock comes back once per group, and its
# worst slack counts.
set path_limit 1000000
set setup_slack {}
set hold_slack  {}
set pins        {}
foreach {scene delay slacks} {slow max setup_slack fast min hold_slack} {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -endpoint_path_count 1 -group_path_count $path_limit]
    if {[llength $ends] >= $path_limit} { error "$scene $delay paths reach the query limit of $path_limit" }
    foreach end $ends {
        set name  [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists [set $slacks] $name] || $slack < [dict get [set $slacks] $name]} {
            dict set $slacks $name $slack
        }
        dict set pins $name [get_property $end endpoint]
    }
}
if {![dict size $setup_slack] || ![dict size $hold_slack]} { error "no timed endpoint in mode func of $db" }

# ----------------------------------------------------------------------------
# Endpoints reached from the macros and the input ports
# ----------------------------------------------------------------------------
set macros {}
set macro_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    lappend macro_masters [[$inst getMaster] getName]
}
if {![llength $macros]} { error "no macro in $db" }
set from_macro {}
foreach end [find_timing_paths -from [get_cells $macros] -scenes {slow fast} -path_delay min_max -endpoint_path_count 1 \
                 -group_path_count $path_limit] {
    dict set from_macro [get_full_name [get_property $end endpoint]] 1
}
set from_port {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -scenes {slow fast} -path_delay min_max -endpoint_path_count 1 \
                 -group_path_count $path_limit] {
    dict set from_port [get_full_name [get_property $end endpoint]] 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Classes are taken in this order. An endpoint goes to memory when any of
# its paths starts or ends at a bank, and to ports when one starts or ends at
# a port. The crossbar ends at the lanes' operand registers. Reduction holds
# each lane's two Montgomery reductions with the modulus digits and the
# exchange register of their RTL sections, and accumulate the lane's other
# registers (multiplier and its operands, accumulator, alpha term, resolve
# and local controls). Control holds the sequencer, register file, unpacker,
# packer, command crossing, reset synchronizers and the scan lockup latch.
# Scan inputs are timed in this mode and count with their register.
set classes         {memory ports crossbar correction reduction accumulate control}
set lane_pattern    {^u_engine\.u_lane\\?\[\d+\\?\]\.([A-Za-z0-9_]+)}
set reduction_parts {u_scale_reduce u_q_digits q_final exchange u_result_reduce u_p_digits p_final}
set control_pattern {^(u_engine|u_regs|u_cmd_core|u_unpacker|u_packer|u_reset_[a-z_]+)\.|^scan_lockup_\d+/}

set class_of {}
set unclassified {}
foreach name [lsort [dict keys $pins]] {
    set pin [dict get $pins $name]
    set is_port [get_property $pin is_port]
    set lane_part ""
    regexp $lane_pattern $name -> lane_part
    if {[dict exists $from_macro $name] || (!$is_port && [get_property [get_property $pin instance] ref_name] in $macro_masters)} {
        set class memory
    } elseif {$is_port || [dict exists $from_port $name]} {
        set class ports
    } elseif {$lane_part eq "operand"} {
        set class crossbar
    } elseif {[regexp {^u_engine\.u_correction\.} $name]} {
        set class correction
    } elseif {$lane_part in $reduction_parts} {
        set class reduction
    } elseif {$lane_part ne ""} {
        set class accumulate
    } elseif {[regexp $control_pattern $name]} {
        set class control
    } else {
        lappend unclassified $name
        continue
    }
    dict lappend class_of $class $name
}
if {[llength $unclassified]} {
    error "[llength $unclassified] endpoints fall in no class, first [lindex $unclassified 0]"
}
foreach class $classes {
    if {![dict exists $class_of $class]} { error "class $class matches no endpoint" }
}

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------
set worst_setup [tcl::mathfunc::min {*}[dict values $setup_slack]]
set near_margin 100.0
dict set class_of all [dict keys $pins]
set rows {}
foreach class [concat $classes all] {
    set setup ""
    set hold  ""
    set near  0
    foreach name [dict get $class_of $class] {
        if {[dict exists $setup_slack $name]} {
            set slack [dict get $setup_slack $name]
            if {$setup eq "" || $slack < $setup} {
                set setup $slack
                set setup_end $name
            }
            if {$slack <= $worst_setup + $near_margin} { incr near }
        }
        if {[dict exists $hold_slack $name]} {
            set slack [dict get $hold_slack $name]
            if {$hold eq "" || $slack < $hold} { set hold $slack }
        }
    }
    if {$setup eq "" || $hold eq ""} { error "class $class has no setup or no hold check at its endpoints" }
    lappend rows [list $class [llength [dict get $class_of $class]] $setup $near $hold $setup_end]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Logic cells are core cells without taps and fill, as the flow's SLVT limit
# counts them, and hold repair names each buffer that it adds hold*. Fill is
# left out of the total so that it can be followed from stage to stage.
set logic 0
set slvt  0
set hold_buffers 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr total
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [format "Path classes of %s in %s, mode func, clk_core %.0f ps" $stage $build_dir \
    [get_property [get_clocks clk_core] period]]
puts $file ""
puts $file [format "%-11s %9s %9s %9s %9s  %s" class endpoints "setup SS" "near WNS" "hold FF" "worst setup endpoint"]
foreach row $rows {
    if {[lindex $row 0] eq "all"} { puts $file "" }
    puts $file [format "%-11s %9d %9.1f %9d %9.1f  %s" {*}$row]
}
puts $file ""
puts $file [format "Slack in ps. Near WNS counts the endpoints within %.0f ps of the worst setup slack." $near_margin]
puts $file "Clocks $clocks, parasitics estimated from $parasitics."
puts $file [format "%-14s %7d of %d logic cells (%.1f%%)" "SLVT cells" $slvt $logic [expr {100.0 * $slvt / $logic}]]
puts $file [format "%-14s %7d" "Hold buffers" $hold_buffers]
puts $file [format "%-14s %7d without fill" "Total cells" $total]
close $file
puts -nonewline [read [open $report_file]]
