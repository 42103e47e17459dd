# ============================================================================
# handoff.mk : router command of the hand-off netlists
# ============================================================================

# Netlist of a routed database
# Arguments: database, netlist
handoff_write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) nice $(PNR) -exit flow/write_netlist.tcl
