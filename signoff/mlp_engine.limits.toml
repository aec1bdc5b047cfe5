# Grimstad-MLP engine top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # planned cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice holds the other 1%

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680              # 1.47 GHz core clock
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = "wt_*"                  # weight ingress from the adjacent router
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "act_*"                 # activation load
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "psum_*"                # partial sums to the reduction network across the tile
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "reg_*"                 # register port to the distant tile controller
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[power.macro_mw]
fakeram7_128x64 = 3.0          # estimate per 128x64 macro
fakeregfile_128x64 = 3.0       # estimate per 128x64 macro
fakeram7_64x256 = 5.0          # estimate per 64x256 macro

[[goal]]
figure = "bench_shard_cycles"  # 4,096 x 896 shard: 21,504 beats plus at most 3%
max = 22149

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 315.792 x 318.06 um around four slices at 66% utilization
max = 100441
