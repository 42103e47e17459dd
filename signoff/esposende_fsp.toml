# ============================================================================
# esposende_fsp.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/esposende_fsp.limits.toml"
design  = "designs/esposende_fsp.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
