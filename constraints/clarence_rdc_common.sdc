# ==============================================================================
# clarence_rdc_common.sdc    ports, crossings and limits of every mode
# ==============================================================================
# The mode file sets rdc_mode, ch_period and sys_period before sourcing this.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name ch_clk  -period $ch_period  [get_ports ch_clk]
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]

set_clock_uncertainty -setup 0.40 [get_clocks ch_clk]
set_clock_uncertainty -setup 0.60 [get_clocks sys_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {ch_clk sys_clk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, which stands in at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ------------------------------------------------------------------------------
# Test control
# ------------------------------------------------------------------------------
# scan_mode is a static tester pin, set only while the chains shift.
set_case_analysis [expr {$rdc_mode eq "shift"}] [get_ports scan_mode]

if {$rdc_mode ne "flow"} {
    # scan_en is static in each sign-off mode. Implementation leaves it free,
    # so that its buffer tree is built and the shift paths get hold repair.
    set_case_analysis [expr {$rdc_mode eq "shift"}] [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------
set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to this limit instead, the same as the cell
# library's own, because the macro's setup and hold tables do not vary with slew.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set ch_outside  [at_mean_arrival ch_clk]
set sys_outside [at_mean_arrival sys_clk]

# ADC, west edge
set adc_ports [get_ports {adc_data0[*] adc_data1[*]}]
set_input_delay {*}$ch_outside -max 5.3 $adc_ports
set_input_delay {*}$ch_outside -min 0.0 $adc_ports

# Command stream, east edge
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$sys_outside -max 10.0 $cmd_inputs
set_input_delay  {*}$sys_outside -min 0.0  $cmd_inputs
set_output_delay {*}$sys_outside -max 9.0  [get_ports cmd_ready]
set_output_delay {*}$sys_outside -min 0.0  [get_ports cmd_ready]

# Detector stream, east edge
set det_outputs [get_ports {det_valid det_data[*] det_resp}]
set_output_delay {*}$sys_outside -max 9.0  $det_outputs
set_output_delay {*}$sys_outside -min 0.0  $det_outputs
set_input_delay  {*}$sys_outside -max 10.0 [get_ports det_ready]
set_input_delay  {*}$sys_outside -min 0.0  [get_ports det_ready]

# ECC pass-through, north in and south out
set ecc_inputs  [get_ports {ecc_n_valid ecc_n_be[*] ecc_n_data[*]}]
set ecc_outputs [get_ports {ecc_s_valid ecc_s_be[*] ecc_s_data[*]}]
set_input_delay  {*}$sys_outside -max 11.0 $ecc_inputs
set_input_delay  {*}$sys_outside -min 0.0  $ecc_inputs
set_output_delay {*}$sys_outside -max 10.0 $ecc_outputs
set_output_delay {*}$sys_outside -min 0.0  $ecc_outputs

# Scan ports, west edge: chains 0 to 5 shift on ch_clk, 6 and 7 on sys_clk.
# The budgets are those of mode shift; mode func keeps them although
# scan_out is undefined there, so that no output is left untimed.
set ch_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set ch_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set sys_scan_in  [get_ports {scan_in[6] scan_in[7]}]
set sys_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$ch_outside  -max 10.0 $ch_scan_in
set_input_delay  {*}$ch_outside  -min 0.0  $ch_scan_in
set_output_delay {*}$ch_outside  -max 10.0 $ch_scan_out
set_output_delay {*}$ch_outside  -min 0.0  $ch_scan_out
set_input_delay  {*}$sys_outside -max 10.0 $sys_scan_in
set_input_delay  {*}$sys_outside -min 0.0  $sys_scan_in
set_output_delay {*}$sys_outside -max 10.0 $sys_scan_out
set_output_delay {*}$sys_outside -min 0.0  $sys_scan_out

if {$rdc_mode eq "flow"} {
    set_input_delay {*}$ch_outside -max 4.0 [get_ports scan_en]
    set_input_delay {*}$ch_outside -min 0.0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
set reset_ports [get_ports {ch_rst_n sys_rst_n}]

# Each reset is launched at its own domain's edge, so that its paths start
# from a clock, and the bound below replaces the period.
set_input_delay {*}$ch_outside  0.0 [get_ports ch_rst_n]
set_input_delay {*}$sys_outside 0.0 [get_ports sys_rst_n]

# The resets come from the drive's reset controller with no timing to either
# clock. They are bounded by one ch_clk period into their synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports

# No hold check against a clock that the reset never follows.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Every crossing ends in a 2-flop synchronizer, or in a held word that a
# synchronized toggle or Gray pointer qualifies. Its delay is bounded by one
# ch_clk period so that pointer and toggle latencies stay as specified.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ch_clk] -to [get_clocks sys_clk]

# Same bound for the configuration and status words from sys_clk to ch_clk.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks ch_clk]

# The clocks are asynchronous, so no hold relation exists from ch_clk to sys_clk.
set_false_path -hold -from [get_clocks ch_clk] -to [get_clocks sys_clk]

# Nor from sys_clk to ch_clk.
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks ch_clk]
