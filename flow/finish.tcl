# ============================================================================
# finish.tcl  fill, final database, DEF and netlist
# ============================================================================

set ::clock_tree_built 1
set previous_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_2_route"}]
source flow/corners.tcl
file mkdir $build_dir/final $build_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells carry metal that can break spacing to the
# routed wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
write_verilog -include_pwr_gnd $build_dir/final/${design}_power.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage "final"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
