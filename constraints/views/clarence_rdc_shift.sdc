# ==============================================================================
# clarence_rdc_shift.sdc    hand-off views, scan shift mode at 25 MHz
# ==============================================================================
set rdc_mode    shift
set ch_period   40.0
set sys_period  40.0

source [file join [file dirname [info script]] clarence_rdc_common.sdc]
