# ars_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 60000                        # twice the planned 30,000 cells of the top's own logic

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
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0                      # divider gate held open in shift

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9009                   # 1.11 GHz

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.8018                   # 555 MHz, core_clk divided by two

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0                     # 50 MHz

# ingress, west edge
[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# egress, east edge
[[timing.port]]
name = "egr_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# configuration, south edge
[[timing.port]]
name = ["s_axi_*", "cfg_phase"]
modes = ["func", "capture", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# TAP, south edge
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# every data port in scan shift
[[timing.port]]
name = ["ing0_*", "ing1_*", "egr_*", "s_axi_*", "cfg_phase", "scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power
[limits]
ir_drop_pct = 1.6                    # the top's share of 2.4% at workload power (3% at 1.25 times)

# throughput
[[goal]]
figure = "bench_fp32_accumulations_per_cycle"
min = 47.5                           # 48 a cycle with eight lanes in each of six slices

# outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 125069.7                       # 353.376 x 353.928 um: six slices at 66% utilization and 10 um channels
