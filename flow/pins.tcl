# ==============================================================================
# pins.tcl    pin sides and order from the data flow
# ==============================================================================
source [file join [file dirname [info script]] field.tcl]

set block [ord::get_db_block]
set unit  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($unit)}]
set die_y1 [expr {[$die yMax] / double($unit)}]
set field [field_geometry $block]

# Horizontal edges take met2 pins, vertical edges met3, each on its own track.
set met2_pitch  0.46
set met2_offset 0.23
set side_pitch  2.72

proc bus {name width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc place_column {names x center spacing} {
    set track  0.68
    set offset 0.34
    set first [expr {$center - ([llength $names] - 1) * $spacing / 2.0}]
    set index 0
    foreach name $names {
        set y [expr {round(($first + $index * $spacing - $offset) / $track) * $track + $offset}]
        place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {0.8 0.3} -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West edge: channel clock, ADC, reset and scan
# ------------------------------------------------------------------------------
# The ADC pins sit at mid height, where the input registers start the datapath.
set west_pins [concat \
    [list scan_mode scan_en] [bus scan_in 8] [bus scan_out 8] \
    [list ch_rst_n] [bus adc_data0 8] [list ch_clk] [bus adc_data1 8]]
place_column $west_pins 0 [expr {$die_y1 / 2}] $side_pitch

# ------------------------------------------------------------------------------
# East edge: system clock, command and detector streams
# ------------------------------------------------------------------------------
# These face the band south of the macro field, where the command logic,
# the output FIFO and the arbiter are placed.
set east_pins [concat \
    [list cmd_valid] [bus cmd_data 16] [list cmd_ready sys_rst_n sys_clk] \
    [list det_ready det_valid det_resp] [bus det_data 16]]
place_column $east_pins $die_x1 [expr {[dict get $field bottom] / 2}] $side_pitch

# ------------------------------------------------------------------------------
# North and south edges: ECC pass-through along the channel between the columns
# ------------------------------------------------------------------------------
# Each ecc_s pin stands straight below its ecc_n pin, so that every bit runs
# down the channel on its own track. The pins spread over the channel less
# 5 um on each side: packed on adjacent tracks, 145 bits filled the central
# gcells and global routing overflowed there.
set ecc_bits [concat valid [bus be 16] [bus data 128]]
set ecc_margin 5.0
set ecc_x0 [expr {[dict get $field ecc_x0] + $ecc_margin}]
set ecc_x1 [expr {[dict get $field ecc_x1] - $ecc_margin}]
set spacing [expr {($ecc_x1 - $ecc_x0) / ([llength $ecc_bits] - 1)}]
set index 0
foreach bit $ecc_bits {
    set x [expr {$ecc_x0 + $index * $spacing}]
    set x [expr {round(($x - $met2_offset) / $met2_pitch) * $met2_pitch + $met2_offset}]
    place_pin -pin_name ecc_n_$bit -layer met2 -location [list $x $die_y1] -pin_size {0.28 0.8} -force_to_die_boundary
    place_pin -pin_name ecc_s_$bit -layer met2 -location [list $x 0] -pin_size {0.28 0.8} -force_to_die_boundary
    incr index
}
