# ==============================================================================
# outline.tcl    core outline from the scan-inserted netlist
# ==============================================================================

# The frozen design's 45%, unless the flow configuration names another figure
set utilization    [expr {[info exists ::env(RDC_UTILIZATION)] ? $::env(RDC_UTILIZATION) : 0.45}]
set aspect         1.3
set tap_distance   14.0
set site_width     0.46
set row_height     2.72
set margin_x       10.12
set margin_y       10.88

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [[$db getTech] getDbUnitsPerMicron]

proc master_area {master unit} {
    expr {[$master getWidth] * double([$master getHeight]) / ($unit * $unit)}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
# Every flip-flop counts at its scan twin's area, since the swap follows the floorplan.
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $unit]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
    if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
        set scan_extra [expr {$scan_extra + [master_area $twin $unit] - $area}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# One tap per 2 x 14 um of row, rows alternating by 14 um.
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share  [expr {[master_area $tap_master $unit] / (2 * $tap_distance * $row_height)}]

# Taps fill only the rows that macros leave, so
#   U * core = cells + macros + tap_share * (core - macros)
set logic_area [expr {$cell_area + $scan_extra}]
set core_area  [expr {($logic_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set tap_area   [expr {$tap_share * ($core_area - $macro_area)}]

# The die, not the core, carries the 1.3 shape, since the outline is the die.
set width  [expr {sqrt($core_area / $aspect)}]
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {$aspect * ($width + 2 * $margin_x) - 2 * $margin_y}]
set height [expr {round($height / $row_height) * $row_height}]

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------
puts "Outline derivation"
puts [format "  cells before scan     %12.0f um2" $cell_area]
puts [format "  scan twins of %6d  %+12.0f um2" $flop_count $scan_extra]
puts [format "  macros                %12.0f um2" $macro_area]
puts [format "  taps (%.2f%% of rows)  %12.0f um2" [expr {100 * $tap_share}] $tap_area]
puts [format "  core at %.0f%%          %12.0f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core %.2f x %.2f um, die height %.4f times width" $width $height \
    [expr {($height + 2 * $margin_y) / ($width + 2 * $margin_x)}]]

set core_box [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die_box  [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    set fixed [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "  outline fixed at %s, utilization there %.1f%%" $::env(CORE_AREA) \
        [expr {100 * ($logic_area + $macro_area + $tap_share * ($fixed - $macro_area)) / $fixed}]]
} else {
    set ::env(CORE_AREA) [join [lmap value $core_box {format %.2f $value}]]
    set ::env(DIE_AREA)  [join [lmap value $die_box {format %.2f $value}]]
    puts "  die $::env(DIE_AREA), core $::env(CORE_AREA)"
}
