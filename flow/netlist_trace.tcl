# ============================================================================
# netlist_trace.tcl  drivers through buffers, inverters and clock gates
# ============================================================================

# Returns {port NAME}, {inst INST} or {none}: the source of an input pin,
# looking through buffers and inverters, and through clock gates on clocks.
proc trace_back {iterm {through_gates 0}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return none
}
