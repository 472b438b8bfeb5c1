# ==============================================================================
# clarence_rdc_fast_shift.sdc    fast grade scan shift mode at 25 MHz
# ==============================================================================
# The released constraints, with the fast grade's ch_clk period. The reset
# and crossing bounds follow the functional ch_clk period of 11.764 ns
# (specification, "Fast speed grade"); each bound below replaces the
# released 13.333 ns on the same points, and the constraint check reads the
# bound back from the timing graph.
set rdc_mode    shift
set ch_period   40.0
set sys_period  40.0
set rdc_bound   11.764

source [file join [file dirname [info script]] clarence_rdc_common.sdc]

set_max_delay $rdc_bound -ignore_clock_latency -from $reset_ports
set_max_delay $rdc_bound -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks sys_clk]
set_max_delay $rdc_bound -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks ch_clk]
