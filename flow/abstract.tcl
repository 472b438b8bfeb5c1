# ==============================================================================
# abstract.tcl    timing model, netlist or LEF abstract of a layout
# ==============================================================================
# DB names the final database and OUT the views folder. With CORNER, the run
# writes that corner's timing model from the corner's SPEF. Each corner is
# written in a session of its own, so that no other corner's clock-to-output
# leaks into its model. Without CORNER, the run writes the netlist and the
# LEF abstract.

proc fail {text} {
    puts "abstract: FAIL $text"
    exit 1
}

foreach name {DB OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set out $::env(OUT)

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The views' constraints leave out input drivers, output loads and port
# delays, which the parent sets, so the model's tables span them all.
if {[info exists ::env(CORNER)]} {
    foreach name {PDK_ROOT SRAM_LIB SPEF} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    set corner $::env(CORNER)
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(SRAM_LIB)
    read_db $::env(DB)
    read_sdc [expr {[info exists ::env(VIEW_SDC_STEM)] ? $::env(VIEW_SDC_STEM) : "constraints/views/clarence_rdc"}]_func.sdc
    read_spef $::env(SPEF)
    write_timing_model -library_name clarence_rdc_$corner $out/clarence_rdc_$corner.lib
    exit 0
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Cells without a signal pin (taps, fill and decaps) are left out, and the
# antenna diodes stay.
read_db $::env(DB)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
        if {1 ni $signals} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/clarence_rdc.v

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
set lef $out/clarence_rdc.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract blocks every layer in use over the whole outline, met5 too.
# The met5 obstruction is taken out, because met5 holds only the supply
# straps, which are pins, and the chip grid shares that layer.
set channel [open $lef]
set text [read $channel]
close $channel

set start [string first "\n  OBS\n" $text]
if {$start < 0} { fail "$lef has no obstructions" }
set head [string range $text 0 $start]
set tail [string range $text [expr {$start + 1}] end]
if {![regsub {\n    LAYER met5 ;\n(     RECT [^\n]*\n)+} $tail "\n" tail]} {
    fail "$lef has no met5 obstruction to take out"
}

set channel [open $lef w]
puts -nonewline $channel $head$tail
close $channel
