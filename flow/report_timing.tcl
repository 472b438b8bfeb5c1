# ==============================================================================
# report_timing.tcl    setup and hold of a stage at one corner
# ==============================================================================
# DB names the database, SDC the mode's constraints and CORNER the Liberty
# corner (ss_100C_1v60 by default). Clocks are ideal before the tree is built
# and propagated after it.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)

# The compact derivative's platform copy carries the updated layer RC.
if {[info exists ::env(RC_PLATFORM)] && $::env(RC_PLATFORM) ne ""} {
    source $::env(RC_PLATFORM)/setRC.tcl
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# After the tree, the port budgets count from the mean clock arrival.
set tree [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] || [llength [get_cells -quiet -hierarchical *clkbuf*]]}]
if {$tree} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
read_sdc $::env(SDC)
if {$tree} { set_propagated_clock [all_clocks] }

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
foreach clock {ch_clk sys_clk} {
    foreach {side kind} {max setup min hold} {
        with_output_to_variable text { report_checks -path_delay $side -to [get_clocks $clock] -format end -group_path_count 1 }
        set slack none
        regexp {(-?\d+\.\d+)\s*\(?(VIOLATED|MET)\)?\s*$} [string trim $text] -> slack
        foreach line [split $text \n] {
            if {[regexp {^\S+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+)} $line -> value]} { set slack $value }
        }
        puts [format "%-8s %-5s worst slack %s ns" $clock $kind $slack]
    }
}

proc loop_slack {label from to} {
    set from_pins [get_pins -quiet $from]
    set to_pins [get_pins -quiet $to]
    if {![llength $from_pins] || ![llength $to_pins]} {
        puts [format "%-28s no registers match" $label]
        return
    }
    report_checks -path_delay max -from $from_pins -to $to_pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
puts "\nACS recursion"
loop_slack acs {u_detector.u_acs.path_metric*/CLK} {u_detector.u_acs.path_metric*/D}
puts "\nFIR stages"
loop_slack fir {u_equalizer.u_fir.*/CLK} {u_equalizer.u_fir.*/D}
puts "\nWorst endpoints"
report_checks -path_delay max -path_group {ch_clk sys_clk} -group_path_count 15 -format end -digits 3
puts "\nWorst paths"
report_checks -path_delay max -path_group {ch_clk sys_clk} -group_path_count 2 -format full -digits 3
puts "\nWorst hold"
report_checks -path_delay min -group_path_count 3 -format full -digits 3
