# Hogback-TSC top: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "bus_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["op*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["bus_in*", "bus_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ops_per_cycle"
min = 3.0

[[goal]]
figure = "bench_pop_latency_cycles"
max = 10

# outline at RTL freeze: 518.94 x 259.47 um, 2:1, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 134650

# power on the traversal workload: at least 10% below 263.19 mW, in no more
# cell area than 11,762.8 um2
[[goal]]
figure = "power_mw"
max = 236.8

[[goal]]
figure = "cell_area_um2"
max = 11762.8
