# ==============================================================================
# ecc_stages.tcl    ECC pass-through registers near their pins
# ==============================================================================
# The first register stage of the ECC bus is placed in the channel between
# the top banks, each register under the x of its own ecc_n pin, and the
# second stage in the bottom rows of the core, each over its ecc_s pin. Both
# are held there. The pin wires stay short, and the long run down the channel
# lies between the two stages, inside the block's own sys_clk timing.
source [file join [file dirname [info script]] field.tcl]

set block [ord::get_db_block]
set unit  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site  [expr {round(0.46 * $unit)}]
set field [field_geometry $block]

proc round_dbu {value} { expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])} }

# Rows searched from each edge, and the share of a row's free slots that a
# stage takes, so that wires have room to leave the block. The top face
# channel stays free for the wires that cross the field there.
set stage_rows 80
set stage_fill {north 0.5 south 0.5}

# The second stage spreads 80 um past each side of the channel, so that it
# takes few rows of the south band, whose east-west wiring crosses it.
set south_spread [round_dbu 80.0]
set x_margin   [expr {round(2.0 * $unit)}]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A port's register: through buffers and inverters from the port's net, the
# first sequential cell, downstream for an input and upstream for an output.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[$bterm getIoType] eq "INPUT"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} { return [list $inst $iterm] }
                if {[regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { set next [$out getNet] }
                    }
                }
            }
            set net $next
        } else {
            set driver [output_iterm $net]
            if {$driver eq ""} { return "" }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} { return [list $inst $driver] }
            if {![regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]]} { return "" }
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
            }
        }
    }
    return ""
}

# Rows of the core that span the channel, ordered from one edge, with what
# already stands in them. Rows are cut beside the macros, so a row segment
# counts only where it covers the channel's whole width.
proc edge_rows {block edge count x_low x_high y_limit} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x_low || [$box xMax] < $x_high} continue
        if {$edge eq "north" && [$box yMax] > $y_limit} continue
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    if {$edge eq "north"} { set rows [lreverse $rows] }
    set result {}
    foreach entry [lrange $rows 0 [expr {$count - 1}]] {
        lassign $entry y row
        set taken {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set bbox [$inst getBBox]
            if {[$bbox yMin] > $y || [$bbox yMax] <= $y} continue
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
        lappend result [list $row $taken]
    }
    return $result
}

set x_low  [expr {round([dict get $field ecc_x0] * $unit) + $x_margin}]
set x_high [expr {round([dict get $field ecc_x1] * $unit) - $x_margin}]

# The first stage keeps 10 um below the side pins of the top banks that face
# the channel (port 0 address, chip select and write enable on the east bank,
# port 1 address on the west bank), 30 to 170 um below their top edge. A
# register block beside those pins left global routing a track over there.
# The chip select of port 1, near the west bank's foot, is left out.
set top_face 0
dict for {bank place} [dict get $field bank] {
    set top_face [expr {max($top_face, [round_dbu [expr {[lindex $place 1] + [dict get $field height]}]])}]
}
set north_limit $top_face
set channel_x0 [round_dbu [dict get $field ecc_x0]]
set channel_x1 [round_dbu [dict get $field ecc_x1]]
set clearance [round_dbu 10.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set macro [$inst getBBox]
    set middle [expr {[$macro yMin] + [$macro dy] / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {abs([$box xMax] - $channel_x0) > 5 * $unit && abs([$box xMin] - $channel_x1) > 5 * $unit} continue
        if {[$macro yMax] == $top_face && [$box yMin] > $middle} {
            set north_limit [expr {min($north_limit, [$box yMin] - $clearance)}]
        }
    }
}
puts [format "ECC first stage below y = %.2f um" [expr {$north_limit / double($unit)}]]

set placed 0
foreach {edge prefix} {north ecc_n_ south ecc_s_} {
    # Each register's target puts its own pin on the net under the port.
    set targets {}
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]]} continue
        set found [port_register $bterm]
        if {$found eq ""} { utl::error FLW 751 "no register behind [$bterm getName]" }
        lassign $found inst iterm
        lassign [$bterm getFirstPinLocation] status pin_x
        if {!$status} { utl::error FLW 752 "[$bterm getName] is not placed" }
        set box [[$iterm getMTerm] getBBox]
        set target [expr {$pin_x - ([$box xMin] + [$box xMax]) / 2}]
        lappend targets [list $inst $target]
    }
    if {[llength $targets] != 145} {
        utl::error FLW 753 "found [llength $targets] $edge ECC registers, expected 145"
    }

    # Each row's free gaps are cut into slots of the widest register. The
    # fewest rows from the edge whose slots take all registers are used, and
    # the registers in order of their pins take slots in order of x, spread
    # evenly over them, so every register lands near the x of its pin.
    set spread [expr {$edge eq "north" ? 0 : $south_spread}]
    set row_low [expr {$x_low - $spread}]
    set row_high [expr {$x_high + $spread}]
    set rows [edge_rows $block $edge $stage_rows $row_low $row_high $north_limit]
    set ordered [lsort -integer -index 1 $targets]
    set width 0
    foreach entry $ordered { set width [expr {max($width, [[[lindex $entry 0] getMaster] getWidth])}] }
    set slots {}
    set count 0
    foreach entry_row $rows {
        lassign $entry_row row taken
        incr count
        set origin [[$row getBBox] xMin]
        set start $row_low
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_high $row_high]]] {
            lassign $span taken_start taken_end
            set gap_end [expr {min($taken_start, $row_high)}]
            set x [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
            while {$x + $width <= $gap_end} {
                lappend slots [list $row $x]
                incr x $width
            }
            set start [expr {max($start, $taken_end)}]
        }
        if {[llength $slots] * [dict get $stage_fill $edge] >= [llength $ordered]} break
    }
    if {[llength $slots] < [llength $ordered]} {
        utl::error FLW 754 "[llength $slots] slots for the [llength $ordered] $edge ECC registers in [llength $rows] rows"
    }
    set slots [lsort -integer -index 1 $slots]
    set step [expr {([llength $slots] - 1) / double(max(1, [llength $ordered] - 1))}]
    set index 0
    foreach entry $ordered {
        lassign [lindex $slots [expr {round($index * $step)}]] row x
        set inst [lindex $entry 0]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr placed
        incr index
    }
    set farthest [expr {$count - 1}]
    puts [format "ECC %s stage: 145 registers in %d rows" [expr {$edge eq "north" ? "first" : "second"}] [expr {$farthest + 1}]]
}
puts "ECC stages: $placed registers placed beside their pins"
