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
# Release 1.2: release 1.1's routed top with the change made in metal on its
# spare cells, against the synthesis of the changed RTL
[files]
synth = "build/synth/esposende_fsp_eco/synth.v"
def   = "build/layout/esposende_fsp/7_droute.def"
gds   = "build/layout/esposende_fsp/8_final.gds"

# Release 1.1's routed top, rebuilt from its commit by make release-start:
# every cell, fill cell, pin and the outline stay, and on the signal layers
# and their vias only the 24 nets that the change touches may differ
# (eco/release_1_2/connections.txt)
[frozen]
start  = "build/release_1.1/src/build/layout/esposende_fsp/7_droute.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["eco_*", "_02745_", "_02746_", "_10407_", "_10418_", "net6276", "net6277",
          "u_statistics.quotient*13*", "u_statistics.quotient*14*", "u_statistics.quotient*15*",
          "spare_10_low_1", "spare_10_low_2", "spare_10_high_0",
          "spare_18_low_0", "spare_18_low_1", "spare_18_low_2", "spare_18_high_0"]
reason = "release 1.2 changes the function in the metal layers alone, on release 1.1's spare cells: the new nets, the nets whose pins the change moves and the tie nets of the spares it uses are routed again"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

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
reason = "main reset, asserted asynchronously and released through the two-stage synchronizer u_reset_main; scan mode bypasses it and shift times it as data"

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
# Faults of the release 1.2 change
# ----------------------------------------------------------------------------
# Each patch edits the RTL patch of release 1.2, and make eco-rtl applies it
# to a fresh copy of rtl/. The bound's comparison moved by one either way has
# no entry: no input reaches a quotient that it changes (0x1FEF and 0x2010
# are the nearest to 0x2000, model self-test).
[[fault]]
name  = "weight_unbounded"
patch = "eco/release_1_2/faults/weight_unbounded.patch"
build = "make eco-rtl"
fails = "bench:run/test=surge"

[[fault]]
name  = "bound_1fff"
patch = "eco/release_1_2/faults/bound_1fff.patch"
build = "make eco-rtl"
fails = "bench:run/test=surge"

[[fault]]
name  = "bound_2001"
patch = "eco/release_1_2/faults/bound_2001.patch"
build = "make eco-rtl"
fails = "bench:run/test=surge"

[[fault]]
name  = "floor_1fff"
patch = "eco/release_1_2/faults/floor_1fff.patch"
build = "make eco-rtl"
fails = "bench:run/test=surge"

[[fault]]
name  = "floor_2001"
patch = "eco/release_1_2/faults/floor_2001.patch"
build = "make eco-rtl"
fails = "bench:run/test=surge"

[[fault]]
name  = "id_revision_1"
patch = "eco/release_1_2/faults/id_revision_1.patch"
build = "make eco-rtl"
fails = "bench"
