# ==============================================================================
# fast_post_cts.tcl    SRAM clock pins balanced, then the common repair
# ==============================================================================
# At 11.764 ns the tree builder left one SRAM clock pin 0.33 ns ahead of the
# register tree, outside the spread that post_cts.tcl allows. Each such pin
# that arrives more than 0.1 ns ahead of the earliest register gets clock
# buffers on its own branch until it is inside that window. A pin late of the
# spread is left to post_cts.tcl to stop on.
set ::clock_tree_built 1
read_sdc $::env(RDC_SDC)
estimate_parasitics -placement

proc rdc_register_spread {} {
    set arrivals {}
    foreach pin [all_registers -clock ch_clk -clock_pins] {
        set cell [get_property [get_property [$pin instance] liberty_cell] name]
        if {[string match *lclkp* $cell] || [string match *sram* $cell]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# Early SRAM clock pins
# ------------------------------------------------------------------------------
set balance_cell sky130_fd_sc_hd__clkbuf_1
set earliest [expr {[lindex [rdc_register_spread] 0] - 0.10}]
set added 0
foreach pin [all_registers -clock ch_clk -clock_pins] {
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    if {![string match *sram* $cell]} continue
    set name [get_full_name $pin]
    set step 0
    while {[get_property $pin arrival_max_rise] < $earliest && $step < 4} {
        incr step
        incr added
        set before [get_property $pin arrival_max_rise]
        insert_buffer -load_pins [list $name] -buffer_cell $balance_cell \
            -buffer_name sram_clock_balance_$added -net_name sram_clock_balance_net_$added
        estimate_parasitics -placement
        puts [format "  %-36s %.3f -> %.3f ns, earliest register %.3f ns" \
            $name $before [get_property $pin arrival_max_rise] [expr {$earliest + 0.10}]]
    }
}
puts "SRAM clock balance buffers: $added"
if {$added} {
    detailed_placement
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] post_cts.tcl]
