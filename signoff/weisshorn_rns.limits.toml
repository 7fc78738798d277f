# Weisshorn-RNS sign-off limits, from the specification's targets
kind = "block"
kit  = "asap7"
cells = 102000                      # ceiling: twice the planned 51,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 5.0 }

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 1.887
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# Ports
[[timing.port]]
name      = "load_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.943]
output_ns = [0.0, 0.943]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "cycles_per_coefficient_minus_lanes"
value  = "bench_cycles_per_coefficient - bench_lanes"
max    = 1.0

[[goal]]
figure = "latency_cycles_minus_lanes"
value  = "bench_latency_cycles - bench_lanes"
max    = 15.0

# Outline fixed at RTL freeze: 1.6:1 core of 216.486 x 135.270 um from 46%
# starting utilization of the frozen synthesized area (13,341 um2 of cells
# and macros), with its margin to the die
[[goal]]
figure = "die_area_um2"
max    = 30823
