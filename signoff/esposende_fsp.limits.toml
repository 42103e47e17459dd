# esposende_fsp: top level of the flash-artifact suppressor and persistence stage
kind = "block"
kit = "ihp-sg13g2"
cells = 53000                     # twice the top's own estimate of 26,500

[limits]
ir_drop_pct = 1.0                 # the top's share of 3% per rail; the partition holds 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.555                 # 180 MHz grade: 240 frames/s at 0.8 pixels per cycle with 14% margin
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# port budgets, functional mode
[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained workload
[[goal]]
figure = "bench_px_per_kcycle"
min = 800

# outline, fixed at RTL freeze: the whole die within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# power: the sustained workload, functional mode, typical corner
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
