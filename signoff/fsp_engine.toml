# ============================================================================
# fsp_engine.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/fsp_engine.limits.toml"
design  = "designs/fsp_engine.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
