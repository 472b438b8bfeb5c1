# ==============================================================================
# clarence_rdc_fast_shift.sdc    fast grade views, scan shift mode
# ==============================================================================
set rdc_mode    shift
set ch_period   40.0
set sys_period  40.0

source [file join [file dirname [info script]] clarence_rdc_common.sdc]

# The resets have no timing to either clock and are bounded by one ch_clk
# period of the fast grade into their synchronizers.
set_max_delay 11.764 -ignore_clock_latency -from $reset_ports

# Every crossing is bounded by one ch_clk period of the fast grade.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks sys_clk]

# Same bound for the configuration and status words from sys_clk to ch_clk.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks ch_clk]
