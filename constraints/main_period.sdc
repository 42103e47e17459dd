# ============================================================================
# main_period.sdc : main clock period of both levels
# ============================================================================
# Read by both levels' constraints and by make, which passes it to the
# benches, the own timing checks and their fault runs.

set main_period_ns 5.555
