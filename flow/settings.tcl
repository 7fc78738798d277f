# ============================================================================
# settings.tcl  flow settings by stage
# ============================================================================

set design        weisshorn_rns
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set lanes         [expr {[info exists ::env(LANES)] ? $::env(LANES) : 6}]
set threads       8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_64x256.lef]
# Cell views of one corner (SS, TT or FF), LVT and SLVT
proc corner_libraries {tag} {
    global lib_dir
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                       SEQ_@_#_nldm_220123.lib SIMPLE_@_#_nldm_211120.lib.gz} {
            lappend libs $lib_dir/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
        }
    }
    return $libs
}
set slow_libs     [corner_libraries SS]
set macro_libs    [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]
set func_sdc      constraints/func.sdc
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set start_util    0.46
# Core width and height in um once the outline is frozen; empty to size it
# from the synthesized area.
set core_size     {216.486 135.270}
set max_placed_util 0.60
set aspect        1.6
set core_margin   2.16
set signal_layers M2-M7

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------
set data_bank     fakeram_256x64
set const_bank    fakeram7_64x256
set macro_halo    4.0
set data_channel  8.0
set const_channel 16.0
set hold_room     8.0
# Highest cell density, in percent, that the timing-driven placement leaves in
# the top trunk_height um of the lane regions, under the constant bank and one
# lane column either side, where the crossbar's trunk runs; empty for no cap
set trunk_density {}
set trunk_height  12.0
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set row_min_width 14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set south_layer   M5
set west_layer    M4
set unused_pitch  0.144
set west_pitch    0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width    0.018
set m5_strap      {width 0.120 pitch 2.16  offset 1.50}
set m6_strap      {width 0.288 pitch 4.32  offset 1.504}
set m7_strap      {width 0.544 pitch 8.64  offset 3.0}
set m8_strap      {width 1.600 pitch 8.00  offset 2.0}
set m9_strap      {width 1.600 pitch 8.00  offset 2.0}
set m6_m7_cut     0.078
set m8_m9_cut     0.114
set bump_pitch    50.0
set bump_offset   25.0
set bump_pad      16.0

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density 0.62
# Lane regions for the first placement: membership is carried across nets of
# up to lane_net_pins pins, and the regions leave a band of lane_south_band um
# above the south edge to the result packer.
set lane_net_pins   6
set lane_south_band 8.0
set scan_chains   8
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                   DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_cell   DLLx1_ASAP7_75t_L
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?\$}
set scan_buffer   BUFx2_ASAP7_75t_L
set slvt_limit    0.28

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The banks get a branch of their own from the clock pin, delayed to
# bank_clock_lead ahead of the registers' mean arrival at bank_clock_corner,
# where the bank inputs' hold binds: the fakeram view asks for 55 ps with its
# derate and the uncertainty adds 10 ps (specification, section 14.5). A feed
# runs from the pin to a hub below the middle of the bank row, and two spines
# along the row carry the clock to each bank's gate, sized to bank_gate_cell
# and placed below its bank (specification, section 16.3).
set bank_clock_lead    45.0
set bank_clock_corner  fast
set bank_gate_cell     ICGx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A cluster at the centre of every grid cell of spare_pitch um, so that no
# register is more than about 14 um from one. ASAP7 has no two-input mux
# cell: AOI22 with an inverter forms one.
set spare_pitch   20.0
set spare_reach   15.0
set spare_minority 8
set spare_need_row 0
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_mix     {flop_0  SDFHx1_ASAP7_75t_L  flop_1 SDFHx1_ASAP7_75t_L
                   inv_0   INVx2_ASAP7_75t_L   inv_1  INVx2_ASAP7_75t_L   inv_2 INVx2_ASAP7_75t_L
                   nand2   NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_L  nor2_1 NOR2x1_ASAP7_75t_L
                   aoi21   AOI21x1_ASAP7_75t_L oai21  OAI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
                   xor2    XOR2x2_ASAP7_75t_L  buffer BUFx2_ASAP7_75t_L   tie_high TIEHIx1_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Hold at FF that the routed round keeps in hand. A routed layout below it is
# repaired, and every end below it is brought up to it, so a wide margin buys
# buffers for ends that met hold already (763 for two misses at 10 ps).
set eco_hold_margin 5

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative's own settings replace the values above.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/$::env(FLOW_VARIANT).tcl
}
