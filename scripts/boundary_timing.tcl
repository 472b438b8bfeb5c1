# ==============================================================================
# boundary_timing.tcl    clock latency and port slack for integration
# ==============================================================================
# DB, SPEF and CORNER name the routed layout, its SPEF and the corner. The
# latency is taken without derates, as the parent balances its own tree
# against it. Port slack is that of mode func, with the block's derates.

proc fail {text} {
    puts "boundary_timing: FAIL $text"
    exit 1
}

foreach name {DB SPEF CORNER SRAM_LIB PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $cell_lib $::env(SRAM_LIB) $::env(DB) $::env(SPEF)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/clarence_rdc"}]_func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------
foreach {group inputs outputs} {
    adc  {adc_data0[*] adc_data1[*]}                 {}
    cmd  {cmd_valid cmd_data[*] det_ready}           {cmd_ready}
    det  {}                                          {det_valid det_data[*] det_resp}
    ecc  {ecc_n_valid ecc_n_be[*] ecc_n_data[*]}     {ecc_s_valid ecc_s_be[*] ecc_s_data[*]}
} {
    foreach delay {max min} {
        foreach {direction ports} [list in $inputs out $outputs] {
            if {![llength $ports]} { continue }
            if {$direction eq "in"} {
                set path [find_timing_paths -from [get_ports $ports] -path_delay $delay]
            } else {
                set path [find_timing_paths -to [get_ports $ports] -path_delay $delay]
            }
            if {$path eq ""} { fail "no $delay path at the $group ${direction}puts" }
            puts [format "SLACK %s %-3s %-3s %s %7.3f" $corner $group $direction $delay [get_property $path slack]]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------
unset_timing_derate
foreach clock {ch_clk sys_clk} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { fail "no register on $clock" }
    set line [format "LATENCY %s %-7s registers %4d min %.3f mean %.3f max %.3f" $corner $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
    if {$clock eq "ch_clk"} {
        set macros {}
        foreach pin [get_pins -hierarchical *u_macro/clk*] {
            lappend macros [get_property $pin arrival_max_rise]
        }
        if {[llength $macros] != 12} { fail "[llength $macros] SRAM clock pins, not 12" }
        append line [format " macros %d min %.3f max %.3f" [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
}
