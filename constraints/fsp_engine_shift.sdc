# ============================================================================
# fsp_engine_shift.sdc : partition constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] fsp_engine.sdc]
