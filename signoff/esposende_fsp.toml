# ============================================================================
# esposende_fsp.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/esposende_fsp.limits.toml"
design  = "designs/esposende_fsp.json"
