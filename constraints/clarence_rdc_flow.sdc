# ==============================================================================
# clarence_rdc_flow.sdc    implementation: functional clocks, scan_en free
# ==============================================================================
set rdc_mode    flow
set ch_period   13.333
set sys_period  20.0

source [file join [file dirname [info script]] clarence_rdc_common.sdc]
