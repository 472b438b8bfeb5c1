# ==============================================================================
# spoil_layout.tcl    ECO layout with a banned cell and moved objects
# ==============================================================================
# DB is the ECO database and OUT the spoiled copy, on which
# scripts/eco_check.tcl must fail.
read_db $::env(DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# One clock buffer back to clkbuf_16
# ------------------------------------------------------------------------------
set banned [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_8"} {
        $inst swapMaster $banned
        puts "spoil_layout: [$inst getName] is clkbuf_16 again"
        break
    }
}

# ------------------------------------------------------------------------------
# One register a site to the left
# ------------------------------------------------------------------------------
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
    if {[string match *__sdfxtp_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - [$site getWidth]}] $y
        puts "spoil_layout: [$inst getName] moved one site"
        break
    }
}

# ------------------------------------------------------------------------------
# det_valid pin two tracks along its edge
# ------------------------------------------------------------------------------
set bterm [$block findBTerm det_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$layer getPitch]}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
puts "spoil_layout: det_valid moved by [expr {double($shift) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(OUT)
