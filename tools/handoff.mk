# ============================================================================
# handoff.mk : router commands of the hand-off
# ============================================================================

# Netlist of a routed database
# Arguments: database, netlist
handoff_write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) nice $(PNR) -exit flow/write_netlist.tcl

# Session of a hand-off script, whose settings come from the environment
# Arguments: script
handoff_session = nice $(PNR) -exit $(1)
