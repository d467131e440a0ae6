# Hogback-TSC slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 0.4

# outline at RTL freeze: 120.69 x 80.46 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 9711

# power on the traversal workload: at least 10% below 29.48 mW, in no more
# cell area than 3,196.3 um2
[[goal]]
figure = "power_mw"
max = 26.5

[[goal]]
figure = "cell_area_um2"
max = 3196.3
