# Athabasca-TMD, task-to-mesh amplification dispatcher: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                          # about 50,000 standard cells planned; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                         # static drop per rail

[routing]
top_layer = "M7"                        # signal routing M1 to M7
top_supply_layer = "M9"                 # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0, fakeregfile_128x64 = 3.0 }   # each SRAM taken as 3 mW when active

# Clocks by mode: core 850 MHz, APB 100 MHz asynchronous, scan shift 100 MHz
# Setup uncertainty 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional port budgets as a share of the port's own clock period
[[timing.port]]
name = ["task*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["launch*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Electrical environment of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the sustained workload run of the testbench
[[goal]]
figure = "bench_cycles_per_task"
max = 5.0

[[goal]]
figure = "bench_max_launch_latency_cycles"
max = 8

# Outline at RTL freeze: 47% starting utilization of the frozen netlist, with
# room for a die of exactly 1.25:1 around the same core
[[goal]]
figure = "die_area_um2"
min = 63200
max = 63900
