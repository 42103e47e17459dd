# fsp_engine: hardened partition, four instances in the top
kind = "block"
kit = "ihp-sg13g2"
cells = 51000                     # twice the partition's estimate of 25,500

[limits]
ir_drop_pct = 2.0                 # the partition's share of 3% per rail; the top holds 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.555                 # 180 MHz grade: 240 frames/s at 0.8 pixels per cycle with 14% margin
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# power: the bench's first run, functional mode, typical corner
[power]
workload = "test=interior"
mode = "func"
corner = "typ_1p20V_25C"
