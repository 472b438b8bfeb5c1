# ==============================================================================
# spares.tcl    spare cell groups for metal-only changes
# ==============================================================================
set ::spare_block [ord::get_db_block]
set ::spare_db    [ord::get_db]
set ::spare_unit  [[$::spare_db getTech] getDbUnitsPerMicron]

proc spare_dbu {value} { expr {round($value * $::spare_unit)} }

# ------------------------------------------------------------------------------
# Group contents and grid
# ------------------------------------------------------------------------------
set ::spare_kinds {
    nand4 sky130_fd_sc_hd__nand4_2 2
    nor4  sky130_fd_sc_hd__nor4_2  2
    xor2  sky130_fd_sc_hd__xor2_2  1
    mux2  sky130_fd_sc_hd__mux2_2  1
    a21oi sky130_fd_sc_hd__a21oi_2 1
    o21ai sky130_fd_sc_hd__o21ai_2 1
    nand2 sky130_fd_sc_hd__nand2_2 2
    nor2  sky130_fd_sc_hd__nor2_2  2
    buf   sky130_fd_sc_hd__buf_4   2
}
set ::spare_tie_master sky130_fd_sc_hd__conb_1
set ::spare_inv_master sky130_fd_sc_hd__inv_2

set pitch    [spare_dbu [expr {[info exists ::env(RDC_SPARE_PITCH)] ? $::env(RDC_SPARE_PITCH) : 140.0}]]
set reach    [spare_dbu [expr {[info exists ::env(RDC_SPARE_REACH)] ? $::env(RDC_SPARE_REACH) : 100.0}]]
set sample   [spare_dbu 10.0]
set ::spare_search_y [spare_dbu 40.0]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Each row keeps a sorted list of taken spans. Every placed instance counts,
# taps, face registers, ECC stages and macros included.
set ::spare_rows {}
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set ::spare_site_width [[[lindex [lindex $::spare_rows 0] 3] getSite] getWidth]
set ::spare_row_height [[[lindex [lindex $::spare_rows 0] 3] getSite] getHeight]

set ::spare_taken [dict create]
foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
        dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
    }
}

# The free span of a width in sites nearest to x in a row segment, or ""
proc nearest_x {entry x width} {
    lassign $entry y x_low x_high
    set w [expr {$width * $::spare_site_width}]
    set spans {}
    if {[dict exists $::spare_taken $y]} { set spans [lsort -integer -index 0 [dict get $::spare_taken $y]] }
    lappend spans [list $x_high $x_high]
    set best ""
    set gap_start $x_low
    foreach span $spans {
        lassign $span a b
        set start [expr {$x_low + (($gap_start - $x_low + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
        set end [expr {min($a, $x_high)}]
        if {$start + $w <= $end} {
            set candidate [expr {min(max($x, $start), $end - $w)}]
            set candidate [expr {$x_low + (($candidate - $x_low) / $::spare_site_width) * $::spare_site_width}]
            if {$candidate < $start} { incr candidate $::spare_site_width }
            if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
        }
        set gap_start [expr {max($gap_start, $b)}]
    }
    return $best
}

# The free span nearest to a point, over the rows within search_y.
proc nearest_slot {x y width} {
    set best ""
    set best_cost 0
    foreach entry $::spare_rows {
        set row_y [lindex $entry 0]
        set dy [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
        if {$dy > $::spare_search_y} continue
        set slot_x [nearest_x $entry [expr {$x - $width * $::spare_site_width / 2}] $width]
        if {$slot_x eq ""} continue
        set cost [expr {abs($slot_x + $width * $::spare_site_width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $slot_x $entry]
            set best_cost $cost
        }
    }
    return $best
}

proc take {y x0 x1} { dict lappend ::spare_taken $y [list $x0 $x1] }

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
proc sites_of {master_name} {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 781 "no cell $master_name" }
    return [expr {[$master getWidth] / $::spare_site_width}]
}

proc place_cell {name master_name x y} {
    set master [$::spare_db findMaster $master_name]
    set width [sites_of $master_name]
    set slot [nearest_slot $x $y $width]
    if {$slot eq ""} { utl::error FLW 782 "no free sites for $name near ($x, $y)" }
    lassign $slot slot_x entry
    lassign $entry row_y - - row
    set inst [odb::dbInst_create $::spare_block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $slot_x $row_y
    $inst setPlacementStatus FIRM
    take $row_y $slot_x [expr {$slot_x + $width * $::spare_site_width}]
    return $inst
}

# The tie cell stands between the group's two inverters with one free site on
# each side, since conb_1 abutting some cells breaks the kit's npc.2 rule.
proc place_tie_unit {group x y} {
    set inv_sites [sites_of $::spare_inv_master]
    set tie_sites [sites_of $::spare_tie_master]
    set width [expr {2 * $inv_sites + $tie_sites + 2}]
    set slot [nearest_slot $x $y $width]
    if {$slot eq ""} { utl::error FLW 783 "no free sites for the tie unit of group $group" }
    lassign $slot slot_x entry
    lassign $entry row_y - - row
    set insts {}
    set offset 0
    foreach {name master_name gap} [list inv_0 $::spare_inv_master 1 tie $::spare_tie_master 1 inv_1 $::spare_inv_master 0] {
        set inst_name [expr {$name eq "tie" ? "${group}_tie" : "${group}_$name"}]
        set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $master_name] $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$slot_x + $offset * $::spare_site_width}] $row_y
        $inst setPlacementStatus FIRM
        lappend insts $inst
        incr offset [expr {[sites_of $master_name] + $gap}]
    }
    take $row_y $slot_x [expr {$slot_x + $width * $::spare_site_width}]
    return $insts
}

set ::spare_groups {}
proc add_group {x y} {
    set group [format "spare_g%03d" [llength $::spare_groups]]
    set insts [place_tie_unit $group $x $y]
    set tie [lindex $insts 1]
    foreach {kind master_name count} $::spare_kinds {
        for {set k 0} {$k < $count} {incr k} {
            lappend insts [place_cell ${group}_${kind}_$k $master_name $x $y]
        }
    }

    # Inputs held low by the group's tie cell, outputs open
    set net [odb::dbNet_create $::spare_block ${group}_lo]
    $net setSigType SIGNAL
    [$tie findITerm LO] connect $net
    foreach inst $insts {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }

    # Repair and resizing leave the group and its tie net alone
    foreach inst $insts { $inst setDoNotTouch 1 }
    $net setDoNotTouch 1

    # Centre of the group's cells
    set x0 "" ; set y0 "" ; set x1 "" ; set y1 ""
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
        set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
        set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
        set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    }
    lappend ::spare_groups [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc nearest_group {x y} {
    set best -1
    foreach entry $::spare_groups {
        lassign $entry - gx gy
        set d [expr {hypot($gx - $x, $gy - $y)}]
        if {$best < 0 || $d < $best} { set best $d }
    }
    return $best
}


# Sample points along every row, and the grid squares that hold any
set core [$::spare_block getCoreArea]
set samples {}
foreach entry $::spare_rows {
    lassign $entry y x_low x_high
    for {set x [expr {$x_low + $sample / 2}]} {$x < $x_high} {incr x $sample} {
        lappend samples [list $x [expr {$y + $::spare_row_height / 2}]]
    }
}

# Grid squares in order of their row area, fullest first. A square gets a
# group, aimed at the row point nearest its centre, while any of its row area
# is out of reach of the groups placed so far.
set squares [dict create]
foreach point $samples {
    lassign $point x y
    dict lappend squares "[expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]" $point
}

set order {}
dict for {key points} $squares {
    lappend order [list [llength $points] $key]
}
set order [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $order]]

foreach entry $order {
    set key [lindex $entry 1]
    lassign $key i j
    set cx [expr {[$core xMin] + $i * $pitch + $pitch / 2}]
    set cy [expr {[$core yMin] + $j * $pitch + $pitch / 2}]
    set open 0
    set target ""
    foreach point [dict get $squares $key] {
        lassign $point x y
        if {[nearest_group $x $y] > $reach || [llength $::spare_groups] == 0} { set open 1 }
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$target eq "" || $d < [lindex $target 0]} { set target [list $d $x $y] }
    }
    if {!$open} continue
    add_group [lindex $target 1] [lindex $target 2]
}
set grid_groups [llength $::spare_groups]

# Row area left out of reach of every group gets a group of its own
set uncovered {}
foreach point $samples {
    lassign $point x y
    if {[nearest_group $x $y] > $reach} { lappend uncovered $point }
}
while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] x y
    add_group $x $y
    lassign [lindex $::spare_groups end] - gx gy
    set left {}
    foreach point $uncovered {
        lassign $point px py
        if {hypot($gx - $px, $gy - $py) > $reach} { lappend left $point }
    }
    if {[llength $left] == [llength $uncovered]} {
        utl::error FLW 784 "a group placed for ([expr {$x / double($::spare_unit)}], [expr {$y / double($::spare_unit)}]) um covers none of it"
    }
    set uncovered $left
}

set spare_count [expr {[llength $::spare_groups] * 16}]
puts [format "Spare cells: %d groups (%d on the grid, %d added for reach), %d cells and %d tie cells" \
    [llength $::spare_groups] $grid_groups [expr {[llength $::spare_groups] - $grid_groups}] $spare_count [llength $::spare_groups]]
