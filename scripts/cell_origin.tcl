# ============================================================================
# cell_origin.tcl  cells added after synthesis, by origin
# ============================================================================

source flow/settings.tcl
set db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
read_db $db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Origin by instance name
# ----------------------------------------------------------------------------
# The router names each cell that it adds after the step that adds it. Cells
# without such a prefix come from synthesis, resized or not.
set origins {
    clkbuf_*            {clock tree}
    clkload*            {clock tree}
    bank_clock_buffer_* {clock tree}
    hold*               {hold repair}
    rebuffer*           {setup repair}
    split*              {setup repair}
    wire*               {electrical repair}
    load_slew*          {electrical repair}
    max_cap*            {electrical repair}
    max_length*         {electrical repair}
    fanout*             {electrical repair}
    port_buffer_*       {port buffers}
    scan_*              {scan}
    lockup*             {scan}
    TAP_*               {taps and end caps}
    PHY_EDGE*           {taps and end caps}
    FILLER*             {fill}
}

proc origin_of {name} {
    foreach {pattern origin} $::origins {
        if {[string match $pattern $name]} { return $origin }
    }
    return synthesis
}

set count {}
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr count macros
        continue
    }
    set origin [origin_of [$inst getName]]
    dict incr count $origin
    if {$origin eq "hold repair"} { dict set hold_buffers [$inst getName] $inst }
}

# ----------------------------------------------------------------------------
# Hold buffers by endpoint class
# ----------------------------------------------------------------------------
# Each chain of hold buffers is followed from its driver to the pins that it
# feeds. A chain counts once, in the first class that one of its ends falls
# in: bank inputs, scan inputs (shift paths), port registers (driven from an
# input port), synchronizer first stages, output ports, other registers. A
# chain that ends on a gate counts as a bank input where the gate's output
# reaches a bank pin within three gates, as through the write-data mux.
proc chain_ends {net seen_name} {
    upvar $seen_name seen
    set ends {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[dict exists $::hold_buffers [$inst getName]]} {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend ends {*}[chain_ends [$out getNet] seen]
            }
        } else {
            lappend ends [list pin $term]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends [list port $bterm]
    }
    return $ends
}

proc reaches_bank {inst depth} {
    if {$depth == 0} { return 0 }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach term [[$out getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master isBlock]} { return 1 }
            if {![$master isSequential] && [reaches_bank [$term getInst] [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

proc chain_root {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} { return [list port [lindex [$net getBTerms] 0]] }
            return [list none {}]
        }
        set up [$driver getInst]
        if {![dict exists $::hold_buffers [$up getName]]} { return [list pin $driver] }
        set inst $up
    }
}

set sync_pattern $sync_first_stage
set classes {}
set class_of {}
dict for {name inst} $hold_buffers {
    if {[dict exists $class_of $name]} continue
    lassign [chain_root $inst] root_kind root
    set root_net [expr {$root_kind eq "pin" ? [$root getNet] : [$root getNet]}]
    set seen {}
    set ends {}
    foreach term [$root_net getITerms] {
        set sink [$term getInst]
        if {[$term isOutputSignal] || ![dict exists $hold_buffers [$sink getName]]} continue
        dict set seen [$sink getName] 1
        lappend ends {*}[chain_ends [[$sink findITerm Y] getNet] seen]
    }

    set from_port [expr {$root_kind eq "port"
        || ($root_kind eq "pin" && [string match port_buffer_* [[$root getInst] getName]])}]
    set kinds {}
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "port"} { lappend kinds output_port; continue }
        set sink   [$object getInst]
        set master [$sink getMaster]
        set pin    [[$object getMTerm] getName]
        if {[$master isBlock]} {
            lappend kinds bank
        } elseif {$pin eq "SI"} {
            lappend kinds scan_input
        } elseif {[regexp $sync_pattern [$sink getName]]} {
            lappend kinds synchronizer
        } elseif {[$master isSequential]} {
            lappend kinds register
        } elseif {[reaches_bank $sink 3]} {
            lappend kinds bank
        } else {
            lappend kinds logic
        }
    }
    if {"bank" in $kinds} {
        set class {bank inputs}
    } elseif {"scan_input" in $kinds} {
        set class {scan inputs (shift paths)}
    } elseif {$from_port} {
        set class {port registers}
    } elseif {"synchronizer" in $kinds} {
        set class {synchronizers}
    } elseif {"output_port" in $kinds} {
        set class {output ports}
    } else {
        set class {other registers}
    }
    foreach buffer [dict keys $seen] {
        dict set class_of $buffer $class
        dict incr classes $class
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Cells by origin in $db"
foreach origin {synthesis {clock tree} {hold repair} {setup repair} {electrical repair} {port buffers} scan
                {taps and end caps} macros fill} {
    set number [expr {[dict exists $count $origin] ? [dict get $count $origin] : 0}]
    puts [format "  %-28s %7d" $origin $number]
}
puts "Hold buffers by endpoint class"
foreach class {{bank inputs} {scan inputs (shift paths)} {port registers} {synchronizers} {output ports}
               {other registers}} {
    set number [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    puts [format "  %-28s %7d" $class $number]
}
set classified [expr {[::tcl::mathop::+ 0 {*}[dict values $classes]]}]
if {$classified != [dict size $hold_buffers]} {
    error "classified $classified of [dict size $hold_buffers] hold buffers"
}
