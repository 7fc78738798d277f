# ============================================================================
# tester.sdc  clocks and ports at the tester, shift and capture
# ============================================================================
# Times in ps, loads in fF. Read by shift.sdc and capture.sdc, which set the
# mode pins.

set tester_period 10000
set port_budget  4000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clocks with one waveform in shift and in capture, so
# they are timed as synchronous. Chain 7 crosses from the fabric clock to the
# core clock through a lockup latch.
create_clock -name clk_core   -period $tester_period [get_ports clk_core]
create_clock -name clk_fabric -period $tester_period [get_ports clk_fabric]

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
# Port electrical
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {load_valid load_data[*] result_ready}]
set stream_outputs [get_ports {load_ready result_valid result_data[*]}]
set axil_inputs    [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
                               s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
                               s_axil_rready}]
set axil_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                               s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $stream_outputs
set_load 8 $axil_outputs
set_load 8 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Scan chains; chain 7 starts in the fabric domain
set_input_delay  {*}$core_outside   -max $port_budget $core_scan_in
set_input_delay  {*}$core_outside   -min 0            $core_scan_in
set_input_delay  {*}$fabric_outside -max $port_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_outside -min 0            [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside   -max $port_budget $scan_outputs
set_output_delay {*}$core_outside   -min 0            $scan_outputs

# Functional ports, set and strobed by the tester away from the clock edge
set_input_delay  {*}$core_outside   -max $port_budget [concat $stream_inputs [get_ports rst_core_n]]
set_input_delay  {*}$core_outside   -min 0            [concat $stream_inputs [get_ports rst_core_n]]
set_output_delay {*}$core_outside   -max $port_budget $stream_outputs
set_output_delay {*}$core_outside   -min 0            $stream_outputs
set_input_delay  {*}$fabric_outside -max $port_budget [concat $axil_inputs [get_ports rst_fabric_n]]
set_input_delay  {*}$fabric_outside -min 0            [concat $axil_inputs [get_ports rst_fabric_n]]
set_output_delay {*}$fabric_outside -max $port_budget $axil_outputs
set_output_delay {*}$fabric_outside -min 0            $axil_outputs
