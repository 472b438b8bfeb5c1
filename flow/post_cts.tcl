# ==============================================================================
# post_cts.tcl    port budgets on the built tree, then repair
# ==============================================================================
# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(RDC_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Every SRAM clock pin must hang on a leaf of the ch_clk register tree and
# arrive within 0.1 ns of the registers' own spread, so that the capture and
# write registers at its faces see little skew against the macro and the
# 0.15 ns hold margin covers the rest. A separate macro tree would clock the
# banks early, so the flow stops on one.
set sram_tolerance 0.10
set register_arrivals {}
set sram_pins {}
foreach pin [all_registers -clock ch_clk -clock_pins] {
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    if {[string match *lclkp* $cell]} continue
    if {[string match *sram* $cell]} {
        lappend sram_pins $pin
    } else {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest   [tcl::mathfunc::max {*}$register_arrivals]
set mean     [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "ch_clk registers: %d, arrival %.3f to %.3f ns, mean %.3f ns" \
    [llength $register_arrivals] $earliest $latest $mean]
foreach pin $sram_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "  %-36s %.3f ns (%+.3f ns from the mean)" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    if {$arrival < $earliest - $sram_tolerance || $arrival > $latest + $sram_tolerance} {
        utl::error FLW 741 "[get_full_name $pin] is clocked outside the register tree's spread"
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
