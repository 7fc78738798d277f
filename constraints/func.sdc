# ============================================================================
# func.sdc  functional mode constraints
# ============================================================================
# Times in ps, loads in fF.

# The 1.25 GHz grade gives its core period in CORE_PERIOD_PS. The stream
# budgets are 40% of the core period and the idle scan ports get half of
# their clock's period.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 943
}
set fabric_period 1887
set stream_budget [expr {int(0.4 * $core_period)}]
set axil_budget   943

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Tree transition target at every corner
set_max_transition 70 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both memory views are typical only, so they take twice the derate. Their
# setup and hold checks grow by it on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift off, reset synchronizers and clock gates in
# their mission paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {load_valid load_data[*] result_ready}]
set stream_outputs [get_ports {load_ready result_valid result_data[*]}]
set axil_inputs    [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
                               s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
                               s_axil_rready}]
set axil_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                               s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set reset_inputs   [get_ports {rst_core_n rst_fabric_n}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan_in [get_ports {scan_in[7]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $stream_outputs
set_load 8 $axil_outputs
set_load 8 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Stream ports, scratchpad abutted
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0              $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0              $stream_outputs

# AXI4-Lite
set_input_delay  {*}$fabric_outside -max $axil_budget $axil_inputs
set_input_delay  {*}$fabric_outside -min 0            $axil_inputs
set_output_delay {*}$fabric_outside -max $axil_budget $axil_outputs
set_output_delay {*}$fabric_outside -min 0            $axil_outputs

# Scan ports, idle in this mode. Chain 7 starts in the fabric domain and
# every chain ends in the core domain.
set_input_delay  {*}$core_outside   -max [expr {int(0.5 * $core_period)}]   $core_scan_in
set_input_delay  {*}$core_outside   -min 0                                  $core_scan_in
set_input_delay  {*}$fabric_outside -max [expr {int(0.5 * $fabric_period)}] $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0                                  $fabric_scan_in
set_output_delay {*}$core_outside   -max [expr {int(0.5 * $core_period)}]   $scan_outputs
set_output_delay {*}$core_outside   -min 0                                  $scan_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or in data held stable while its request is synchronized, so
# the delay is bounded by one core period and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, see above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each raw reset pin only feeds the first stages of the reset synchronizers in
# both domains, and asserts at any time. Its arrival is bounded by one core
# period; it is given an input delay on its own domain only to be timed.
set_input_delay 0 -clock clk_core   [get_ports rst_core_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from $reset_inputs
