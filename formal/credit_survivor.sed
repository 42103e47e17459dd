# ============================================================================
# credit_survivor.sed : credit history with bit 5 out of its empty test
# ============================================================================
s/^module fsp_engine_credit (/module fsp_engine_credit_changed (/
s/else if (grant | (|history))/else if (grant | (|{history[6], 1'b0, history[4:0]}))/
