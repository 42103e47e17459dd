# ============================================================================
# scan_sim.mk : router and simulator commands of the scan shift check
# ============================================================================

# Netlist of a database and the trace of its chains
# Arguments: database, netlist
scan_write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) nice $(PNR) -exit flow/write_netlist.tcl

# Four-state run from X on the kit's cell models, with specify blocks off
# Arguments: sources, macro or nothing, plusargs
scan_simulate = nice $(POPPY) sim --threads $(THREADS) -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
    $(if $(2),-D$(2)) $(1) --top fsp_scan_shift_tb $(3)
