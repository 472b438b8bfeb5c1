# ==============================================================================
# scan_stitch.tcl    eight scan chains stitched by placement
# ==============================================================================
set block [ord::get_db_block]
set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Chains 0 to 5 shift on ch_clk, 6 and 7 on sys_clk.
set chain_plan {ch_clk {0 1 2 3 4 5} sys_clk {6 7}}

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# The pins are fixed before this step, so the flow skips its own first
# placement. Chains follow cell positions, so one is made here.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# Returns the clock port behind a clock pin's net, through clock gates and
# buffers, whether the clock arrives inverted and whether a gate stands in it.
proc clock_source {net} {
    set inverted 0
    set gated 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted $gated] }
        }
        set driver [output_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lclkp* $master]} {
            set gated 1
            set net [input_net $inst CLK]
        } elseif {[string match *inv* $master]} {
            set inverted [expr {!$inverted}]
            set net [input_net $inst A]
        } elseif {[string match *buf* $master]} {
            set net [input_net $inst A]
        } else {
            break
        }
    }
    return {}
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set source [clock_source [input_net $inst CLK]]
    if {![llength $source]} {
        utl::error FLW 721 "scan flop [$inst getName] has no clock port behind it"
    }
    lassign $source clock inverted gated
    set falling [expr {[regexp {_s(df|edf)[a-z]*n_} [[$inst getMaster] getName]] != $inverted}]
    dict set flops $inst [list $clock $falling $gated]
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# A first stage takes a signal of another clock, a reset port or a constant
# into D, and its Q feeds only the second stage. The pair is kept together,
# with the second stage shifting from the first stage's Q, so that no chain
# ends on a first stage and no first stage gains a second reader.
proc first_stage_input {inst clock flops} {
    set net [input_net $inst D]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {ch_rst_n sys_rst_n}} { return 1 }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
    if {[dict exists $flops $source]} {
        return [expr {[lindex [dict get $flops $source] 0] ne $clock}]
    }
    return 0
}

set second_of {}
dict for {inst info} $flops {
    set clock [lindex $info 0]
    if {![first_stage_input $inst $clock $flops]} continue
    set q [input_net $inst Q]
    if {$q eq "NULL" || [llength [$q getBTerms]]} continue
    set loads [lsearch -all -inline -not [$q getITerms] [$inst findITerm Q]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $next]} continue
    if {[lindex [dict get $flops $next] 0] ne $clock} continue
    dict set second_of $inst $next
}

# ------------------------------------------------------------------------------
# Chain tails
# ------------------------------------------------------------------------------
# scan_out must be known after a reset in mode func, where the last flop of
# each chain drives it. A tail is therefore a rising-edge flop with an
# asynchronous reset on a free-running clock, whose D cone reaches only
# ports and other such flops of its own clock, so that it holds a known
# value from the reset on. No synchronizer's first stage qualifies.
proc has_reset {inst} {
    foreach pin {RESET_B SET_B} {
        set net [input_net $inst $pin]
        if {$net eq "NULL"} continue
        set driver [output_iterm $net]
        if {$driver ne "" && [string match *conb* [[[$driver getInst] getMaster] getName]]} { return 0 }
        return 1
    }
    return 0
}

proc known_after_reset {inst clock flops} {
    set pending [list [input_net $inst D]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 400} { return 0 }
        if {[llength [$net getBTerms]]} continue
        set driver [output_iterm $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master getType] eq "BLOCK"} { return 0 }
        if {[dict exists $flops $source]} {
            if {![has_reset $source] || [lindex [dict get $flops $source] 0] ne $clock} { return 0 }
            continue
        }
        if {[$master isSequential]} { return 0 }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    return 1
}

set tail_candidates [dict create]
set paired_stages [concat [dict keys $second_of] [dict values $second_of]]
dict for {inst info} $flops {
    lassign $info clock falling gated
    if {$falling || $gated || $inst in $paired_stages} continue
    if {[first_stage_input $inst $clock $flops] || ![has_reset $inst]} continue
    if {[known_after_reset $inst $clock $flops]} { dict set tail_candidates $inst 1 }
}
puts "Scan stitching: [dict size $tail_candidates] flops qualify as chain tails"

# Units are single flops or synchronizer pairs, placed at their first flop.
set units {}
set paired [dict values $second_of]
dict for {inst info} $flops {
    if {$inst in $paired} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lassign [$inst getLocation] x y
    lappend units [list [lindex $info 0] [lindex $info 1] $x $y $members]
}
puts "Scan stitching: [dict size $flops] flops, [dict size $second_of] synchronizer pairs"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each clock's flops are cut into horizontal bands of equal length, one a
# chain. A band is walked as a serpentine of strips about one flop pitch high,
# an even number of them, so that each chain starts and ends at the west edge
# beside its scan pins. Falling-edge flops lead their chain.
proc order_band {band} {
    set ys [lmap unit $band {lindex $unit 3}]
    set xs [lmap unit $band {lindex $unit 2}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set pitch [expr {sqrt(double($span_x) * $span_y / [llength $band])}]
    set strips [expr {max(2, 2 * int(round($span_y / $pitch / 2.0)))}]
    set height [expr {double($span_y) / $strips}]

    set rows [lrepeat $strips {}]
    foreach unit $band {
        set row [expr {min($strips - 1, int(([lindex $unit 3] - $y0) / $height))}]
        lset rows $row [concat [lindex $rows $row] [list $unit]]
    }
    set order {}
    for {set row 0} {$row < $strips} {incr row} {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 2 $direction [lindex $rows $row]]
    }
    return [concat [lsearch -all -inline -index 1 $order 1] [lsearch -all -inline -index 1 $order 0]]
}

# Each chain ends on the qualifying flop nearest its band's end. Such flops
# are few in some bands, so a band may take one from a neighbouring band.
proc tail_units {domain candidates} {
    set tails {}
    foreach unit $domain {
        set members [lindex $unit 4]
        if {[llength $members] == 1 && [dict exists $candidates [lindex $members 0]]} {
            lappend tails $unit
        }
    }
    return $tails
}

proc pick_tail {band tails} {
    lassign [lindex $band end] - - x y
    set best ""
    foreach unit $tails {
        set distance [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $unit] }
    }
    if {$best eq ""} {
        utl::error FLW 724 "no flop with a reset qualifies as a chain tail on [lindex $band 0 0]"
    }
    return [lindex $best 1]
}

proc flop_count {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units {llength [lindex $unit 4]}]
}

set chains {}
foreach {clock indexes} $chain_plan {
    set domain [lsort -real -index 3 [lsearch -all -inline -index 0 $units $clock]]
    set total [flop_count $domain]
    if {!$total} {
        utl::error FLW 722 "no scan flops on $clock"
    }
    set start 0
    set done 0
    foreach index $indexes position [lsearch -all $indexes *] {
        set goal [expr {round(double($total) * ($position + 1) / [llength $indexes])}]
        set end $start
        while {$end < [llength $domain] && $done < $goal} {
            incr done [llength [lindex $domain $end 4]]
            incr end
        }
        dict set bands $index [order_band [lrange $domain $start [expr {$end - 1}]]]
        set start $end
    }

    set tails [tail_units $domain $tail_candidates]
    foreach index $indexes {
        set tail [pick_tail [dict get $bands $index] $tails]
        set tails [lsearch -all -inline -not -exact $tails $tail]
        dict set tail_of $index $tail
    }
    set taken [dict values $tail_of]
    foreach index $indexes {
        set band [lmap unit [dict get $bands $index] { expr {$unit in $taken ? [continue] : $unit} }]
        dict set chains $index [list $clock [concat [order_band $band] [list [dict get $tail_of $index]]]]
    }
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $q connect $net
    }
    return [$q getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 723 "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

# The chain report is read by the scan shift simulation and the layout checks.
set report_path $::env(RESULTS_DIR)/scan_chains.rpt
set report [open $report_path w]
puts $report "# chain  index  clock  length  flops  first  last"

dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain clock band
    set previous [port_net "scan_in\[$index\]"]
    set length 0
    set wire 0.0
    set last_place {}
    set first_flop [lindex $band 0 4 0]
    set last_flop [lindex $band end 4 end]
    foreach unit $band {
        foreach flop [lindex $unit 4] {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop]
            lassign [$flop getLocation] x y
            if {[llength $last_place]} {
                set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
            }
            set last_place [list $x $y]
            incr length
        }
    }

    # scan_out is tied low in the RTL: the tie goes and the chain's last Q takes the port.
    set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match *conb* [[$driver getMaster] getName]]} {
                $iterm disconnect
                set used 0
                foreach term [$driver getITerms] {
                    if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} { incr used }
                }
                if {!$used} { odb::dbInst_destroy $driver }
            }
        }
        $out disconnect
        if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
    $out connect $previous

    puts [format "  chain %d  %-8s %6d flops  %8.0f um between flops" $index $clock $length [expr {$wire / $dbu_per_um}]]
    puts $report [format "chain %d %s %d flops %s %s" $index $clock $length [$first_flop getName] [$last_flop getName]]
}
close $report
puts "Scan stitching: chain report $report_path"
