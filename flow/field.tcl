# ==============================================================================
# field.tcl    macro field geometry from the core outline
# ==============================================================================

# ------------------------------------------------------------------------------
# Field settings
# ------------------------------------------------------------------------------
set ::field_sram_master   sky130_sram_1kbyte_1rw1r_32x256_8
set ::field_face_channel  60.0
set ::field_side_channel  20.0
set ::field_ecc_channel   100.0

# A flow configuration may widen the west column's side channel and narrow
# the channel above the top banks.
set ::field_west_channel  [expr {[info exists ::env(RDC_WEST_CHANNEL)] ? $::env(RDC_WEST_CHANNEL) : $::field_side_channel}]
set ::field_top_channel   [expr {[info exists ::env(RDC_TOP_CHANNEL)] ? $::env(RDC_TOP_CHANNEL) : $::field_face_channel}]
set ::field_gcell         6.9
set ::field_top_offset    0.8
set ::field_capture_rows  2
set ::field_row_gap       2.0

# Bank order in each column, from north to south. The history banks stand in
# the west column beside the datapath, and survivor bank 0 at its foot next to
# the trace-back band.
set ::field_columns {
    west {u_history_bank0 u_history_bank1 u_survivor_bank0}
    east {u_survivor_bank1 u_survivor_bank2 u_survivor_bank3}
}

# Face channels are 60 um, above the plan's 40 um least: at 40 um the read
# nets leaving history_bank0's face overflowed global routing at the
# channel's west mouth by one track.

# Mirrored about the x axis, every bank has its read port (dout1) on its south
# face and its write port (din0) on its north face.
set ::field_orient MX

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
# Returns a dict of um values: each bank's lower left corner, the ECC channel's
# x range and the field's bottom edge. Top edges sit 0.8 um above the 6.9 um
# routing grid, where stacked SRAMs routed without overflow at their mouths.
# Side edges facing the ECC channel follow the same rule, so that the gcell
# column at each edge loses only 0.8 um to the macro. With the west column's
# east edge 5 um into a gcell, global routing overflowed beside it.
proc field_geometry {block} {
    set tech [[$block getDb] getTech]
    set unit [$tech getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($unit)}]
    set core_x1 [expr {[$core xMax] / double($unit)}]
    set core_y1 [expr {[$core yMax] / double($unit)}]

    set master [[$block getDb] findMaster $::field_sram_master]
    set width  [expr {[$master getWidth] / double($unit)}]
    set height [expr {[$master getHeight] / double($unit)}]

    set site_width 0.46
    set grid $::field_gcell
    set offset $::field_top_offset
    set east_x [expr {$core_x1 - $::field_side_channel - $width}]
    set east_x [expr {floor(($east_x + $offset) / $grid) * $grid - $offset}]
    set east_x [expr {$core_x0 + floor(($east_x - $core_x0) / $site_width) * $site_width}]
    set west_x1 [expr {$east_x - $::field_ecc_channel}]
    set west_x1 [expr {floor(($west_x1 - $offset) / $grid) * $grid + $offset}]
    set west_x [expr {$west_x1 - $width}]
    set west_x [expr {$core_x0 + round(($west_x - $core_x0) / $site_width) * $site_width}]

    set geometry [dict create width $width height $height]
    dict set geometry ecc_x0 [expr {$west_x + $width}]
    dict set geometry ecc_x1 $east_x

    set limit [expr {$core_y1 - $::field_top_channel}]
    for {set row 0} {$row < 3} {incr row} {
        set top [expr {floor(($limit - $::field_top_offset) / $::field_gcell) * $::field_gcell + $::field_top_offset}]
        set y [expr {$top - $height}]
        foreach {column names} $::field_columns {
            set x [expr {$column eq "west" ? $west_x : $east_x}]
            dict set geometry bank [lindex $names $row] [list $x $y]
        }
        set limit [expr {$y - $::field_face_channel}]
    }
    dict set geometry bottom $y
    dict set geometry west_x $west_x
    dict set geometry east_x [expr {$east_x + $width}]
    return $geometry
}
