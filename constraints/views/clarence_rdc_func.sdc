# ==============================================================================
# clarence_rdc_func.sdc    hand-off views, functional mode
# ==============================================================================
set rdc_mode    func
set ch_period   13.333
set sys_period  20.0

source [file join [file dirname [info script]] clarence_rdc_common.sdc]
