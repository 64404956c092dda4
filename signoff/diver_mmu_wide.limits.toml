# Diver-MMU wide-macro derivative at the 900 MHz grade: limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# Port budgets by interface: each the 800 MHz grade's share of the period, rounded up,
# except that l2_ keeps its 120 ps over lsu_ for the longer wires to the L2 interface

[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.12]
output_ns = [0.0, 1.12]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock and reset pins, and scan pins in func mode, need a driver and a load

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency, from the testbench's workload and latency runs

[[goal]]
figure = "bench_hit_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Outline of its own at 53% starting utilization, held by the project's floorplan
# check: no larger than the slot of releases 1.1 to 1.4 (a 242.082 x 162.810 um die),
# and no smaller than about 55% starting utilization

[[goal]]
figure = "die_area_um2"
min = 37400.0
max = 39414.0

# Power at TT on the whole hit-and-fill workload run at the grade's period:
# about 14% below release 1.4's 38.5 mW, from four group-cache macros fewer

[power]
workload = "test=workload +period_ns=1.111"

[[goal]]
figure = "power_mw"
max = 33.0
