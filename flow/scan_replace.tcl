# ============================================================================
# scan_replace.tcl  plain flops swapped for their scan twins
# ============================================================================

set previous_stage 2_4_pdn
source flow/open.tcl
source flow/netlist_trace.tcl

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# The two stages of each reset copy stay plain flops. test_mode holds every
# copy deasserted, so their outputs reach no logic in test and scanning them
# would add nothing, while a plain flop keeps the reset pins' fan-out to the
# two synchronizer stages alone.
set reset_ports {rst_core_n rst_fabric_n}
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $scan_flop_map [[$inst getMaster] getName]]} continue
    set source [trace_back [$inst findITerm D]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports} {
        dict set kept [$inst getName] first
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $scan_flop_map [[$inst getMaster] getName]]} continue
    set source [trace_back [$inst findITerm D]]
    if {[lindex $source 0] eq "inst" && [dict exists $kept [[lindex $source 1] getName]]} {
        dict set kept [$inst getName] second
    }
}
puts "Reset synchronizer stages kept plain: [dict size $kept]"
if {[dict size $kept] != 8} {
    error "expected two stages for each of four reset copies, found [dict size $kept]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twins have the same D, CLK and QN, plus SE and SI. SE takes the
# scan enable now; SI is joined when the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master] || [dict exists $kept [$inst getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $master]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "Flops swapped for scan twins: $swapped"
global_connect

write_db  $build_dir/3_1_scan_replace.odb
write_def $build_dir/3_1_scan_replace.def
