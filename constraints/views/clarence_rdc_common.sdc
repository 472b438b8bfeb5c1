# ==============================================================================
# clarence_rdc_common.sdc    block constraints of the hand-off views
# ==============================================================================
# The mode file sets rdc_mode, ch_period and sys_period before sourcing this.
# Input drivers, output loads and port delays are the parent's own, so the
# timing models are written without them.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name ch_clk  -period $ch_period  [get_ports ch_clk]
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.40 [get_clocks ch_clk]
set_clock_uncertainty -setup 0.60 [get_clocks sys_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {ch_clk sys_clk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
# The timing models take these into their setup and hold arcs only. Their
# clock-to-output arcs are nominal, so the parent derates the block's
# instance as it derates its other cells.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, which stands in at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ------------------------------------------------------------------------------
# Test control
# ------------------------------------------------------------------------------
set_case_analysis [expr {$rdc_mode eq "shift"}] [get_ports scan_mode]
set_case_analysis [expr {$rdc_mode eq "shift"}] [get_ports scan_en]

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. The block's view of the SRAM drops that limit, and those pins are
# held to this one, the cell library's own.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
# The resets have no timing to either clock. They are bounded by one ch_clk
# period into their synchronizers and have no hold check.
set reset_ports [get_ports {ch_rst_n sys_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every crossing ends in a 2-flop synchronizer, or in a held word that a
# synchronized toggle or Gray pointer qualifies. One ch_clk period bounds it
# in both directions.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks sys_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks ch_clk]

# The clocks are asynchronous, so neither direction has a hold relation.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks sys_clk]
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks ch_clk]
