# ============================================================================
# synth.tcl  gatesyn synthesis at the slow corner
# ============================================================================
# Words: LANES OUT_DIR SDC RTL_FILES...

lassign $argv lanes out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Base Vt is LVT. SLVT is left to slack-driven repair after placement, where
# its share can be held to the specification's limit.
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Flops without a scan twin are barred, so that every register maps to
# DFFHQN and can be swapped for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
              SDF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top weisshorn_rns -parameter LANES=$lanes {*}$rtl_files
link_design weisshorn_rns
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/weisshorn_rns.v

report_cell_usage -flat
report_design_area
report_checks -path_count 5 -group_path_count 3
report_wns
report_tns
