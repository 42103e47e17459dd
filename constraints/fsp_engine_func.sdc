# ============================================================================
# fsp_engine_func.sdc : partition constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] fsp_engine.sdc]
