# ==============================================================================
# face_registers.tcl    capture and write registers under their SRAM pins
# ==============================================================================
# Each register of a face strip is placed in one of the strip's two rows, as
# near its macro pin as the taps and its neighbours allow, and held there.
# The dout1 nets then stay a few microns long, well inside the macro's
# 27.56 fF drive, and take no buffer.
set block [ord::get_db_block]
set unit  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site  [expr {round(0.46 * $unit)}]

proc row_at {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    return ""
}

# The free position nearest x for a cell of the given width, on the site grid.
proc nearest_free {taken x width low high site} {
    set best ""
    set start $low
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
        lassign $span taken_start taken_end
        set gap_end [expr {min($taken_start, $high)}]
        if {$gap_end - $start >= $width} {
            set place [expr {max($start, min($x, $gap_end - $width))}]
            set place [expr {$low + (($place - $low + $site / 2) / $site) * $site}]
            if {$place < $start} { incr place $site }
            if {$place + $width <= $gap_end && ($best eq "" || abs($place - $x) < abs($best - $x))} {
                set best $place
            }
        }
        set start [expr {max($start, $taken_end)}]
    }
    return $best
}

set placed 0
foreach region [$block getRegions] {
    if {![regexp {^(.*)_(read|write)$} [$region getName] -> bank face]} continue
    set box [lindex [$region getBoundaries] 0]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set rows {}
    foreach y [list [$box yMin] [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2}]] {
        set row [row_at $block $y]
        if {$row eq ""} { utl::error FLW 731 "no row at the $face strip of $bank" }
        set taken {}
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$bbox yMin] != $y} continue
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
        lappend rows [list $row $taken]
    }

    # Each member goes where its macro pin is, or to the strip's west end
    # for a pin on another face.
    set macro [$block findInst $bank.u_macro]
    set targets {}
    foreach group [$block getGroups] {
        if {[$group getName] ne [$region getName]} continue
        foreach inst [$group getInsts] {
            # The target is for the cell's origin, so that the register's own
            # pin on the net lands under the macro pin.
            set target $x_low
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} continue
                foreach pin [[$iterm getNet] getITerms] {
                    if {[$pin getInst] ne $macro} continue
                    lassign [$pin getAvgXY] - pin_x
                    set offset [lindex [[$iterm getMTerm] getBBox] 0]
                    set offset [expr {([$offset xMin] + [$offset xMax]) / 2}]
                    set target [expr {max($x_low, min($x_high, $pin_x - $offset))}]
                }
            }
            lappend targets [list $inst $target]
        }
    }

    # Taps every 28 um leave room for fewer registers than pins, so the
    # registers spread wider than the pins. A first pass finds that drift,
    # and the second is shifted back by its mean to centre them on the pins.
    set shift 0
    foreach pass {first second} {
        set free_rows $rows
        set moves {}
        set drift 0
        foreach entry [lsort -integer -index 1 $targets] {
            lassign $entry inst target
            set target [expr {$target - $shift}]
            set width [[$inst getMaster] getWidth]
            set best ""
            foreach index {0 1} {
                lassign [lindex $free_rows $index] row taken
                set x [nearest_free $taken $target $width $x_low $x_high $site]
                if {$x eq ""} continue
                if {$best eq "" || abs($x - $target) < abs([lindex $best 1] - $target)} { set best [list $index $x] }
            }
            if {$best eq ""} { utl::error FLW 732 "no room for [$inst getName] in the $face strip of $bank" }
            lassign $best index x
            lassign [lindex $free_rows $index] row taken
            lset free_rows $index 1 [concat $taken [list [list $x [expr {$x + $width}]]]]
            lappend moves [list $inst $row $x]
            incr drift [expr {$x - $target}]
        }
        set shift [expr {$drift / max(1, [llength $targets])}]
    }

    foreach move $moves {
        lassign $move inst row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr placed
    }
}

# The regions only carried the strips and their members to this step.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "Face registers: $placed placed under their SRAM pins"
