# ============================================================================
# credit_three.sed : credit limited to three sends
# ============================================================================
s/^module fsp_engine_credit (/module fsp_engine_credit_changed (/
s/(recent < 3'd4)/(recent < 3'd3)/
