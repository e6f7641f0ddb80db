# lamoni_encap: limits from the implementation requirements
kind = "block"
kit = "asap7"

# planned size: about 50,000 placed instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts at 2.5 mW in the IR-drop analysis
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x256 = 2.5
fakeram7_64x256 = 2.5

# sign-off corners; the project's configuration points lib at the approved view
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# longest bound on a crossing between clk and ring_clk: one core period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring ports
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# parser and deparser ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_passes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_single_layer_latency_cycles"
max = 12

# outline at the starting utilization of 48%, fixed at RTL freeze (core 365.4 um x 227.6 um)
[[goal]]
figure = "die_area_um2"
min = 85000
max = 86700
