# ============================================================================
# fsp_engine.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/fsp_engine.limits.toml"
design  = "designs/fsp_engine.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Files, modes, ports, crossings and inserted logic
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/fsp_engine/synth.v"
def   = "build/layout/fsp_engine/7_droute.def"
gds   = "build/layout/fsp_engine/8_final.gds"

# Release 1.4's routed partition, rebuilt from its commit by make
# release-start: the ports, their order and places, and the outline stay
[frozen]
start  = "build/release_1.4/src/build/layout/fsp_engine/7_droute.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "release 1.5 lays the partition out again for a 5.555 ns main period in release 1.4's outline, with its ports, their order and places kept, as a drop-in for the chip"

# ----------------------------------------------------------------------------
# Goals of release 1.5
# ----------------------------------------------------------------------------
# Release 1.4's outline, its cycles on the bench's interior run plus 1%, at
# the new period, and its energy on that run at most 10% higher
[[goal]]
figure = "die_area_um2"
max = 1355000

[[goal]]
figure = "bench_cycles"
max = 4636

[[goal]]
figure = "workload_ns"
max = 81255

[[goal]]
figure = "workload_energy_nj"
max = 4011

[[mode]]
name = "func"
sdc = ["constraints/fsp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsp_engine_shift.sdc"]

# Port budgets of esposende-fsp partition budgets, section 3
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "job_*"
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ar_*"
input_ns = [0.0, 3.3]
output_ns = [-0.15, 3.3]
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = "r_*"
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aw_*"
input_ns = [0.0, 3.3]
output_ns = [-0.15, 3.3]
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = "w_*"
input_ns = [0.0, 3.3]
output_ns = [-0.15, 3.3]
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = "b_*"
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "done_*"
output_ns = [-0.15, 3.3]
load_ff = 21

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [-0.15, 4.2]
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [-0.15, 15.0]
driver = "sg13g2_buf_4"
load_ff = 21

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout's scan step, which also joins the test enable of the clock gates that synthesis inferred to scan_mode; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "fsp_engine_cadence_tb"
files    = ["tb/fsp_engine_tb_reference.sv", "tb/fsp_engine_cadence_tb.sv"]
plusargs = ["+test=cadence +seed=1", "+test=cadence +seed=2", "+test=late_template"]
