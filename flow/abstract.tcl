# ==============================================================================
# abstract.tcl    hand-off views of the final layout, one corner a run
# ==============================================================================
# DB names the final database, CORNER the Liberty corner, OUT the folder.
# Each corner is written in a session of its own, so that no other corner's
# clock-to-output leaks into its timing model.
set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(CORNER)
set out    $::env(OUT)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/clarence_rdc_func.sdc

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------
# RCX_RULES names the ECO's rules, with the late kit update's capacitance
if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
} else {
    set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
}
extract_parasitics -ext_model_file $rules
write_spef $out/clarence_rdc_$corner.spef
read_spef $out/clarence_rdc_$corner.spef
write_timing_model -library_name clarence_rdc_$corner $out/clarence_rdc_$corner.lib

# ------------------------------------------------------------------------------
# Corner-free views
# ------------------------------------------------------------------------------
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out/clarence_rdc.lef
    write_verilog $out/clarence_rdc.v
    write_sdc -no_timestamp $out/clarence_rdc.sdc
}
