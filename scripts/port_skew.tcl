# ==============================================================================
# port_skew.tcl    clock arrival of port registers against the mean
# ==============================================================================
# DB names a database, or DEF a DEF (read with the kit's LEFs). CORNER is one
# of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95. SPEF, when set, names that
# corner's extraction; without it the wires are estimated from placement.
# MODE is func (default) or shift.

proc fail {text} {
    puts "port_skew: FAIL $text"
    exit 1
}

foreach name {CORNER PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set sdc      [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/clarence_rdc"}]_${mode}.sdc
foreach file [list $cell_lib $sram_lib $sdc] {
    if {![file exists $file]} { fail "missing $file" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(DB)]} {
    if {![file exists $::env(DB)]} { fail "no database $::env(DB)" }
    read_db $::env(DB)
    set source $::env(DB)
} elseif {[info exists ::env(DEF)]} {
    if {![file exists $::env(DEF)]} { fail "no DEF $::env(DEF)" }
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_def $::env(DEF)
    set source $::env(DEF)
} else {
    fail "set DB or DEF"
}

# The memory has a typical view only, which stands in at every corner
read_liberty $cell_lib
read_liberty $sram_lib
read_sdc $sdc

# ------------------------------------------------------------------------------
# Clocks and wires
# ------------------------------------------------------------------------------
# A clock whose port drives the registers' net directly has no tree yet.
# Its clock is then ideal and every register sees the same arrival.
set block [ord::get_db_block]
set trees {}
foreach clock {ch_clk sys_clk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} { fail "$clock has no net" }
    if {[llength [$net getITerms]] > 64} {
        puts "port_skew: $clock has no clock tree, so its arrival is ideal"
    } else {
        lappend trees $clock
    }
}
if {[llength $trees]} {
    set_propagated_clock [get_clocks $trees]
}

if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} { fail "no SPEF $::env(SPEF)" }
    read_spef $::env(SPEF)
    set wires "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ------------------------------------------------------------------------------
# Arrival of each register
# ------------------------------------------------------------------------------
# The arrival is the midpoint of the early and late rising arrival at the
# clock pin, so that the derates do not count as skew. An ideal clock arrives
# at 0 everywhere. Clock gates are no registers of the tree.
proc arrival {pin clock} {
    if {$clock ni $::trees} { return 0.0 }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { fail "no arrival at [get_full_name $pin]" }
    expr {($late + $early) / 2.0}
}

set clock_pin {}
set domain    {}
set has_macro 0
foreach clock {ch_clk sys_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        set cell [get_property [get_property $inst liberty_cell] name]
        if {[string match *lclkp* $cell]} continue
        if {[string match *sram* $cell]} { set has_macro 1 }
        set name [[sta::sta_to_db_inst $inst] getName]
        dict set clock_pin $name $pin
        dict set clock_pin_name $name [get_property $pin lib_pin_name]
        dict set domain $name $clock
        set total [expr {$total + [arrival $pin $clock]}]
        incr count
    }
    if {$count == 0} { fail "no registers on $clock" }
    dict set mean $clock [expr {$total / $count}]
    dict set registers $clock $count
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
    set inputs  [get_ports {scan_in[*]}]
    set outputs [get_ports {scan_out[*]}]
} else {
    set inputs  [get_ports {adc_data0[*] adc_data1[*] cmd_valid cmd_data[*] det_ready ecc_n_*}]
    set outputs [get_ports {cmd_ready det_valid det_data[*] det_resp ecc_s_*}]
}

# Paths are followed through combinational cells of the netlist, and stop at
# registers, clock gates and macros. A register reached at its clock pin is
# not on a data path.
proc stops_at {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master getType] eq "BLOCK" || [string match *lclkp* [$master getName]]}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {($direction eq "in") == [$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc port_path_registers {port direction} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { fail "port $port has no net" }
    set queue   [list $net]
    set seen    [dict create $net 1]
    set reached {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $::clock_pin $name]} {
                if {[[$iterm getMTerm] getName] ne [dict get $::clock_pin_name $name]} {
                    lappend reached $name
                }
                continue
            }
            if {[stops_at $inst]} continue
            foreach next [signal_iterms $inst [expr {$direction eq "in" ? "out" : "in"}]] {
                set next_net [$next getNet]
                if {![dict exists $seen $next_net]} {
                    dict set seen $next_net 1
                    lappend queue $next_net
                }
            }
        }
    }
    return [lsort -unique $reached]
}

set port_registers {}
foreach {ports direction} [list $inputs in $outputs out] {
    foreach port $ports {
        set port_name [get_full_name $port]
        set reached [port_path_registers $port_name $direction]
        if {![llength $reached]} { fail "port $port_name has no register on its path" }
        foreach name $reached {
            dict lappend port_registers $name $port_name
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# A register may lie within 2% of the period or 300 ps of the mean, whichever
# is larger, and within 3% or 500 ps in a block with macros.
set percent [expr {$has_macro ? 3.0 : 2.0}]
set floor   [expr {$has_macro ? 0.5 : 0.3}]

puts "port_skew: $source, mode $mode, corner $corner, wires $wires"
set failed 0
foreach clock {ch_clk sys_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {max($percent / 100.0 * $period, $floor)}]
    set worst  0.0
    set worst_name ""
    set count  0
    dict for {name ports} $port_registers {
        if {[dict get $domain $name] ne $clock} continue
        incr count
        set offset [expr {[arrival [dict get $clock_pin $name] $clock] - [dict get $mean $clock]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) > $limit} {
            incr failed
            if {$failed <= 20} {
                puts [format "  %-8s %-48s %+7.3f ns  (%s)" $clock $name $offset [lindex $ports 0]]
            }
        }
    }
    puts [format "  %-8s mean %7.3f ns over %5d registers, %4d on port paths, worst %+7.3f ns (limit %.3f) %s" \
        $clock [dict get $mean $clock] [dict get $registers $clock] $count $worst $limit $worst_name]
    puts "FIGURE port_skew_${clock}_${corner}_ns [format %.3f [expr {abs($worst)}]]"
}

if {$failed} { fail "$failed port registers lie beyond the limit" }
puts "port_skew: PASS"
