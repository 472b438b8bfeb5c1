# ==============================================================================
# pdn.tcl    power grid: met1 rails, met4 and met5 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The met5 straps are the block's supply pins, where the chip grid lands.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

# A met4 strap ends at its lowest met5 strap. Where a met5 strap ran 0.4 um
# above an SRAM's north face, the met4 straps came down onto the din0 pins,
# the router reached them on met3 and shorted to the macro. The met5 straps,
# one every 13.6 um with both nets, are therefore shifted to keep the widest
# gap to every macro face.
set met5_pitch 27.20
set met5_width 1.60
set block  [ord::get_db_block]
set unit   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($unit)}]
set faces {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend faces [expr {[$box yMin] / double($unit) - $core_y0}] [expr {[$box yMax] / double($unit) - $core_y0}]
}

set spacing [expr {$met5_pitch / 2}]
set met5_offset 0.0
set best_gap -1.0
for {set step 0} {$step < round($spacing / 0.04)} {incr step} {
    set center [expr {$step * 0.04}]
    set gap $spacing
    foreach face $faces {
        set phase [expr {fmod($face - $center + 100 * $spacing, $spacing)}]
        set gap [expr {min($gap, $phase - $met5_width / 2, $spacing - $phase - $met5_width / 2)}]
    }
    if {$gap > $best_gap} {
        set best_gap $gap
        set met5_offset [expr {$center + $spacing}]
    }
}
puts [format "met5 straps at offset %.2f um, %.2f um from the nearest macro face" $met5_offset $best_gap]

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The met5 straps run on over each SRAM and drop onto the vccd1 and vssd1
# bars of its met4 ring.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
    -grid_over_boundary

add_pdn_connect -grid sram_grid -layers {met4 met5}
