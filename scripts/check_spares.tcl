# ==============================================================================
# check_spares.tcl    spare cell groups, ties, reach and scan
# ==============================================================================

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-16s %s" $name $detail]
    }
}

proc figure {name detail} {
    puts [format "FIGURE  %-14s %s" $name $detail]
}

# Anything the check cannot read ends it as a failure.
proc give_up {name detail} {
    puts [format "FAIL  %-16s %s" $name $detail]
    puts "check_spares: cannot check, exit 1"
    exit 1
}

proc first {items {count 3}} {
    return [join [lrange $items 0 [expr {$count - 1}]] ", "]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {DB CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up input "$name is not set" }
    if {![file readable $::env($name)]} { give_up input "no file $::env($name)" }
}

set distance_limit [expr {[info exists ::env(DISTANCE_UM)] ? $::env(DISTANCE_UM) : 100.0}]
set spacing_limit  [expr {[info exists ::env(SPACING_UM)] ? $::env(SPACING_UM) : 150.0}]
set share_limit    1.0
foreach value [list $distance_limit $spacing_limit] {
    if {![string is double -strict $value] || $value <= 0} { give_up input "limit '$value' is not a length in um" }
}

read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up input "no block in $::env(DB)" }
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::unit)} }

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
set spare_masters {
    nand2_0 sky130_fd_sc_hd__nand2_2
    nand2_1 sky130_fd_sc_hd__nand2_2
    nor2_0  sky130_fd_sc_hd__nor2_2
    nor2_1  sky130_fd_sc_hd__nor2_2
    inv_0   sky130_fd_sc_hd__inv_2
    inv_1   sky130_fd_sc_hd__inv_2
    a21oi_0 sky130_fd_sc_hd__a21oi_2
    o21ai_0 sky130_fd_sc_hd__o21ai_2
    mux2_0  sky130_fd_sc_hd__mux2_2
    xor2_0  sky130_fd_sc_hd__xor2_2
    buf_0   sky130_fd_sc_hd__buf_4
    buf_1   sky130_fd_sc_hd__buf_4
    nand4_0 sky130_fd_sc_hd__nand4_2
    nand4_1 sky130_fd_sc_hd__nand4_2
    nor4_0  sky130_fd_sc_hd__nor4_2
    nor4_1  sky130_fd_sc_hd__nor4_2
}
set tie_master sky130_fd_sc_hd__conb_1

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
# Spares and their tie cells are known by name. Of the other standard cells,
# taps, fill, decap and endcaps are physical, and every other one counts as
# logic, the design's own tie cells, clock and hold buffers and antenna
# diodes included.
set groups [dict create]
set spares [dict create]
set ties [dict create]
set strays {}
set counts [dict create logic 0 tap 0 fill 0 decap 0 endcap 0 other 0]
set logic_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_g([0-9]{3})_([a-z0-9]+(_[0-9])?)$} $name -> number kind]} {
            lappend strays $name
            continue
        }
        if {$kind eq "tie"} {
            dict set ties $inst $number
        } elseif {[dict exists $spare_masters $kind]} {
            dict set spares $inst $number
        } else {
            lappend strays $name
            continue
        }
        dict lappend groups $number $inst
        continue
    }
    if {![string match CORE* $type] && ![string match ENDCAP* $type]} {
        dict incr counts other
    } elseif {$type eq "CORE_WELLTAP" || [string match *__tap* $master_name]} {
        dict incr counts tap
    } elseif {[string match *__decap* $master_name]} {
        dict incr counts decap
    } elseif {$type eq "CORE_SPACER" || [string match *__fill* $master_name]} {
        dict incr counts fill
    } elseif {[string match ENDCAP* $type] || [$inst isEndCap]} {
        dict incr counts endcap
    } else {
        dict incr counts logic
        lappend logic_cells $inst
    }
}

if {[dict size $spares] == 0 && [dict size $ties] == 0} { give_up spare_groups "no spares in $::env(DB)" }
puts [format "Cells: %d logic, %d spares, %d spare ties, %d taps, %d fill, %d decap, %d endcaps, %d macros and others" \
    [dict get $counts logic] [dict size $spares] [dict size $ties] [dict get $counts tap] \
    [dict get $counts fill] [dict get $counts decap] [dict get $counts endcap] [dict get $counts other]]

# ------------------------------------------------------------------------------
# Spares in use
# ------------------------------------------------------------------------------
set used [dict create]
if {[info exists ::env(USED)]} {
    foreach name [split [string map {, " "} $::env(USED)]] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $spares $inst]} { give_up input "USED names $name, which is no spare" }
        dict set used $inst 1
    }
}

# ------------------------------------------------------------------------------
# Count and mix
# ------------------------------------------------------------------------------
set mix_faults {}
if {[llength $strays]} { lappend mix_faults "[llength $strays] cells named as no spare kind ([first $strays])" }
set numbers [lsort -integer [lmap number [dict keys $groups] {scan $number %d}]]
set expected 0
foreach number $numbers {
    if {$number != $expected} { lappend mix_faults [format "no group %03d" $expected] }
    set expected [expr {$number + 1}]
}
dict for {number insts} $groups {
    set group spare_g$number
    foreach {kind master_name} [concat $spare_masters [list tie $tie_master]] {
        set inst [$block findInst ${group}_$kind]
        if {$inst eq "NULL"} {
            lappend mix_faults "${group}_$kind missing"
        } elseif {[[$inst getMaster] getName] ne $master_name} {
            lappend mix_faults "${group}_$kind is [[$inst getMaster] getName]"
        }
    }
}
verdict spare_mix [expr {![llength $mix_faults]}] \
    [expr {[llength $mix_faults] ? "[llength $mix_faults] faults, first [first $mix_faults]" : "[dict size $groups] groups of 16 spares and a tie cell"}]

set logic_count [dict get $counts logic]
set share [expr {$logic_count ? 100.0 * [dict size $spares] / $logic_count : 0.0}]
figure spare_share [format "%d logic spares for %d logic cells, %.2f%%" [dict size $spares] $logic_count $share]
verdict spare_share [expr {$logic_count > 0 && $share >= $share_limit}] \
    [format "%.2f%% of the logic cells, at least %.0f%%" $share $share_limit]

# ------------------------------------------------------------------------------
# Group centres and spacing
# ------------------------------------------------------------------------------
# A group's centre is the centre of its cells' bounding box.
set centres {}
dict for {number insts} $groups {
    set x0 ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    lappend centres [list spare_g$number [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}

set widest 0.0
set widest_pair ""
foreach centre $centres {
    lassign $centre name x y
    set nearest ""
    foreach other $centres {
        lassign $other other_name ox oy
        if {$other_name eq $name} continue
        set d [expr {hypot($ox - $x, $oy - $y)}]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
            set nearest_name $other_name
        }
    }
    if {$nearest ne "" && $nearest >= $widest} {
        set widest $nearest
        set widest_pair "$name to $nearest_name"
    }
}
if {[llength $centres] < 2} {
    verdict spare_spacing 0 "[llength $centres] group, no neighbour to measure"
} else {
    figure group_spacing [format "%.1f um, %s" $widest $widest_pair]
    verdict spare_spacing [expr {$widest <= $spacing_limit}] \
        [format "largest distance from a group to its nearest neighbour %.1f um, at most %.1f um" $widest $spacing_limit]
}

# ------------------------------------------------------------------------------
# Reach of logic cells
# ------------------------------------------------------------------------------
# Group centres are sorted by x, so the search for the nearest one stops
# once the x distance alone exceeds the best found.
set centres [lsort -real -index 1 $centres]
set xs [lmap centre $centres {lindex $centre 1}]
proc nearest_group {x y} {
    set count [llength $::centres]
    set low 0
    set high $count
    while {$low < $high} {
        set mid [expr {($low + $high) / 2}]
        if {[lindex $::xs $mid] < $x} { set low [expr {$mid + 1}] } else { set high $mid }
    }
    set best ""
    set best_name ""
    for {set i $low} {$i < $count} {incr i} {
        lassign [lindex $::centres $i] name gx gy
        if {$best ne "" && $gx - $x > $best} break
        set d [expr {hypot($gx - $x, $gy - $y)}]
        if {$best eq "" || $d < $best} { set best $d; set best_name $name }
    }
    for {set i [expr {$low - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $::centres $i] name gx gy
        if {$best ne "" && $x - $gx > $best} break
        set d [expr {hypot($gx - $x, $gy - $y)}]
        if {$best eq "" || $d < $best} { set best $d; set best_name $name }
    }
    return [list $best $best_name]
}

set unplaced 0
set farthest -1.0
set beyond 0
foreach inst $logic_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    lassign [nearest_group $x $y] d group
    if {$d > $distance_limit} { incr beyond }
    if {$d > $farthest} {
        set farthest $d
        set worst [format "%s (%s) at (%.1f, %.1f) um, nearest group %s" [$inst getName] [[$inst getMaster] getName] $x $y $group]
    }
}
if {$unplaced} {
    verdict spare_reach 0 "$unplaced of [llength $logic_cells] logic cells unplaced, so their reach is not measured"
} elseif {![llength $logic_cells]} {
    verdict spare_reach 0 "no logic cells"
} else {
    figure cell_distance [format "%.1f um, %s" $farthest $worst]
    verdict spare_reach [expr {$beyond == 0}] \
        [format "%d of %d logic cells beyond %.1f um of a group centre, farthest %.1f um" $beyond [llength $logic_cells] $distance_limit $farthest]
}

# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------
set tie_faults {}
dict for {inst number} $ties {
    set group spare_g$number
    set net [$block findNet ${group}_lo]
    set lo [$inst findITerm LO]
    set hi [$inst findITerm HI]
    if {$net eq "NULL"} {
        lappend tie_faults "no net ${group}_lo"
        continue
    }
    if {$lo eq "NULL" || [$lo getNet] ne $net} { lappend tie_faults "${group}_lo not driven by ${group}_tie/LO" }
    if {$hi ne "NULL" && [$hi getNet] ne "NULL"} { lappend tie_faults "${group}_tie/HI on [[$hi getNet] getName]" }
    foreach bterm [$net getBTerms] { lappend tie_faults "${group}_lo reaches port [$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {$iterm eq $lo} continue
        set other [$iterm getInst]
        if {![dict exists $spares $other] || [dict get $spares $other] ne $number || ![$iterm isInputSignal]} {
            lappend tie_faults "[$other getName]/[[$iterm getMTerm] getName] on ${group}_lo"
        }
    }
}

set open_faults {}
dict for {inst number} $spares {
    if {[dict exists $used $inst]} continue
    set net [$block findNet spare_g${number}_lo]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$iterm getNet] ne $net} {
                lappend tie_faults "$pin on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]"
            }
        } elseif {[$iterm getNet] ne "NULL"} {
            lappend open_faults "$pin drives [[$iterm getNet] getName]"
        }
    }
}
verdict spare_ties [expr {![llength $tie_faults]}] \
    [expr {[llength $tie_faults] ? "[llength $tie_faults] faults, first [first $tie_faults]" : "every spare input on its own group's tie net, nothing else on it"}]
verdict spare_outputs [expr {![llength $open_faults]}] \
    [expr {[llength $open_faults] ? "[llength $open_faults] outputs connected, first [first $open_faults]" : "every spare output and tie HI open"}]

# A spare in use must have every signal pin on a net, and each output must
# reach another pin.
if {[dict size $used]} {
    set use_faults {}
    foreach inst [dict keys $used] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                lappend use_faults "[$inst getName]/$pin open"
                lappend pins "$pin=open"
                continue
            }
            lappend pins "$pin=[$net getName]"
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend use_faults "[$inst getName]/$pin drives nothing"
            }
        }
        puts [format "USED  %-24s %s" [$inst getName] [join $pins " "]]
    }
    verdict spare_used [expr {![llength $use_faults]}] \
        [expr {[llength $use_faults] ? "[llength $use_faults] faults, first [first $use_faults]" : "[dict size $used] spares in use, fully connected"}]
}

# ------------------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------------------
set fixed_faults {}
foreach inst [concat [dict keys $spares] [dict keys $ties]] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend fixed_faults "[$inst getName] [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} { lappend fixed_faults "[$inst getName] not dont-touch" }
}
verdict spare_fixed [expr {![llength $fixed_faults]}] \
    [expr {[llength $fixed_faults] ? "[llength $fixed_faults] faults, first [first $fixed_faults]" : "[expr {[dict size $spares] + [dict size $ties]}] spare and tie cells fixed and dont-touch"}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_faults {}
foreach inst [concat [dict keys $spares] [dict keys $ties]] {
    set master [$inst getMaster]
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {[$master isSequential] || $clocked} { lappend scan_faults "[$inst getName] is sequential ([$master getName])" }
}

# Chain report lines: chain INDEX CLOCK LENGTH flops FIRST LAST
set chains 0
set report [open $::env(CHAINS)]
set line_number 0
while {[gets $report line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {![regexp {^chain (\d+) (\S+) (\d+) flops (\S+) (\S+)$} $line -> index clock length first_flop last_flop]} {
        close $report
        give_up spare_scan "$::env(CHAINS) line $line_number not understood: $line"
    }
    incr chains
    foreach name [list $first_flop $last_flop] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            close $report
            give_up spare_scan "chain $index lists $name, which is not in $::env(DB)"
        }
        if {[dict exists $spares $inst] || [dict exists $ties $inst]} { lappend scan_faults "$name in chain $index" }
    }
}
close $report
if {!$chains} { give_up spare_scan "no chains in $::env(CHAINS)" }

# Nets of the scan ports, through the repeaters of the enable tree and of the
# chain ends. Spares are never followed, since one on these nets is a fault.
proc repeater {inst} {
    if {[dict exists $::spares $inst] || [dict exists $::ties $inst]} { return 0 }
    regexp {__(clk)?inv|__bufinv|__(clk)?buf_|__bufbuf|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]
}

proc nets_after {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending each]
        foreach iterm [$each getITerms] {
            if {![$iterm isInputSignal] || ![repeater [$iterm getInst]]} continue
            foreach out [[$iterm getInst] getITerms] {
                set next [$out getNet]
                if {![$out isOutputSignal] || $next eq "NULL" || $next in $found} continue
                lappend found $next
                lappend pending $next
            }
        }
    }
    return $found
}

proc nets_before {net} {
    set found [list $net]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![repeater [$driver getInst]]} break
        set input [[$driver getInst] getFirstInput]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [$input getNet] in $found} break
        set net [$input getNet]
        lappend found $net
    }
    return $found
}

set scan_nets [dict create]
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "scan_en" && ![string match scan_in* $name] && ![string match scan_out* $name]} continue
    incr ports
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set nets [expr {[string match scan_out* $name] ? [nets_before $net] : [nets_after $net]}]
    foreach each $nets { dict set scan_nets $each $name }
}
if {[$block findBTerm scan_en] eq "NULL" || $ports < 3} { give_up spare_scan "no scan_en, scan_in and scan_out ports in $::env(DB)" }

foreach inst [concat [dict keys $spares] [dict keys $ties]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $scan_nets $net]} {
            lappend scan_faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([dict get $scan_nets $net])"
        }
    }
}
verdict spare_scan [expr {![llength $scan_faults]}] \
    [expr {[llength $scan_faults] ? "[llength $scan_faults] faults, first [first $scan_faults]" : "no spare sequential, in the $chains chains or on the [dict size $scan_nets] scan port nets"}]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
