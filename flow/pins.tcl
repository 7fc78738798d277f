# ============================================================================
# pins.tcl  port placement from the stream and control rules
# ============================================================================

set previous_stage 2_2_macros
source flow/open.tcl

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set pin_order {}

proc put_pin {name layer x y edge} {
    upvar pin_order pin_order
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend pin_order [list $edge $name $layer $x $y]
}

# ----------------------------------------------------------------------------
# South edge: streams
# ----------------------------------------------------------------------------
# Slots 0 to L-1 take equal shares of the edge, lane 0 at the west, each with
# its load bits and then its result bits. The handshakes sit in a gap at the
# middle, because load_valid and result_ready fan out to every lane and the
# middle halves their longest wire. Slots L to 7 carry no data and are packed
# at the east end.
set unused_bits  [expr {(8 - $lanes) * 64}]
set unused_width [expr {$unused_bits * $unused_pitch}]
set handshakes   {load_valid load_ready result_valid result_ready}
set gap_width    [expr {([llength $handshakes] + 1) * $west_pitch}]
set share        [expr {($core_w - $unused_width - $gap_width) / $lanes}]
set middle       [expr {$lanes / 2}]

set x $core_x
for {set slot 0} {$slot < $lanes} {incr slot} {
    if {$slot == $middle} {
        foreach name $handshakes {
            set x [expr {$x + $west_pitch}]
            put_pin $name $south_layer $x 0 south
        }
        set x [expr {$x + $west_pitch}]
    }
    set pitch [expr {$share / 64}]
    set bits {}
    foreach bus {load_data result_data} {
        for {set bit [expr {32 * $slot}]} {$bit < 32 * $slot + 32} {incr bit} {
            lappend bits "$bus\[$bit\]"
        }
    }
    foreach name $bits {
        put_pin $name $south_layer [expr {$x + $pitch / 2}] 0 south
        set x [expr {$x + $pitch}]
    }
}
set x [expr {$core_x + $core_w - $unused_width}]
for {set slot $lanes} {$slot < 8} {incr slot} {
    foreach bus {load_data result_data} {
        for {set bit [expr {32 * $slot}]} {$bit < 32 * $slot + 32} {incr bit} {
            put_pin "$bus\[$bit\]" $south_layer [expr {$x + $unused_pitch / 2}] 0 south
            set x [expr {$x + $unused_pitch}]
        }
    }
}

# ----------------------------------------------------------------------------
# West edge: control, clocks and scan
# ----------------------------------------------------------------------------
# Pins stay below the bank at the north-west corner. From the top: chain 7
# (it starts in the fabric domain), AXI4-Lite, clocks, resets and test
# controls, then chains 6 to 0 spread over the rest of the edge.
set top [expr {$core_y + $core_h}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < ($core_x + 30.0) * $dbu} {
        set top [expr {min($top, [[$inst getBBox] yMin] / double($dbu) - $macro_halo - 1.0)}]
    }
}
set axil {}
foreach channel {
    {s_axil_awvalid s_axil_awready s_axil_awaddr 12 s_axil_awprot 3}
    {s_axil_wvalid s_axil_wready s_axil_wdata 32 s_axil_wstrb 4}
    {s_axil_bvalid s_axil_bready s_axil_bresp 2}
    {s_axil_arvalid s_axil_arready s_axil_araddr 12 s_axil_arprot 3}
    {s_axil_rvalid s_axil_rready s_axil_rdata 32 s_axil_rresp 2}
} {
    lappend axil [lindex $channel 0] [lindex $channel 1]
    foreach {bus width} [lrange $channel 2 end] {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend axil "$bus\[$bit\]"
        }
    }
}

set y [expr {$top - $west_pitch}]
foreach name [concat {scan_in[7] scan_out[7]} $axil] {
    put_pin $name $west_layer 0 $y west
    set y [expr {$y - $west_pitch}]
}
# Clocks get a wider spacing from their neighbours.
foreach name {clk_fabric rst_fabric_n clk_core rst_core_n test_mode scan_en} {
    set y [expr {$y - ([string match clk_* $name] ? 4 : 1) * $west_pitch}]
    put_pin $name $west_layer 0 $y west
    set y [expr {$y - ([string match clk_* $name] ? 4 : 1) * $west_pitch}]
}
set band [expr {($y - $core_y) / 7}]
for {set chain 6} {$chain >= 0} {incr chain -1} {
    set centre [expr {$core_y + ($chain + 0.5) * $band}]
    put_pin "scan_in\[$chain\]"  $west_layer 0 [expr {$centre + $west_pitch}] west
    put_pin "scan_out\[$chain\]" $west_layer 0 [expr {$centre - $west_pitch}] west
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
set file [open $build_dir/$design.pin_order w]
puts $file "# edge index port layer x_um y_um"
foreach edge {south west} {
    set placed {}
    foreach entry [lsearch -all -inline -index 0 $pin_order $edge] {
        set bterm [$block findBTerm [lindex $entry 1]]
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        lappend placed [list [lindex $entry 1] [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set index 0
    foreach entry [lsort -real -index [expr {$edge eq "south" ? 2 : 3}] $placed] {
        lassign $entry name layer x y
        puts $file [format "%-5s %4d %-20s %s %9.3f %9.3f" $edge $index $name $layer $x $y]
        incr index
    }
}
close $file

write_db  $build_dir/2_3_pins.odb
write_def $build_dir/2_3_pins.def
