# ============================================================================
# fsp_engine.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/fsp_engine.limits.toml"
design  = "designs/fsp_engine.json"
