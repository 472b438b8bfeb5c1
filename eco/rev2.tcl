# ==============================================================================
# rev2.tcl    register map revision 2 in spare cells and metal
# ==============================================================================
proc fail {text} {
    puts "rev2: FAIL $text"
    exit 1
}

foreach name {START KIT RESULTS REPORTS SDC SRAM_LIB PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(START) $::env(KIT)/layer_rc.tcl $::env(SDC)] {
    if {![file exists $path]} { fail "no $path" }
}
file mkdir $::env(RESULTS) $::env(REPORTS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
define_corners ss ff
read_liberty -corner ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $::env(SRAM_LIB)

read_db $::env(START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT)/layer_rc.tcl
source [file join [file dirname [info script]] .. flow global_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4

# Every cell as it stands, to show at the end that none was added, removed,
# moved or resized
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set start_state [cell_state]

# ------------------------------------------------------------------------------
# Registers and nets by query
# ------------------------------------------------------------------------------
# A register is found by its RTL name, which synthesis keeps with a suffix
# after '$', and which the database holds with its brackets escaped.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name ne $name && ![string equal -length [expr {[string length $name] + 1}] $inst_name "$name\$"]} continue
        if {![[$inst getMaster] isSequential]} continue
        lappend found $inst
    }
    if {[llength $found] != 1} { fail "[llength $found] registers named $name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

set source_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set source_nets h$bit   [pin_net [register "u_cmd_decoder.header\[$bit\]"] Q]
    dict set source_nets ovf$bit [pin_net [register "u_regs.overflow_count\[$bit\]"] Q]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set source_nets s$bit [pin_net [register "u_cmd_decoder.state\[$bit\]"] Q]
}

set result_regs [dict create]
foreach bit {3 4 5} {
    set inst [register "u_cmd_decoder.result_data\[$bit\]"]
    dict set result_regs $bit $inst
    dict set source_nets d$bit [pin_net $inst D]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output
# is open.
proc free_spares {} {
    set free [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] - group kind]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_lo")} { set used 1 }
        }
        if {!$used} { dict lappend free $kind $inst }
    }
    return $free
}
set free [free_spares]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    fail "net [$net getName] has no driver"
}

# The free spare of a kind nearest to a point
proc take_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no free $kind spare" }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# STATUS bit 3 and the ID revision are captured in result_data[3..5] when a
# READ of address 0x04 or 0x00 finishes in DECODE, the only state in which a
# local read loads read_data. With q for a READ of 0x0X in DECODE:
#   D3 = D3 | q & addr[3:0] == 4 & overflow_count != 0
#   D4 = D4 & ~(q & addr[3:0] == 0)
#   D5 = D5 |  (q & addr[3:0] == 0), a mux that selects the term itself
# Each entry: name, spare kind, pins and the nets on them. A pin that is not
# listed stays on the tie net.
set change {
    overflow_low_zero   nor4  {A ovf0 B ovf1 C ovf2 D ovf3}
    overflow_mid0_zero  nor4  {A ovf4 B ovf5 C ovf6 D ovf7}
    overflow_mid1_zero  nor4  {A ovf8 B ovf9 C ovf10 D ovf11}
    overflow_high_zero  nor4  {A ovf12 B ovf13 C ovf14 D ovf15}
    overflow_set        nand4 {A overflow_low_zero B overflow_mid0_zero C overflow_mid1_zero D overflow_high_zero}
    address_high_zero   nor4  {A h7 B h6 C h5 D h4}
    header2_n           inv   {A h2}
    header13_n          inv   {A h13}
    state1_n            inv   {A s1}
    address_low_4       nor4  {A h3 B header2_n C h1 D h0}
    address_low_0       nor4  {A h3 B h2 C h1 D h0}
    opcode_read         nor4  {A h15 B h14 C header13_n D h12}
    state_decode        nor4  {A s2 B state1_n C s0}
    local_read_n        nand4 {A address_high_zero B opcode_read C state_decode D state_decode}
    status_read_n       nand2 {A address_low_4 B overflow_set}
    data3_n             inv   {A d3}
    data3_new           o21ai {A1 local_read_n A2 status_read_n B1 data3_n}
    address_low_0_n     inv   {A address_low_0}
    id_read             nor2  {A local_read_n B address_low_0_n}
    data4_n             inv   {A d4}
    data4_new           nor2  {A data4_n B id_read}
    data5_new           mux2  {A0 d5 A1 id_read S id_read}
}

# Each cell takes the free spare of its kind nearest the middle of what it
# connects to. A first pass looks at its inputs alone, and two more passes
# add its loads as placed by the pass before.
proc give_back {kind inst} { dict lappend ::free $kind $inst }

proc anchor {name pins} {
    # The old D nets' drivers are small cells sized for a short net, so the
    # inverter that takes one stands beside its driver.
    dict for {pin label} $pins {
        if {$label in {d3 d4 d5}} { return [net_place [dict get $::source_nets $label]] }
    }
    set points {}
    dict for {pin label} $pins {
        if {[dict exists $::chosen $label]} {
            lappend points [centre [dict get $::chosen $label]]
        } else {
            lappend points [net_place [dict get $::source_nets $label]]
        }
    }
    foreach {other kind other_pins} $::change {
        if {[dict exists $::chosen $other] && $name in [dict values $other_pins]} {
            lappend points [centre [dict get $::chosen $other]]
        }
    }
    if {[string match data*_new $name]} {
        lappend points [centre [dict get $::result_regs [string index $name 4]]]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    return [list $x $y]
}

set chosen [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach {name kind pins} $change {
        if {[dict exists $chosen $name]} {
            give_back $kind [dict get $chosen $name]
            dict unset chosen $name
        }
        lassign [anchor $name $pins] x y
        dict set chosen $name [take_spare $kind $x $y]
    }
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

set used {}
foreach {name kind pins} $change {
    set inst [dict get $chosen $name]
    lappend used [$inst getName]
    regexp {^(spare_g[0-9]+)_} [$inst getName] - group
    set tie [$block findNet ${group}_lo]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    touch $tie

    dict for {pin label} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
        $iterm disconnect
        $iterm connect [dict get $source_nets $label]
        touch [dict get $source_nets $label]
    }
    set net [odb::dbNet_create $block rev2_$name]
    $net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    touch $net
    dict set source_nets $name $net

    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    puts [format "rev2: %-20s %-6s %s" $name $kind [$inst getName]]
}

# The capture registers take the new data
foreach bit {3 4 5} {
    set iterm [[dict get $result_regs $bit] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $source_nets data${bit}_new]
}

# A nor4 or nand4 output that runs more than 70 um from its cell to its
# farthest load, or any other more than 200 um, is driven on by the nearest
# free buf_4. The nor4_2 outputs missed the slew limit at ss on spans of one
# group pitch.
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
set buffered 0
foreach {name kind pins} $change {
    set net [dict get $source_nets $name]
    set driver ""
    set span 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [centre [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [centre [$iterm getInst]] lx ly
        set span [expr {max($span, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set reach [expr {($kind in {nor4 nand4} ? 70.0 : 200.0) * $unit}]
    if {$span <= $reach} continue

    set buffer [take_spare buf $dx $dy]
    lappend used [$buffer getName]
    regexp {^(spare_g[0-9]+)_} [$buffer getName] - group
    set tie [$block findNet ${group}_lo]
    $buffer setDoNotTouch 0
    $tie setDoNotTouch 0
    touch $tie
    set short [odb::dbNet_create $block rev2_${name}_drive]
    $short setSigType SIGNAL
    [$driver getInst] setDoNotTouch 0
    $driver disconnect
    $driver connect $short
    [$driver getInst] setDoNotTouch 1
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    touch $short
    $buffer setDoNotTouch 1
    $tie setDoNotTouch 1
    incr buffered
    puts [format "rev2: %-20s buffered by %s, %.0f um to its farthest load" $name [$buffer getName] [expr {$span / double($unit)}]]
}
puts "FIGURE rev2_buffers $buffered"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the changed nets lose their wires. Antenna violations are cured by
# metal bridges alone, since a diode is a base-layer cell.
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS)/rev2_route_drc.rpt -verbose 0

set antennas [check_antennas]
puts "rev2: $antennas nets over the antenna ratio after routing"
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 30
    detailed_route -bridge_antennas -output_drc $::env(REPORTS)/rev2_route_drc.rpt -verbose 0
    set antennas [check_antennas]
    if {$antennas > 0} { fail "$antennas nets over the antenna ratio" }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set end_state [cell_state]
set changed 0
dict for {name state} $end_state {
    if {![dict exists $start_state $name] || [dict get $start_state $name] ne $state} {
        puts "rev2: cell $name changed ($state)"
        incr changed
    }
}
dict for {name state} $start_state {
    if {![dict exists $end_state $name]} {
        puts "rev2: cell $name removed"
        incr changed
    }
}
puts "FIGURE rev2_spares_used [llength $used]"
puts "FIGURE rev2_nets_rerouted $rerouted"
puts "FIGURE rev2_cells_changed $changed"
if {$changed > 0} { fail "$changed cells added, removed, moved or resized" }

set channel [open $::env(REPORTS)/rev2_spares_used.txt w]
puts $channel [join [lsort $used] \n]
close $channel

write_db  $::env(RESULTS)/6_1_fill.odb
write_sdc $::env(RESULTS)/6_1_fill.sdc
puts "rev2: wrote $::env(RESULTS)/6_1_fill.odb"
