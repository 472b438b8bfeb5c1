#!/usr/bin/env tclsh
# ==============================================================================
# kit_update.tcl    late kit update on copies of the installed kit
# ==============================================================================
# Usage: tclsh eco/kit_update.tcl OUT_DIR
# Reads FLOW_HOME and PDK_ROOT from the environment. Nothing is written to the
# kit itself.

proc fail {text} {
    puts stderr "kit_update: $text"
    exit 1
}

if {[llength $argv] != 1} { fail "usage: kit_update.tcl OUT_DIR" }
set out [lindex $argv 0]
foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
file mkdir $out

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set capacitance_scale 1.12
set scaled_layers     {met1 met2 met3}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------
set banned_patterns {
    sky130_fd_sc_hd__dlygate4sd1_*
    sky130_fd_sc_hd__dlygate4sd2_*
    sky130_fd_sc_hd__dlygate4sd3_*
    sky130_fd_sc_hd__dlymetal6s2s_*
    sky130_fd_sc_hd__dlymetal6s4s_*
    sky130_fd_sc_hd__dlymetal6s6s_*
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__a2111oi_*
    sky130_fd_sc_hd__o2111ai_*
}

set fast_lib [read_file $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set matches [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)} $fast_lib]
set kit_cells [lsort -unique [lmap {match name} $matches {set name}]]

set banned {}
foreach pattern $banned_patterns {
    set found [lsearch -all -inline -glob $kit_cells $pattern]
    if {$found eq ""} { fail "no kit cell matches $pattern" }
    lappend banned {*}$found
}
set banned [lsort -unique $banned]
write_file $out/dont_use.txt "[join $banned \n]\n"

# ------------------------------------------------------------------------------
# Delay cell replacements
# ------------------------------------------------------------------------------
# Each banned delay cell goes to the clkdlybuf4s cell of nearest delay at the
# fast corner, where hold is repaired. The delay is the mean of rise and fall
# at the middle of the table (input slew 0.053 ns, load 3.8 fF).
proc middle_delay {lib cell} {
    set start [string first "cell (\"$cell\")" $lib]
    if {$start < 0} { fail "no $cell in the fast Liberty" }
    set sum 0.0
    foreach table {cell_rise cell_fall} {
        set table_start [string first $table $lib $start]
        set values_start [string first "values(" $lib $table_start]
        set values_end [string first ");" $lib $values_start]
        if {$table_start < 0 || $values_start < 0 || $values_end < 0} { fail "no $table table for $cell" }
        set rows [regexp -all -inline {"[^"]*"} [string range $lib $values_start $values_end]]
        set row [split [string trim [lindex $rows 2] {"}] ,]
        set sum [expr {$sum + [string trim [lindex $row 2]]}]
    }
    return [expr {$sum / 2.0}]
}

set keepers [lsearch -all -inline -glob $kit_cells sky130_fd_sc_hd__clkdlybuf4s*_1]
if {$keepers eq ""} { fail "no clkdlybuf4s cell in the kit" }
set map ""
foreach cell $banned {
    if {![regexp {__dly} $cell]} continue
    set delay [middle_delay $fast_lib $cell]
    set best ""
    foreach keeper $keepers {
        set distance [expr {abs([middle_delay $fast_lib $keeper] - $delay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $keeper
            set best_distance $distance
        }
    }
    append map [format "%-34s %-34s %.3f %.3f\n" $cell $best $delay [middle_delay $fast_lib $best]]
}
write_file $out/delay_map.txt $map

# ------------------------------------------------------------------------------
# Layer RC for estimates
# ------------------------------------------------------------------------------
set rc_text ""
foreach line [split [read_file $platform/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+(.*)$} $line -> layer capacitance rest]} {
        if {$layer in $scaled_layers} {
            set capacitance [format %.6e [expr {$capacitance * $capacitance_scale}]]
        }
        append rc_text "set_layer_rc -layer $layer -capacitance $capacitance $rest\n"
    } elseif {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
        append rc_text "[string trim $line]\n"
    }
}
if {[regexp -all {set_layer_rc -layer} $rc_text] < 6} { fail "setRC.tcl gave fewer than six layers" }
write_file $out/layer_rc.tcl $rc_text

# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------
# OpenRCX numbers the layers from li1, so met1 to met3 are Metal 2 to 4. In
# their OVER, UNDER, OVERUNDER and DIAGUNDER tables each DIST line holds
# spacing, coupling capacitance, ground capacitance and resistance, and both
# capacitances are scaled. RESOVER tables and the entries of li1, met4 and
# met5 wires, also those that face met1 to met3, are kept. The platform's
# rules serve the flow's final report, and the kit's three RC sets serve the
# ECO round and the sign-off corners.
proc scale_rules {source target scale} {
    set scaled 0
    set active 0
    set text ""
    foreach line [split [read_file $source] \n] {
        if {[regexp {^Metal (\d+) (\S+)} $line -> layer table]} {
            set active [expr {$layer in {2 3 4} && $table ne "RESOVER"}]
        } elseif {$active && [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> spacing coupling ground resistance]
                  && [string is double -strict $coupling]} {
            set line [format "%s %g %g %s" $spacing [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
            incr scaled
        }
        append text $line\n
    }
    if {$scaled == 0} { fail "no capacitance scaled in $source" }
    write_file $target [string range $text 0 end-1]
    return $scaled
}

set rule_files [list $platform/rcx_patterns.rules]
foreach rc {min nom max} {
    lappend rule_files $rc_rules/rules.openrcx.sky130A.$rc.calibre
}
foreach source $rule_files {
    set count [scale_rules $source $out/[file tail $source] $capacitance_scale]
    puts "kit_update: [file tail $source], $count capacitance lines scaled"
}

puts "kit_update: [llength $banned] banned cells, layer RC and rules in $out"
