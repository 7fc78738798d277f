# ============================================================================
# check_port_skew.tcl  clock skew and insertion delay at port registers
# ============================================================================

source scripts/final_session.tcl

# Each port register must lie within the clock tree's skew bound of the mean
# arrival at every corner. The port budgets count from the mean over all the
# clock's registers, which the constraints' mean_clock_arrival gives, so the
# offsets are taken from that mean and not from the port registers' own.
set bound_ps  20.0

# Registers on the paths of each port, by the port's clock
set registers {}
dict for {port clock} $port_clocks {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set pins [get_fanout -from $object -endpoints_only]
    } else {
        set pins [get_fanin -to $object -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_property $pin instance]
        set master [[[$block findInst [get_full_name $cell]] getMaster] getName]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || ![get_property $clock_pin is_register_clock]} continue
        # A register of another clock is reached over a crossing, not a port budget.
        if {$clock ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} continue
        dict set registers $clock [get_full_name $clock_pin] $clock_pin
    }
}
if {![dict size $registers]} { error "no port registers found" }

# Arrival of the rising edge, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set failures 0
puts [format "Port registers, mode %s, corner %s" $mode $corner]
dict for {clock pins} $registers {
    set bound  $bound_ps
    set times {}
    dict for {name pin} $pins {
        dict set times $name [rise_arrival $pin $clock]
    }
    set values [dict values $times]
    set mean [mean_clock_arrival $clock]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set worst_name ""
    set worst_gap 0.0
    dict for {name time} $times {
        set gap [expr {abs($time - $mean)}]
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_name $name
        }
    }
    puts [format "  %-11s %5d port registers  mean of all registers %6.1f ps  port skew %5.1f ps  farthest %5.1f ps from the mean (bound %4.1f) at %s" \
        $clock [llength $values] $mean $spread $worst_gap $bound $worst_name]
    dict for {name time} $times {
        if {abs($time - $mean) > $bound} {
            puts [format "FAIL %-60s %6.1f ps, %5.1f ps from the mean" $name $time [expr {$time - $mean}]]
            incr failures
        }
    }
}
if {$failures} {
    error "$failures port registers beyond the skew bound"
}
puts "PASS port register skew, mode $mode, corner $corner"
