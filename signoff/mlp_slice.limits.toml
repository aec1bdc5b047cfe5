# Grimstad-MLP slice (hardened partition, four instances): limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                  # planned cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top holds the other 2%

[routing]
top_layer = "M6"               # slices route on M1 to M6
top_supply_layer = "M6"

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

[power.macro_mw]
fakeregfile_128x64 = 3.0       # estimate per 128x64 macro

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 152.928 x 103.68 um, 66% utilization
max = 15856
