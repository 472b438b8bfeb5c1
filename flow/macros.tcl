# ==============================================================================
# macros.tcl    SRAM field, channel keep-outs and face registers
# ==============================================================================
source [file join [file dirname [info script]] field.tcl]

set block [ord::get_db_block]
set unit  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]
set row_height 2.72
set field  [field_geometry $block]
set width  [dict get $field width]
set height [dict get $field height]

proc dbu {value} { expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::field_sram_master} continue
    set bank [lindex [split [$inst getName] .] 0]
    if {![dict exists $field bank $bank]} {
        utl::error FLW 701 "SRAM [$inst getName] has no place in the field"
    }
    lassign [dict get $field bank $bank] x y
    $inst setOrient $::field_orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict set banks $bank $inst
    puts [format "%-18s %-6s at %9.2f %9.2f" $bank $::field_orient $x $y]
}
if {[dict size $banks] != 6} {
    utl::error FLW 702 "found [dict size $banks] SRAM banks, expected 6"
}

# ------------------------------------------------------------------------------
# Face strips
# ------------------------------------------------------------------------------
# Two rows along each data face take that bank's capture and write registers,
# so that dout1 nets stay within reach of the macro's 27.56 fF drive. Each
# strip is a region whose group names its registers for the placement step.
set strip [expr {$::field_capture_rows * $row_height}]
proc row_above {y} { expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height) * $::row_height} }
proc row_below {y} { expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height} }
set ::core_y0 $core_y0
set ::row_height $row_height

set strips {}
dict for {bank place} [dict get $field bank] {
    lassign $place x y
    set write_y0 [row_above [expr {$y + $height + $::field_row_gap}]]
    set read_y1  [row_below [expr {$y - $::field_row_gap}]]
    dict set strips $bank write [list $x $write_y0 [expr {$x + $width}] [expr {$write_y0 + $strip}]]
    dict set strips $bank read  [list $x [expr {$read_y1 - $strip}] [expr {$x + $width}] $read_y1]
}

# ------------------------------------------------------------------------------
# Channel keep-outs
# ------------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels, so their mouths
# stay free for the macro pins' wiring, while repair may still buffer there.
set field_y0 [expr {[dict get $field bottom] - $::field_face_channel}]
set field_y1 $core_y1
set ecc_x0   [dict get $field ecc_x0]
set ecc_x1   [dict get $field ecc_x1]

# The first ECC stage fills the north end of the channel between the columns.
# A flow configuration may set RDC_ECC_OPEN to another length, such as 0
# where a floorplan script places the stages itself.
set ecc_open [expr {[info exists ::env(RDC_ECC_OPEN)] ? $::env(RDC_ECC_OPEN) : 160.0}]

proc keep_out {x0 y0 x1 y1} {
    if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} return
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

keep_out $ecc_x0 $field_y0 $ecc_x1 [expr {$field_y1 - $ecc_open}]

foreach {column names} $::field_columns {
    lassign [dict get $field bank [lindex $names 0]] macro_x0
    set macro_x1 [expr {$macro_x0 + $width}]
    if {$column eq "west"} {
        keep_out [expr {$macro_x0 - $::field_west_channel}] $field_y0 $macro_x0 $field_y1
    } else {
        keep_out $macro_x1 $field_y0 [expr {$macro_x1 + $::field_side_channel}] $field_y1
    }

    # Above and below the column's banks, strips included: the face
    # registers are placed there by hand, and repair may still buffer there.
    set floor $field_y0
    foreach bank [lreverse $names] {
        lassign [dict get $field bank $bank] - y
        keep_out $macro_x0 $floor $macro_x1 $y
        set floor [expr {$y + $height}]
    }
    keep_out $macro_x0 $floor $macro_x1 $field_y1
}

# ------------------------------------------------------------------------------
# Face registers
# ------------------------------------------------------------------------------
# A register belongs to a face if it takes dout1 straight into D, or if its Q
# reaches the write port directly or through one inverter and nothing else.
proc register_of {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    return ""
}

proc driver_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {[llength [$inst getITerms]] > 4} { return "" }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [driver_register [$input getNet]]
            }
        }
    }
    return ""
}

proc only_feeds_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set master [[$load getInst] getMaster]
            if {[$master getType] eq "BLOCK"} continue
            if {[$master getName] in {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_1}} continue
            return 0
        }
    }
    return 1
}

dict for {bank inst} $banks {
    set read_registers {}
    set write_registers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match dout1* $pin]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [register_of $load] ne ""} {
                    lappend read_registers [$load getInst]
                }
            }
        } elseif {[regexp {^(din0|addr0|wmask0|csb0|web0)} $pin]} {
            set register [driver_register $net]
            if {$register ne "" && [only_feeds_macro $register]} {
                lappend write_registers $register
            }
        }
    }

    foreach {face members} [list read $read_registers write $write_registers] {
        set members [lsort -unique $members]
        if {![llength $members]} continue
        lassign [dict get $strips $bank $face] x0 y0 x1 y1
        set region [odb::dbRegion_create $block ${bank}_$face]
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        $region setRegionType EXCLUSIVE
        set group [odb::dbGroup_create $region ${bank}_$face]
        foreach member $members { $group addInst $member }
        puts [format "%-18s %-5s face: %3d registers in %.2f x %.2f um" $bank $face [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}
