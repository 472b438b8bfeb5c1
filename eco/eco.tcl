# ==============================================================================
# eco.tcl    late kit update on the routed frozen layout
# ==============================================================================
# START is the frozen final database, KIT the folder that kit_update.tcl
# wrote, RESULTS and REPORTS the ECO variant's folders. SDC, SRAM_LIB,
# PDK_ROOT and FLOW_DONT_USE come from the Makefile.

proc fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

foreach name {START KIT RESULTS REPORTS SDC SRAM_LIB PDK_ROOT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(START) $::env(KIT)/dont_use.txt $::env(KIT)/delay_map.txt $::env(KIT)/layer_rc.tcl] {
    if {![file exists $path]} { fail "no $path" }
}
file mkdir $::env(RESULTS) $::env(REPORTS)
set kit      $::env(KIT)
set reports  $::env(REPORTS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one.
define_corners ss ff
read_liberty -corner ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $::env(SRAM_LIB)

read_db $::env(START)
set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/layer_rc.tcl
source [file join [file dirname [info script]] .. flow padding.tcl]

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------
set banned [read_lines $kit/dont_use.txt]
set flow_dont_use [expr {[info exists ::env(FLOW_DONT_USE)] ? $::env(FLOW_DONT_USE) : ""}]
set_dont_use [concat $banned $flow_dont_use]

set delay_map [dict create]
foreach line [read_lines $kit/delay_map.txt] {
    dict set delay_map [lindex $line 0] [lindex $line 1]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each corner is extracted with the updated rules of its own RC, as sign-off
# extracts it: maximum at the slow corner, minimum at the fast one.
proc extract_corners {label} {
    foreach {corner rc} {ss max ff min} {
        extract_parasitics -ext_model_file $::kit/rules.openrcx.sky130A.$rc.calibre
        write_spef $::reports/${label}_$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $::reports/${label}_$corner.spef
    }
}

proc report_slack {label} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "eco: %-8s worst setup %+.3f ns, worst hold %+.3f ns" $label $setup $hold]
    puts "FIGURE eco_${label}_setup_ns [format %.3f $setup]"
    puts "FIGURE eco_${label}_hold_ns [format %.3f $hold]"
    report_checks -path_delay max -corner ss -group_path_count 3 -format end > $::reports/${label}_setup.rpt
    report_checks -path_delay min -corner ff -group_path_count 3 -format end > $::reports/${label}_hold.rpt
    return [list $setup $hold]
}

extract_corners start
report_slack start

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Every start instance with its master and place. Nets of a cell that is new,
# resized or moved against this are routed again.
set physical {*__fill_* *__decap_* *__tapvpwrvgnd_*}
proc is_physical {master_name} {
    foreach pattern $::physical {
        if {[string match $pattern $master_name]} { return 1 }
    }
    return 0
}

set start_state [dict create]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc banned_instances {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::banned} { lappend found $inst }
    }
    return $found
}

set banned_start [llength [banned_instances]]
puts "FIGURE eco_banned_start $banned_start"

# ------------------------------------------------------------------------------
# Swaps of banned cells
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# a2111oi is rebuilt as a211oi into nor2b, o2111ai as o211ai into nand2b. The
# output stage keeps the instance name and place, and D1 takes the short way.
set split_cells {
    a2111oi sky130_fd_sc_hd__a211oi sky130_fd_sc_hd__nor2b  A  B_N
    o2111ai sky130_fd_sc_hd__o211ai sky130_fd_sc_hd__nand2b B  A_N
}

proc split_gate {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {family first second direct inner} $::split_cells {
        if {[regexp "__${family}_(\\d+)$" $master -> size]} break
    }
    set size [expr {$size < 1 ? 1 : $size}]
    set location [$inst getLocation]
    set orient   [$inst getOrient]

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    delete_instance $name

    set head ${name}_head
    make_instance $head ${first}_$size
    make_instance $name ${second}_$size
    set link [make_net ${name}_inner]
    foreach pin {A1 A2 B1 C1} {
        connect_pin [dict get $nets $pin] $head/$pin
    }
    connect_pin ${name}_inner $head/Y
    connect_pin ${name}_inner $name/$inner
    connect_pin [dict get $nets D1] $name/$direct
    connect_pin [dict get $nets Y] $name/Y

    set output [$::block findInst $name]
    $output setOrient $orient
    $output setLocation {*}$location
    $output setPlacementStatus PLACED
    set input [$::block findInst $head]
    $input setOrient $orient
    $input setLocation [expr {[lindex $location 0] + [[$output getMaster] getWidth]}] [lindex $location 1]
    $input setPlacementStatus PLACED
}

set swapped 0
set split   0
foreach inst [banned_instances] {
    set master [[$inst getMaster] getName]
    if {[dict exists $delay_map $master]} {
        replace_cell [$inst getName] [dict get $delay_map $master]
        incr swapped
    } elseif {[string match *__clkbuf_16 $master]} {
        replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_8
        incr swapped
    } elseif {[regexp {__(a2111oi|o2111ai)_} $master]} {
        split_gate $inst
        incr split
    } else {
        fail "no replacement for [$inst getName] ($master)"
    }
}
puts "FIGURE eco_swapped $swapped"
puts "FIGURE eco_split $split"

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# Unchanged cells are locked, so that only the new and resized cells move.
proc place_changes {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_state $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $::start_state $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Nets of every cell that is new, resized or moved lose their wires, so that
# the router connects the new pins.
proc unroute_changes {} {
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::start_state $name] && [dict get $::start_state $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

place_changes
puts "eco: [unroute_changes] nets routed again after the swaps"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and repair
# ------------------------------------------------------------------------------
proc route_changes {} {
    detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 0
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "eco: antenna round $round, $violations nets over the ratio"
        if {$violations == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 0
    }
}

route_changes
extract_corners swapped
lassign [report_slack swapped] setup hold

# Buffers go in only where hold still misses at the fast corner, and setup is
# mended only where it misses at the slow one.
set hold_buffers_before [llength [get_cells -quiet hold*]]
if {$hold < 0.0 || $setup < 0.0} {
    global_route -start_incremental
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin 0.0
    }
    if {$setup < 0.0} {
        repair_timing -setup -setup_margin 0.0
    }
    place_changes
    puts "eco: [unroute_changes] nets routed again after repair"
    global_route -end_incremental
    route_changes
    extract_corners repaired
    lassign [report_slack repaired] setup hold
}
puts "FIGURE eco_hold_buffers [expr {[llength [get_cells -quiet hold*]] - $hold_buffers_before}]"

report_checks -path_delay max -corner ss -group_path_count 10 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set banned_left [llength [banned_instances]]
puts "FIGURE eco_banned_left $banned_left"
if {$banned_left > 0} { fail "$banned_left banned instances left" }

write_db  $::env(RESULTS)/6_1_fill.odb
write_sdc $::env(RESULTS)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS)/6_1_fill.odb"
