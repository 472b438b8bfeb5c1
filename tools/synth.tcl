# ==============================================================================
# synth.tcl    gatesyn synthesis of clarence_rdc
# ==============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
# Environment: PDK_ROOT, NUM_TAPS, SYNTH_THREADS, DONT_USE_CELLS, SRAM_LIB.

set argv [lassign $argv out_dir sdc_file]
set sources $argv
file mkdir $out_dir

set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SRAM view is read last, because the first library sets the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) $cell_lib $::env(SRAM_LIB)
read_lef $tech_lef $cell_lef $sram_lef

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------
# Registers keep their names, polarity and count, so that the register-level
# checks against the RTL pair every flop, including constant and equal ones.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# OpenROAD builds deeper clock trees and longer wires than this estimate's default.
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top clarence_rdc -parameter NUM_TAPS=$::env(NUM_TAPS) -ignore_assertions {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# Sign-off derates paths by 5%; synthesis aims 5% further, because its adder
# choice otherwise spends the whole period and leaves placement nothing.
set_timing_derate -early 0.95
set_timing_derate -late  1.10

# Instantiated clock gates stay, also one whose enable is constant.
set clock_gates [get_cells -hier -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/clarence_rdc.v

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
