# ==============================================================================
# check_constraints.tcl    placed design against every mode's constraints
# ==============================================================================
# DB names the placed database and MODE the constraints (func, shift, flow).
# Fails on a query that matches nothing, an unconstrained endpoint, a reset or
# crossing bound other than MAX_DELAY_NS (13.333 by default), an illegal
# placement or an open supply grid.

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-24s %s" $name $detail]
    }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ------------------------------------------------------------------------------
# Queries that match nothing
# ------------------------------------------------------------------------------
# Each object query of the constraints is wrapped, so that a pattern which
# matches nothing is counted even where others in the same query match.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {"-quiet" in $args} { return $found }
        if {"-of_objects" in $args || "-filter" in $args} {
            if {![llength $found]} { lappend ::empty_queries "COMMAND $args" }
            return $found
        }
        set options {}
        set patterns {}
        foreach word $args {
            if {[string match -* $word]} { lappend options $word } else { lappend patterns {*}$word }
        }
        foreach pattern $patterns {
            if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
                lappend ::empty_queries "COMMAND $pattern"
            }
        }
        return $found
    }]
}

set mode $::env(MODE)
read_sdc [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/clarence_rdc"}]_$mode.sdc
verdict sdc_matches_$mode [expr {![llength $::empty_queries]}] \
    [expr {[llength $::empty_queries] ? [lrange $::empty_queries 0 2] : "every query of the $mode constraints matches"}]

estimate_parasitics -placement
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set lines [lsearch -all -inline -regexp [split $report \n] {\S}]
verdict constrained_$mode [expr {![llength $lines]}] \
    [expr {[llength $lines] ? "[llength $lines] lines from check_setup, first [lrange $lines 0 2]" : "check_setup clean"}]

# ------------------------------------------------------------------------------
# Reset and crossing bounds
# ------------------------------------------------------------------------------
# The bound is read from the worst path of each group, as the timer applies it.
set bound [expr {[info exists ::env(MAX_DELAY_NS)] ? $::env(MAX_DELAY_NS) : 13.333}]
set groups [list \
    "ch_clk to sys_clk" [list -from [get_clocks ch_clk] -to [get_clocks sys_clk]] \
    "sys_clk to ch_clk" [list -from [get_clocks sys_clk] -to [get_clocks ch_clk]] \
    "reset inputs"      [list -from [get_ports {ch_rst_n sys_rst_n}]]]
set wrong {}
foreach {group points} $groups {
    with_output_to_variable report { report_checks {*}$points -path_delay max -format full -digits 3 }
    if {![regexp -line {^\s*([0-9.]+)\s+[0-9.]+\s+max_delay\s*$} $report -> value]} {
        lappend wrong "$group: no max_delay"
    } elseif {abs($value - $bound) > 0.0005} {
        lappend wrong "$group: $value ns"
    }
}
verdict max_delay_$mode [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "bound is not $bound ns: [join $wrong {; }]" : "reset and crossing paths bounded at $bound ns"}]

# ------------------------------------------------------------------------------
# Placement and supplies
# ------------------------------------------------------------------------------
set legal [expr {![catch {check_placement -verbose} message]}]
verdict legal_placement $legal [expr {$legal ? "cells and macros legal" : $message}]

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict supply_$net $ok [expr {$ok ? "every instance reaches the $net grid" : $message}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
