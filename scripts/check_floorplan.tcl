# ==============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ==============================================================================
# DB names the placed database; CONFIG the flow settings (flow/config.mk).
# TARGET_UTILIZATION is the planned starting utilization, 45% unless set.
# Exits 1 unless every check passes.

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-24s %s" $name $detail]
    }
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set unit  [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::unit)} }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set target_utilization  [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : 45.0}]
set repair_allowance     6.0
set target_aspect        1.3
set face_channel        40.0
set side_channel        20.0
set ecc_channel        100.0
set capture_reach       20.0
set enable_fanout      128
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_orient MX
set west_banks  {u_history_bank0 u_history_bank1 u_survivor_bank0}
set east_banks  {u_survivor_bank1 u_survivor_bank2 u_survivor_bank3}
set chain_clocks {0 ch_clk 1 ch_clk 2 ch_clk 3 ch_clk 4 ch_clk 5 ch_clk 6 sys_clk 7 sys_clk}
set pin_sides {
    west  {adc_data0* adc_data1* ch_clk ch_rst_n scan_en scan_mode scan_in* scan_out*}
    east  {sys_clk sys_rst_n cmd_* det_*}
    north {ecc_n_*}
    south {ecc_s_*}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
verdict outline_aspect [expr {abs($aspect - $target_aspect) <= 0.005 * $target_aspect}] \
    [format "core %.2f x %.2f um, height %.4f times width" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

set used 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { lappend macros $inst }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
verdict utilization [expr {$utilization >= $target_utilization - 1 && $utilization <= $target_utilization + $repair_allowance}] \
    [format "%.1f%% of the core (cells, taps and macros), %.0f%% planned before repair" $utilization $target_utilization]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Macro field
# ------------------------------------------------------------------------------
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    dict set banks [lindex [split [$inst getName] .] 0] $inst
}
verdict sram_count [expr {[dict size $banks] == 6}] "[dict size $banks] banks"

set orient_faults {}
set grid_faults {}
set box {}
dict for {bank inst} $banks {
    if {[$inst getOrient] ne $sram_orient} { lappend orient_faults "$bank [$inst getOrient]" }
    set bbox [$inst getBBox]
    dict set box $bank [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
    if {[$bbox xMin] % 5 || [$bbox yMin] % 5} { lappend grid_faults $bank }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend grid_faults "$bank [$inst getPlacementStatus]" }
}
verdict sram_orientation [expr {![llength $orient_faults] && [dict size $banks] == 6}] \
    [expr {[llength $orient_faults] ? $orient_faults : "all $sram_orient, read port on the south face"}]
verdict sram_grid [expr {![llength $grid_faults]}] \
    [expr {[llength $grid_faults] ? $grid_faults : "on the manufacturing grid and fixed"}]

# Columns, channels and the core edges
set faults {}
foreach column [list $west_banks $east_banks] side {west east} {
    set x0s {}
    foreach bank $column {
        if {![dict exists $box $bank]} { lappend faults "$bank missing"; continue }
        lappend x0s [lindex [dict get $box $bank] 0]
    }
    if {[llength [lsort -unique $x0s]] > 1} { lappend faults "$side column not aligned" }
    for {set row 0} {$row < [llength $column] - 1} {incr row} {
        set upper [lindex $column $row]
        set lower [lindex $column $row+1]
        if {![dict exists $box $upper] || ![dict exists $box $lower]} continue
        set gap [expr {[lindex [dict get $box $upper] 1] - [lindex [dict get $box $lower] 3]}]
        if {$gap < $face_channel} { lappend faults [format "%s to %s %.1f um" $upper $lower $gap] }
    }
    set top [lindex $column 0]
    if {[dict exists $box $top] && $core_y1 - [lindex [dict get $box $top] 3] < $face_channel} {
        lappend faults "$top north channel"
    }
}
if {[dict exists $box u_history_bank0] && [dict exists $box u_survivor_bank1]} {
    set west_x1 [lindex [dict get $box u_history_bank0] 2]
    set east_x0 [lindex [dict get $box u_survivor_bank1] 0]
    set east_x1 [lindex [dict get $box u_survivor_bank1] 2]
    set west_x0 [lindex [dict get $box u_history_bank0] 0]
    if {$east_x0 - $west_x1 < $ecc_channel} { lappend faults [format "ECC channel %.1f um" [expr {$east_x0 - $west_x1}]] }
    if {$core_x1 - $east_x1 < $side_channel} { lappend faults "east side channel" }
    if {$west_x0 - $core_x0 < $side_channel} { lappend faults "west side channel" }
    if {$west_x1 > $east_x0} { lappend faults "history banks not in the west column" }
}
verdict sram_channels [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "channels of at least 40 um at the faces, 20 um at the sides, 100 um for ECC"}]

# ------------------------------------------------------------------------------
# Keep-outs and face registers
# ------------------------------------------------------------------------------
set blocked 0.0
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set blocked [expr {$blocked + [um [$area dx]] * [um [$area dy]]}]
}
verdict keep_outs [expr {$blocked > 0}] [format "%.0f um2 of channel under placement blockages" $blocked]

# Every read net from dout1 ends on a register D pin within reach of the macro pin.
set far {}
set reads 0
dict for {bank inst} $banks {
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] - pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            incr reads
            lassign [$load getAvgXY] - x y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance > $capture_reach || [[$load getMTerm] getName] ne "D"} {
                lappend far [format "%s/%s %.1f um" [[$load getInst] getName] [[$load getMTerm] getName] $distance]
            }
        }
    }
}
verdict capture_registers [expr {$reads > 0 && ![llength $far]}] \
    [expr {[llength $far] ? "[llength $far] of $reads loads beyond $capture_reach um, first [lrange $far 0 2]" : "$reads read loads, all D pins within $capture_reach um"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    set bbox [$bterm getBBox]
    set side ""
    if {[$bbox xMin] <= [$die xMin]} { set side west }
    if {[$bbox xMax] >= [$die xMax]} { set side east }
    if {[$bbox yMax] >= [$die yMax]} { set side north }
    if {[$bbox yMin] <= [$die yMin]} { set side south }
    incr checked
    if {$want eq "" || $side ne $want} { lappend faults "$name on '$side', wanted '$want'" }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 4} { lappend faults "$name on [[$shape getTechLayer] getName]" }
        }
    }
}
if {[dict exists $box u_history_bank0] && [dict exists $box u_survivor_bank1]} {
    foreach bterm [$block getBTerms] {
        if {![string match ecc_* [$bterm getName]]} continue
        set x [um [[$bterm getBBox] xCenter]]
        if {$x < [lindex [dict get $box u_history_bank0] 2] || $x > [lindex [dict get $box u_survivor_bank1] 0]} {
            lappend faults "[$bterm getName] outside the ECC channel"
        }
    }
}
verdict pin_sides [expr {$checked > 0 && ![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : "$checked pins on their edges, ECC pins over the channel"}]

# ------------------------------------------------------------------------------
# Routing layers and supplies
# ------------------------------------------------------------------------------
set settings [read [open $::env(CONFIG)]]
set layer_faults {}
foreach {name want} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $settings -> value] || $value ne $want} {
        lappend layer_faults "$name not $want"
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
foreach layer [dict keys $supply_layers] {
    if {$layer ni {met1 met4 met5}} { lappend layer_faults "supply on $layer" }
}
foreach layer {met1 met4 met5} {
    if {![dict exists $supply_layers $layer]} { lappend layer_faults "no supply straps on $layer" }
}
verdict routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? $layer_faults : "signals met1 to met4, grid on [lsort [dict keys $supply_layers]]"}]

set supply_faults {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend supply_faults "no net $name"; continue }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] eq "met5"} { incr pins }
            }
        }
    }
    if {!$pins} { lappend supply_faults "$name has no met5 pin" }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend supply_faults "$open_supplies supply pins unconnected" }
verdict supplies [expr {![llength $supply_faults]}] [expr {[llength $supply_faults] ? $supply_faults : "every supply pin on VDD or VSS, both with met5 pins"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Repeaters that repair may put on a net, and whether each inverts.
proc repeater {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv|__bufinv} $name]} { return inverting }
    if {[regexp {__(clk)?buf_|__bufbuf|__dlygate|__dlymetal|__clkdlybuf} $name]} { return plain }
    return ""
}

# The net and the nets behind repeaters on it, as {net inverted} pairs.
proc nets_behind {net {inverted 0}} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater $inst]
        if {$kind eq ""} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[nets_behind [$out getNet] [expr {$inverted ^ ($kind eq "inverting")}]]
            }
        }
    }
    return $found
}

# Loads of a net behind its repeaters, as {iterm inverted} pairs.
proc loads_behind {net} {
    set found {}
    foreach pair [nets_behind $net] {
        lassign $pair each inverted
        foreach iterm [$each getITerms] {
            if {[$iterm isInputSignal] && [repeater [$iterm getInst]] eq ""} {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through gates, repeaters and the tree.
proc clock_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match *lclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__se?df} $name]} { dict set scan_flops $inst 0 }
    if {[regexp {^sky130_fd_sc_hd__e?df} $name]} { incr plain_flops }
}
verdict scan_replaced [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $plain_flops plain flops left"

set chain_faults {}
set lengths {}
dict for {index clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$index\] open"; continue }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set shift {}
        foreach load [loads_behind $net] {
            lassign $load iterm inverted
            if {[[$iterm getMTerm] getName] ne "SCD"} continue
            lappend shift $iterm
            if {$inverted} { lappend chain_faults "chain $index inverted into [[$iterm getInst] getName]" }
        }
        if {[llength $shift] != 1} break
        set flop [[lindex $shift 0] getInst]
        if {[dict get $scan_flops $flop]} { lappend chain_faults "[$flop getName] twice"; break }
        dict set scan_flops $flop 1
        if {[clock_of [[$flop findITerm CLK] getNet]] ne $clock} {
            lappend chain_faults "chain $index: [$flop getName] not on $clock"
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set reaches 0
    if {$last ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set reaches [expr {[list [$out getNet] 0] in [nets_behind [[$last findITerm Q] getNet]]}]
    }
    if {!$reaches} { lappend chain_faults "chain $index does not reach scan_out\[$index\] after $length flops" }
    dict set lengths $index $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} { lappend chain_faults "$missing scan flops in no chain" }

# No chain ends on, or shifts out of, a synchronizer's first stage. A first
# stage takes another clock's register, a reset port or a constant into D, and
# its Q feeds one D pin of its own clock; that second stage must stay its only
# reader, shift input included.
dict for {flop -} $scan_flops {
    set d [[$flop findITerm D] getNet]
    if {$d eq "NULL"} continue
    set clock [clock_of [[$flop findITerm CLK] getNet]]
    set foreign 0
    foreach bterm [$d getBTerms] {
        if {[$bterm getName] in {ch_rst_n sys_rst_n}} { set foreign 1 }
    }
    set driver [driver_of $d]
    if {$driver ne ""} {
        set source [$driver getInst]
        if {[string match *conb* [[$source getMaster] getName]]} { set foreign 1 }
        if {[dict exists $scan_flops $source] && [clock_of [[$source findITerm CLK] getNet]] ne $clock} { set foreign 1 }
    }
    if {!$foreign} continue
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set data_readers {}
    set readers {}
    foreach load [loads_behind $q] {
        set iterm [lindex $load 0]
        lappend readers [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SCD"} { lappend data_readers $iterm }
    }
    if {[llength $data_readers] != 1 || [[[lindex $data_readers 0] getMTerm] getName] ne "D"} continue
    set second [[lindex $data_readers 0] getInst]
    set ports 0
    foreach pair [nets_behind $q] { incr ports [llength [[lindex $pair 0] getBTerms]] }
    if {$ports || [llength [lsearch -all -not $readers $second]]} {
        lappend chain_faults "first stage [$flop getName] also feeds [expr {$ports ? "a port" : "another flop"}]"
    }
}
verdict scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first [lrange $chain_faults 0 2]" : "lengths [dict values $lengths], no clock mixed"}]

# scan_en reaches every flop's SCE through a tree of bounded fanout.
set enable [[$block findBTerm scan_en] getNet]
set widest 0
foreach pair [nets_behind $enable] {
    set widest [expr {max($widest, [llength [[lindex $pair 0] getITerms]])}]
}
set reached 0
foreach load [loads_behind $enable] {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted && [dict exists $scan_flops [$iterm getInst]]} { incr reached }
}
verdict scan_enable_tree [expr {$widest <= $enable_fanout && $reached >= [dict size $scan_flops]}] \
    "widest net of the tree has $widest pins, $reached of [dict size $scan_flops] scan enable pins reached"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
