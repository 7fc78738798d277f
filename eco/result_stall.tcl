# ============================================================================
# result_stall.tcl  STATUS bit 5 from spare cells, metal alone
# ============================================================================

source flow/settings.tcl
set base_build    $::env(BASE_BUILD)
set change_layers M2-M4
file mkdir $build_dir $build_dir/final $build_dir/reports
file copy -force $base_build/6_final.odb $build_dir/5_base.odb
set ::clock_tree_built 1
set previous_stage 5_base
source flow/corners.tcl
source flow/netlist_trace.tcl

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# The cell that drives a net, through the buffers that repair added
proc driver {net {through_buffers 1}} {
    while 1 {
        set found ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set found [$iterm getInst] }
        }
        if {$found eq ""} { error "net [$net getName] has no driving cell" }
        if {!$through_buffers || ![regexp {^BUF} [[$found getMaster] getName]]} { return $found }
        set net [pin_net $found A]
    }
}

proc expect_master {inst pattern} {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
        error "[$inst getName] is [[$inst getMaster] getName], not $pattern: the base differs from the one this change was written for"
    }
    return $inst
}

# Gates in the fan-in of a net, to a depth, not through registers
proc fanin_gates {net depth} {
    set gates {}
    if {$depth == 0} { return $gates }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} continue
        lappend gates $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend gates {*}[fanin_gates [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $gates]
}

# Registers and ports that a net reads, to a depth
proc fanin_sources {net depth} {
    set sources {}
    foreach bterm [$net getBTerms] { lappend sources [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend sources [string map {\\ {}} [$inst getName]]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sources {*}[fanin_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $sources]
}

# A net with the buffers that repair put after it taken off
proc unbuffered {net} {
    while {![llength [$net getBTerms]]} {
        set inst [driver $net 0]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set net [pin_net $inst A]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Signals of the base
# ----------------------------------------------------------------------------
# Each is found from registers and ports by what the logic must contain, not
# by the gate names that synthesis gave it, since the grades' netlists differ.

# Write of STATUS: drop_core_q is cleared where write_now, STATUS and
# write_data[2] meet in one AND gate. Its other inputs give write_now & STATUS.
set drop_d [pin_net [inst_of {u_regs.drop_core_q$_DFFE_PP_}] D]
set write_terms {}
foreach gate [fanin_gates $drop_d 4] {
    if {![regexp {^AND[3-5]x} [[$gate getMaster] getName]]} continue
    set terms {}
    set data_pins 0
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set sources [fanin_sources [$input getNet] 4]
        if {{s_axil_wdata[2]} in $sources && {u_regs.w_data_q[2]$_DFFE_PP_} in $sources} {
            incr data_pins
        } else {
            lappend terms [$input getNet]
        }
    }
    if {$data_pins == 1} {
        set write_terms $terms
        break
    }
}
if {![llength $write_terms]} { error "no AND of write_data[2] in the clear of drop_core_q" }
puts "Write of STATUS: [llength $write_terms] terms of [$gate getName] ([[$gate getMaster] getName])"

# write_data[5] with the fabric reset low, the D input of staging byte 0 bit 5
set write_bit5 [pin_net [inst_of {u_regs.g_slot[0].g_byte[0].byte_value[5]$_DFF_P_}] D]

# Read of STATUS: bit 4 loads busy_seen through an OR term of an OAI gate,
# whose other input is high for every address but STATUS.
set busy_seen_n [pin_net [inst_of {u_regs.u_sync_status.q[2]$_DFF_P_}] QN]
set not_status ""
foreach gate [fanin_gates [pin_net [inst_of {u_regs.r_data_q[4]$_DFFE_PP_}] D] 2] {
    if {![regexp {^OAI2[12]x} [[$gate getMaster] getName]]} continue
    foreach {pin partner} {A1 A2 A2 A1} {
        if {[unbuffered [pin_net $gate $pin]] eq $busy_seen_n} { set not_status [pin_net $gate $partner] }
    }
}
if {$not_status eq ""} { error "no STATUS decode beside busy_seen in r_data_q[4]" }
set read_bit5   [inst_of {u_regs.r_data_q[5]$_DFFE_PP_}]
set read_bit5_d [pin_net $read_bit5 D]

# Read strobe: the NAND of ARVALID and ARREADY, where synthesis made one
set arvalid [pin_net [inst_of port_buffer_s_axil_arvalid] Y]
set arready [unbuffered [pin_net [inst_of port_buffer_s_axil_arready] A]]
set read_take_n ""
foreach iterm [$arvalid getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^NAND2x} [[$gate getMaster] getName]]} continue
    foreach pin {A B} {
        if {[unbuffered [pin_net $gate $pin]] eq $arready} { set read_take_n [pin_net $gate Y] }
    }
}

# Result handshake, inside the port buffers
set result_valid [pin_net [inst_of port_buffer_result_valid] A]
set result_ready [pin_net [inst_of port_buffer_result_ready] Y]

# The reset copies' synchronizer outputs, low in reset, and test_mode. Each
# copy is rst = !rst_n_sync & !test_mode, rebuilt from spares where needed.
set test_mode [pin_net [inst_of port_buffer_test_mode] Y]
foreach {name copy} {fabric u_reset_fabric core u_reset_core fabric_core u_reset_fabric_core} {
    set in_reset($name) [pin_net [inst_of "$copy.u_sync.q\$_DFF_P_"] QN]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d+_r\d+_(\w+?)(_\d+)?$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_of {flop} {
    set source [trace_back [$flop findITerm CLK] 1]
    return [lindex $source 1]
}

# The nearest unused spare of a kind to a cell of the base, for a flop on
# the given clock
set used {}
proc take {kind near {clock ""}} {
    global spares used
    lassign [centre [inst_of $near]] x y
    set best ""
    set best_distance inf
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used [$inst getName]]} continue
        if {$clock ne "" && [clock_of $inst] ne $clock} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare $kind left near $near" }
    dict set used [$best getName] $kind
    return $best
}

# Nets whose pins change, routed again after the edits
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco_$name]
    touch $net
    return $net
}

# place: a spare cell for a role, with its inputs on the given nets and its
# output on the net given, or else on a new net named after the role, which
# it returns
set roles {}
proc place {role kind near inputs {clock ""} {output_net ""}} {
    global roles
    set inst [take $kind $near $clock]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        touch $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        touch $net
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]
    set net [expr {$output_net eq "" ? [new_net $role] : $output_net}]
    touch $net
    [$inst findITerm $output] connect $net
    $inst setDoNotTouch $held
    lassign [centre $inst] x y
    lappend roles [list $role [$inst getName] [[$inst getMaster] getName] $x $y]
    return $net
}

# AND of several nets from spare NAND2, NOR2 and INV cells, near a cell of
# the base. Returns the positive output net.
proc and_net {role near nets} {
    set items [lmap net $nets {list $net 1}]
    set count 0
    while {[llength $items] > 1} {
        set positive [lsearch -all -index 1 $items 1]
        set negative [lsearch -all -index 1 $items 0]
        if {[llength $positive] >= 2} {
            lassign $positive first second
            set kind nand2
            set polarity 0
        } elseif {[llength $negative] >= 2} {
            lassign $negative first second
            set kind nor2
            set polarity 1
        } else {
            set first [lindex $negative 0]
            set net [place ${role}_[incr count] inv $near [list A [lindex $items $first 0]]]
            lset items $first [list $net 1]
            continue
        }
        set net [place ${role}_[incr count] $kind $near [list A [lindex $items $first 0] B [lindex $items $second 0]]]
        set items [lreplace $items $second $second]
        set items [lreplace $items $first $first [list $net $polarity]]
    }
    lassign [lindex $items 0] net polarity
    if {!$polarity} { set net [place ${role}_[incr count] inv $near [list A $net]] }
    return $net
}

# A reset copy's active-high reset, !rst_n_sync & !test_mode, and its
# complement's first input: in_reset inverted
proc reset_high {role near in_reset} {
    global test_mode
    set out_of_reset [place ${role}_n inv $near [list A $in_reset]]
    return [place $role nor2 $near [list A $out_of_reset B $test_mode]]
}

# Guides of the new routes (see Routing below)
set_routing_layers -signal $change_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Fabric domain: clear toggle
# ----------------------------------------------------------------------------
# stall_clear_q toggles on each accepted write of STATUS with bit 5 set and
# is cleared by the fabric reset. Its D net is made first, since the gate
# that drives it reads the flop.
set near_write {u_regs.drop_core_q$_DFFE_PP_}
set toggle_d   [new_net toggle_d]
set toggle_n   [place toggle_q    flop $near_write [list D $toggle_d] clk_fabric]
set write_one  [and_net write_status $near_write [concat $write_terms [list $write_bit5]]]
set toggle_eq  [place toggle_same xor2 $near_write [list A $toggle_n B $write_one]]
set rst_fabric [reset_high fabric_reset $near_write $in_reset(fabric)]
place toggle_next nor2 $near_write [list A $rst_fabric B $toggle_eq] "" $toggle_d

# ----------------------------------------------------------------------------
# Core domain: clear synchronizer and flag
# ----------------------------------------------------------------------------
# Each QN is inverted into the next stage, as in the base's synchronizers.
# The toggle and the first stage's output also pass a spare buffer each, for
# hold at FF: between flops on different leaves of the tree, and in the test
# modes, where one tester clock times the toggle into the core.
set near_sync  {u_cmd_core.u_sync_req.q$_DFF_P_}
set toggle_l   [place toggle_late  buffer $near_sync [list A $toggle_n]]
set clear_1d   [place clear_1_d    inv    $near_sync [list A $toggle_l]]
set clear_1n   [place clear_1_q    flop   $near_sync [list D $clear_1d] clk_core]
set clear_1l   [place clear_1_late buffer $near_sync [list A $clear_1n]]
set clear_2d   [place clear_2_d    inv    $near_sync [list A $clear_1l]]
set clear_2n   [place clear_2_q    flop   $near_sync [list D $clear_2d] clk_core]

# The core copy of the fabric reset masks the edge and holds clear_last at
# 0, since the reset returns the toggle to 0. clear_last = seen & !reset,
# clear_n = !(edge & (rst_n_sync | test_mode)).
set fabric_run [place fabric_run   inv    $near_sync [list A $in_reset(fabric_core)]]
set fabric_rst [place fabric_core_reset nor2 $near_sync [list A $fabric_run B $test_mode]]
set clear_ld   [place clear_last_d nor2   $near_sync [list A $clear_2n B $fabric_rst]]
set clear_ln   [place clear_last_q flop   $near_sync [list D $clear_ld] clk_core]
set clear_edge [place clear_edge   xor2   $near_sync [list A $clear_2n B $clear_ln]]
set clear_n    [place clear_n      oai21  $near_sync [list A1 $fabric_run A2 $test_mode B $clear_edge]]

# result_stall_q: set by a beat offered and not taken, which wins over a
# clear in the same cycle, and cleared by the core reset. The ready port
# reaches it through two spare buffers, for hold at FF: the port's input
# delay has no clock latency to match the flop's, and one buffer left 9.5 ps
# in the 1.25 GHz grade.
set near_port  port_buffer_result_ready
set stall_d    [new_net stall_d]
set stall_n    [place stall_q      flop   $near_port [list D $stall_d] clk_core]
set ready_late [place ready_late   buffer $near_port [list A $result_ready]]
set ready_held [place ready_held   buffer $near_port [list A $ready_late]]
set ready_n    [place ready_n      inv    $near_port [list A $ready_held]]
set stall      [place stall_flag   inv    $near_port [list A $stall_n]]
set keep_n     [place stall_keep_n aoi22  $near_port [list A1 $result_valid A2 $ready_n B1 $stall B2 $clear_n]]
set rst_core   [reset_high core_reset $near_port $in_reset(core)]
place stall_next nor2 $near_port [list A $rst_core B $keep_n] "" $stall_d

# ----------------------------------------------------------------------------
# Fabric domain: flag synchronizer and STATUS read
# ----------------------------------------------------------------------------
set near_status {u_regs.u_sync_status.q[2]$_DFF_P_}
set seen_1d    [place seen_1_d     inv    $near_status [list A $stall_n]]
set seen_1n    [place seen_1_q     flop   $near_status [list D $seen_1d] clk_fabric]
set seen_2d    [place seen_2_d     inv    $near_status [list A $seen_1n]]
set seen_n     [place seen_2_q     flop   $near_status [list D $seen_2d] clk_fabric]

# r_data_q[5] keeps its old input and ORs in the flag on a read of STATUS:
# D = old | (seen & STATUS & ARVALID & ARREADY). ARREADY is low in a fabric
# reset, so the strobe needs no reset term.
set near_read  {u_regs.r_data_q[5]$_DFFE_PP_}
if {$read_take_n eq ""} {
    set read_take_n [place read_take_n nand2 $near_read [list A $arvalid B $arready]]
}
set read_take  [place read_take    inv    $near_read [list A $read_take_n]]
set read_seen  [place read_seen    nor2   $near_read [list A $seen_n B $not_status]]
touch $read_bit5_d
[$read_bit5 findITerm D] disconnect
set read_new_n [place read_bit5_n  aoi21  $near_read [list A1 $read_seen A2 $read_take B $read_bit5_d]]
set read_new   [place read_bit5    inv    $near_read [list A $read_new_n]]
[$read_bit5 findITerm D] connect $read_new

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires: the new nets, the tie
# nets of the spares taken, and the base nets that gained a load.
puts "Spares taken:"
foreach role $roles {
    puts [format "  %-14s %-28s %-22s %8.2f %8.2f" [lindex $role 0] [lindex $role 1] [lindex $role 2] \
        [expr {[lindex $role 3] / double($dbu)}] [expr {[lindex $role 4] / double($dbu)}]]
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Nets routed again: [dict size $touched]"
# The new routes are guided on M2 to M4, but the detailed router does not
# hold them there, and the base nets that gained a pin are routed again over
# their whole length, so the change uses M1 to M7. The detailed router keeps
# the base's layer range: a lower top layer makes it treat the upper wiring
# as faults and reroute thousands of nets.
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/change_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Layers and vias of the new wiring. The decoder's codes: 0 to 3 start or
# continue a path on a layer, 6 and 7 are vias, 12 ends the wire.
set layers {}
set base_layers {}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set net_layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        if {$op <= 3} {
            dict incr net_layers [[$decoder getLayer] getName]
        } elseif {$op == 6} {
            foreach layer {getBottomLayer getTopLayer} { dict incr net_layers [[[$decoder getVia] $layer] getName] }
        } elseif {$op == 7} {
            set via [$decoder getTechVia]
            foreach layer {getBottomLayer getTopLayer} { dict incr net_layers [[$via $layer] getName] }
        }
    }
    set kind [expr {[string match eco_* [$net getName]] ? "new" : ([string match spare_* [$net getName]] ? "tie" : "base")}]
    foreach layer [dict keys $net_layers] { dict lappend layers $kind $layer }
    puts [format "  %-5s %-40s %s" $kind [$net getName] [lsort [dict keys $net_layers]]]
}
dict for {kind names} $layers {
    puts "Layers of the rerouted $kind nets: [lsort -unique $names]"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db  $build_dir/6_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
write_verilog -include_pwr_gnd $build_dir/final/${design}_power.v

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage "metal change"
foreach role $roles {
    set name [lindex $role 1]
    if {![regexp {flop} $name]} continue
    foreach {corner kind} {slow max fast min} {
        set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay $kind -scene $corner] 0]
        if {$path eq ""} continue
        puts [format "  %-14s %-26s %s slack %7.1f ps" [lindex $role 0] $name $kind [get_property $path slack]]
    }
}
file delete $build_dir/5_base.odb
