# ==============================================================================
# eco_check.tcl    ECO conditions against the frozen layout
# ==============================================================================
# DB names a database. With RECORD set, its cells, macros, pins and grid
# shapes are written to that file and nothing is judged. With START set to
# such a file of the frozen layout, DB is judged against it. BANNED names the
# kit update's dont-use list, and LIMIT_PCT (default 3) bounds the share of
# instances changed beyond the banned ones.

proc fail {text} {
    puts "eco_check: FAIL $text"
    exit 1
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} { fail "set DB to an existing database" }
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(DB)" }

# ------------------------------------------------------------------------------
# Layout record
# ------------------------------------------------------------------------------
# One line a cell, macro, pin shape or grid shape. Fill, decap and tap cells
# are left out, since fill is placed again around every new cell.
set physical {*__fill_* *__decap_* *__tapvpwrvgnd_*}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    if {[$master isBlock]} {
        lappend lines "macro\t[$inst getName]\t[$master getName]\t$place"
        continue
    }
    set skip 0
    foreach pattern $physical {
        if {[string match $pattern [$master getName]]} { set skip 1 }
    }
    if {!$skip} {
        lappend lines "cell\t[$inst getName]\t[$master getName]\t$place"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines "pin\t[$bterm getName]\t[[$box getTechLayer] getName]\t[box_text $box]"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            lappend lines "grid\t[$net getName]\t$layer\t[box_text $box]"
        }
    }
}

if {[info exists ::env(RECORD)]} {
    set channel [open $::env(RECORD) w]
    puts $channel [join $lines \n]
    close $channel
    puts "eco_check: [llength $lines] lines of $::env(DB) in $::env(RECORD)"
    exit 0
}

# ------------------------------------------------------------------------------
# Start record
# ------------------------------------------------------------------------------
foreach name {START BANNED} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "set $name to an existing file" }
}
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 3.0}]

proc read_record {text} {
    set record [dict create cell {} macro {} pin {} grid {}]
    foreach line [split [string trim $text] \n] {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        if {![dict exists $record $kind] || [llength $fields] != 4} {
            fail "unreadable record line: $line"
        }
        dict lappend record $kind [lrange $fields 1 end]
    }
    return $record
}

set channel [open $::env(START)]
set was [read_record [read $channel]]
close $channel
set now [read_record [join $lines \n]]
if {[llength [dict get $was cell]] == 0 || [llength [dict get $was grid]] == 0} {
    fail "the start record holds no cells or no grid"
}

set channel [open $::env(BANNED)]
set banned [split [string trim [read $channel]] \n]
close $channel
if {[llength $banned] == 0} { fail "the dont-use list is empty" }

# ------------------------------------------------------------------------------
# Banned instances
# ------------------------------------------------------------------------------
set banned_left {}
foreach cell [dict get $now cell] {
    lassign $cell name master
    if {$master in $banned} { lappend banned_left "$name ($master)" }
}

# ------------------------------------------------------------------------------
# Changed instances
# ------------------------------------------------------------------------------
# A banned start cell and the cells named after it (its replacement) are the
# swap itself. Every other cell that was added, removed, resized or moved
# counts against the limit.
set start_cells [dict create]
set banned_start {}
foreach cell [dict get $was cell] {
    lassign $cell name master place
    dict set start_cells $name [list $master $place]
    if {$master in $banned} { lappend banned_start $name }
}
set final_cells [dict create]
foreach cell [dict get $now cell] {
    lassign $cell name master place
    dict set final_cells $name [list $master $place]
}

proc replaces_banned {name} {
    foreach start $::banned_start {
        if {$name eq $start || [string match "${start}_*" $name]} { return 1 }
    }
    return 0
}

set counts [dict create added 0 removed 0 resized 0 moved 0]
set changed {}
dict for {name state} $start_cells {
    if {[replaces_banned $name]} continue
    if {![dict exists $final_cells $name]} {
        dict incr counts removed
        lappend changed $name
        continue
    }
    lassign $state master place
    lassign [dict get $final_cells $name] final_master final_place
    if {$master ne $final_master} {
        dict incr counts resized
        lappend changed $name
    } elseif {$place ne $final_place} {
        dict incr counts moved
        lappend changed $name
    }
}
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name] && ![replaces_banned $name]} {
        dict incr counts added
        lappend changed $name
    }
}
set start_count [dict size $start_cells]
set share [expr {100.0 * [llength $changed] / $start_count}]

# ------------------------------------------------------------------------------
# Macros, pins and grid
# ------------------------------------------------------------------------------
proc shape_changes {kind} {
    set before [lsort [lmap item [dict get $::was $kind] {join $item \t}]]
    set after  [lsort [lmap item [dict get $::now $kind] {join $item \t}]]
    set gone  {}
    set new   {}
    set index [dict create]
    foreach line $after { dict set index $line 1 }
    foreach line $before {
        if {![dict exists $index $line]} { lappend gone $line }
    }
    set index [dict create]
    foreach line $before { dict set index $line 1 }
    foreach line $after {
        if {![dict exists $index $line]} { lappend new $line }
    }
    return [list $gone $new]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts "eco_check: $::env(DB) against $::env(START)"
puts [format "  %-34s %8d" "start cells" $start_count]
puts [format "  %-34s %8d" "banned at the start" [llength $banned_start]]
puts [format "  %-34s %8d" "banned left" [llength $banned_left]]
foreach name $banned_left { puts "    $name" }
foreach kind {added removed resized moved} {
    puts [format "  %-34s %8d" "cells $kind beyond the banned" [dict get $counts $kind]]
}
puts [format "  %-34s %8d  (%.3f %%, limit %.1f %%)" "changed beyond the banned" [llength $changed] $share $limit_pct]

set faults {}
foreach kind {macro pin grid} {
    lassign [shape_changes $kind] gone new
    puts [format "  %-34s %8d gone, %d new" "$kind shapes" [llength $gone] [llength $new]]
    foreach line [lrange [concat $gone $new] 0 4] {
        puts "    [string map {\t " "} $line]"
    }
    puts "FIGURE eco_${kind}_changes [expr {[llength $gone] + [llength $new]}]"
    if {[llength $gone] + [llength $new] > 0} {
        lappend faults "[expr {[llength $gone] + [llength $new]}] $kind shapes differ from the start"
    }
}

puts "FIGURE eco_banned_instances [llength $banned_left]"
puts "FIGURE eco_changed_beyond_banned [llength $changed]"
puts "FIGURE eco_changed_beyond_banned_pct [format %.3f $share]"

if {[llength $banned_left] > 0} {
    lappend faults "[llength $banned_left] banned instances left"
}
if {$share > $limit_pct} {
    lappend faults [format "%.3f %% of the instances changed beyond the banned ones, over %.1f %%" $share $limit_pct]
}
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
puts "eco_check: PASS"
