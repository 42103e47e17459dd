# ============================================================================
# esposende_fsp.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/esposende_fsp.limits.toml"
design  = "designs/esposende_fsp.json"

# The kit's extra DRC rules run on one core, over an hour at this size
patience = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Files, modes, ports, crossings and inserted logic
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/esposende_fsp/synth.v"
def   = "build/layout/esposende_fsp/7_droute.def"
gds   = "build/layout/esposende_fsp/8_final.gds"

# Release 1.4's routed top, rebuilt from its commit by make release-start:
# the ports, their order and places, and the die stay
[frozen]
start  = "build/release_1.4/src/build/layout/esposende_fsp/7_droute.def"
keep   = ["ports", "pin_order", "pins", "outline"]
reason = "release 1.5 lays the top out again for a 5.555 ns main period in release 1.4's die, with its ports, their order and places kept, as a drop-in for the chip"

# ----------------------------------------------------------------------------
# Goals of release 1.5
# ----------------------------------------------------------------------------
# Release 1.4's die, its rate and its cycles on the workload plus 1% at the
# new period, and its energy and own logic's energy at most 10% higher
[[goal]]
figure = "die_area_um2"
max = 6715000

[[goal]]
figure = "workload_ns"
max = 815556

[[goal]]
figure = "bench_px_per_kcycle"
min = 885

[[goal]]
figure = "workload_energy_nj"
max = 183546

[[goal]]
figure = "own_logic_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
max = 18687

[[mode]]
name = "func"
sdc = ["constraints/esposende_fsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esposende_fsp_shift.sdc"]

[[macro]]
name = "fsp_engine"
lef = "build/layout/views/fsp_engine.lef"
gds = "build/layout/fsp_engine/8_final.gds"
lib = { slow = "build/layout/views/fsp_engine_slow.lib", typical = "build/layout/views/fsp_engine_typ.lib", fast = "build/layout/views/fsp_engine_fast.lib" }


# Drivers and loads, and the budgets of shift mode
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "apb_pclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "px_*"
driver = "sg13g2_buf_4"
load_ff = 21

[[timing.port]]
name = "m_axi_*"
driver = "sg13g2_buf_4"
load_ff = 177

[[timing.port]]
name = "status_*"
load_ff = 90

[[timing.port]]
name = "apb_*"
driver = "sg13g2_buf_4"
load_ff = 177

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 90

[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "main reset, asserted asynchronously and released through the two-stage synchronizer u_reset_main; it also crosses to apb_pclk as a level through u_apb_regs.u_main_reset_sync, which clears the status copy synchronously; scan mode bypasses the first and holds the second off, and shift times it as data"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through the two-stage synchronizer u_reset_apb; scan mode bypasses it and shift times it as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_req", "u_apb_regs.config_ack", "u_apb_regs.status_req", "u_apb_regs.status_ack"]
reason = "four-phase request and acknowledge of the two register-file handshakes, each through fsp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold"]
reason = "configuration payload, loaded only while request and acknowledge are low and captured on clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_hold"]
reason = "status payload, loaded only while request and acknowledge are low and captured on apb_pclk under the synchronized request"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_awsize", "m_axi_wstrb"]
reason = "constant by the interface: INCR bursts of 8-byte beats with every strobe set"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "m_axi_rlast"]
reason = "byte-address bits that the interface ignores, write-data bits that no register holds, and RLAST, since each engine counts its own beats"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "fsp_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout's scan step, which also joins the test enable of the clock gates that synthesis inferred to scan_mode and drives each partition's scan_in from a chain; the RTL ties the partitions' scan_in and its own scan_out low"

# ----------------------------------------------------------------------------
# Reset sweeps at the main period
# ----------------------------------------------------------------------------
# The reset runs' cases were sized at 6.666 ns and cover only part of the
# handshake windows at the main period. These cases cover them whole. The
# last two reset one domain alone across the status copy while frames run,
# and the first read after each release must return the main domain's
# STATUS, FRAMES, IRQ_STATUS or LAST.
[[extra_bench]]
top       = "esposende_fsp_tb"
files     = ["tb/fsp_tb_case.sv", "tb/fsp_tb_memory.sv", "tb/fsp_tb_axi_checker.sv", "tb/fsp_tb_pixel_source.sv", "tb/esposende_fsp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_main_sweep", "+test=reset_apb_sweep", "+test=reset_both_sweep", "+test=reset_status_apb_sweep", "+test=reset_status_main_sweep"]

# ----------------------------------------------------------------------------
# Faults of the surge weight's bound and the identifier
# ----------------------------------------------------------------------------
# The bound's comparison moved by one either way has no entry: no input
# reaches a quotient that it changes (0x1FEF and 0x2010 are the nearest to
# 0x2000, model self-test).
[[fault]]
name  = "weight_unbounded"
patch = "tests/faults/weight_unbounded.patch"
fails = "bench:run/test=surge"

[[fault]]
name  = "bound_1fff"
patch = "tests/faults/bound_1fff.patch"
fails = "bench:run/test=surge"

[[fault]]
name  = "bound_2001"
patch = "tests/faults/bound_2001.patch"
fails = "bench:run/test=surge"

[[fault]]
name  = "floor_1fff"
patch = "tests/faults/floor_1fff.patch"
fails = "bench:run/test=surge"

[[fault]]
name  = "floor_2001"
patch = "tests/faults/floor_2001.patch"
fails = "bench:run/test=surge"

[[fault]]
name  = "id_revision_1"
patch = "tests/faults/id_revision_1.patch"
fails = "bench"
