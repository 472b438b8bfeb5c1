# ==============================================================================
# clarence_rdc_fast_func.sdc    fast grade functional mode at 85 MHz
# ==============================================================================
# The released constraints, with the fast grade's ch_clk period. The reset
# and crossing bounds follow the functional ch_clk period of 11.764 ns
# (specification, "Fast speed grade"); each bound below replaces the
# released 13.333 ns on the same points, and the constraint check reads the
# bound back from the timing graph.
set rdc_mode    func
set ch_period   11.764
set sys_period  20.0
set rdc_bound   11.764

source [file join [file dirname [info script]] clarence_rdc_common.sdc]

# The resets have no timing to either clock and are bounded by one ch_clk
# period into their synchronizers.
set_max_delay $rdc_bound -ignore_clock_latency -from $reset_ports

# Every crossing ends in a 2-flop synchronizer or in a held word that a
# synchronized toggle or Gray pointer qualifies, bounded by one ch_clk period.
set_max_delay $rdc_bound -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks sys_clk]

# Same bound for the configuration and status words from sys_clk to ch_clk.
set_max_delay $rdc_bound -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks ch_clk]

# The ch_clk scan chains shift only in mode shift, at 40 ns. Here their ports
# take 8 ns of the 11.764 ns period, as the released budget of 10 ns would
# leave 1.4 ns for the scan_in wire and the scan flip-flop's setup.
set_input_delay  {*}$ch_outside -max 8.0 $ch_scan_in
set_output_delay {*}$ch_outside -max 8.0 $ch_scan_out
