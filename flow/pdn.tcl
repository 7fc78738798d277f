# ============================================================================
# pdn.tcl  power grid from rails to the bump mesh
# ============================================================================

set previous_stage 2_3_pins
source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------
# The banks' supply pins run along M4; M5 straps over each bank join them to
# the core's M6 straps.
define_pdn_grid -name banks -macro -cells [list $data_bank $const_bank] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width [dict get $m5_strap width] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

source tools/pdn_check.tcl

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
source flow/bumps.tcl

write_db  $build_dir/2_4_pdn.odb
write_def $build_dir/2_4_pdn.def
