# ==============================================================================
# utilization.tcl    floorplan utilization and outline shape
# ==============================================================================
# DB names the floorplan database, or DEF its DEF (read with the kit's LEFs).

proc fail {text} {
    puts "utilization: FAIL $text"
    exit 1
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outline is rounded to whole rows and sites, and the netlist changes a
# little between the freeze of the outline and later runs, so the
# utilization may stand one point off 45%. The shape is held to the rounding
# of one row in 2180 um. The compact derivative sets UTILIZATION_MIN_PCT
# instead: its starting utilization must reach that figure, with no upper
# bound.
set target_pct     45.0
set tolerance_pct   1.0
set minimum_pct    [expr {[info exists ::env(UTILIZATION_MIN_PCT)] ? $::env(UTILIZATION_MIN_PCT) : ""}]
set target_aspect   1.3
set aspect_margin   0.002

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(DB)]} {
    if {![file exists $::env(DB)]} { fail "no database $::env(DB)" }
    read_db $::env(DB)
    set source $::env(DB)
} elseif {[info exists ::env(DEF)]} {
    if {![file exists $::env(DEF)]} { fail "no DEF $::env(DEF)" }
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    read_lef $platform/sky130_fd_sc_hd.tlef
    read_lef $platform/sky130_fd_sc_hd_merged.lef
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_def $::env(DEF)
    set source $::env(DEF)
} else {
    fail "set DB or DEF"
}

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $source" }
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc area_of {box} {
    expr {double([$box dx]) * [$box dy] / $::unit / $::unit}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [area_of $core]
if {$core_area <= 0} { fail "no core area in $source" }

# Fill and decap cells come after placement and are not counted
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match *__fill_* $name] || [string match *__decap_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match *__tapvpwrvgnd_* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macros == 0} { fail "no macros in $source" }
if {$cell_area == 0} { fail "no standard cells in $source" }

set used    [expr {$cell_area + $tap_area + $macro_area}]
set percent [expr {100.0 * $used / $core_area}]
set aspect  [expr {double([$die dy]) / [$die dx]}]
set core_aspect [expr {double([$core dy]) / [$core dx]}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "utilization: $source"
puts [format "  %-24s %9.2f x %9.2f um" "die" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]
puts [format "  %-24s %9.2f x %9.2f um" "core" [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}]]
puts [format "  %-24s %12.0f um2" "standard cells" $cell_area]
puts [format "  %-24s %12.0f um2" "taps" $tap_area]
puts [format "  %-24s %12.0f um2  (%d)" "macros" $macro_area $macros]
puts [format "  %-24s %12.0f um2" "core" $core_area]
if {$minimum_pct ne ""} {
    puts [format "  %-24s %12.2f %%  (at least %.1f)" "utilization" $percent $minimum_pct]
} else {
    puts [format "  %-24s %12.2f %%  (target %.1f +- %.1f)" "utilization" $percent $target_pct $tolerance_pct]
}
puts [format "  %-24s %12.4f    (target %.2f, core %.4f)" "die height / width" $aspect $target_aspect $core_aspect]
puts "FIGURE utilization_pct [format %.2f $percent]"
puts "FIGURE outline_aspect [format %.4f $aspect]"

set failed {}
if {$minimum_pct ne ""} {
    if {$percent < $minimum_pct} {
        lappend failed [format "utilization %.2f %% is below %.1f %%" $percent $minimum_pct]
    }
} elseif {abs($percent - $target_pct) > $tolerance_pct} {
    lappend failed [format "utilization %.2f %% is not within %.1f of %.1f %%" $percent $tolerance_pct $target_pct]
}
if {abs($aspect - $target_aspect) > $aspect_margin} {
    lappend failed [format "outline height / width %.4f is not within %.3f of %.2f" $aspect $aspect_margin $target_aspect]
}
if {[llength $failed]} { fail [join $failed ", "] }
puts "utilization: PASS"
