# ars_slice: the specification's limits for one slice

kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 cells a slice

[timing]
max_delay_ns = 0.9                   # one core_clk period

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]      # hold, setup

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0                      # 200 MHz scan shift

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9009                   # 1.11 GHz

# layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power
[limits]
ir_drop_pct = 0.8                    # the slice's share of 2.4% at workload power (3% at 1.25 times)

[power]
macro_mw.fakeregfile_128x64 = 4.0

# outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16936.2                        # 104.544 x 162.000 um at 66% utilization
