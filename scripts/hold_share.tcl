# ==============================================================================
# hold_share.tcl    hold-buffer share of cell area, banned cells
# ==============================================================================
# DB names a database, or DEF a placed or routed DEF (read with the kit's
# LEFs). LIMIT_PCT is 4 for the frozen design and 8 for the ECO. With
# BANNED_LIMIT set, more banned instances than that fail too.

proc fail {text} {
    puts "hold_share: FAIL $text"
    exit 1
}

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

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 4.0}]
set physical_only {*__fill_* *__decap_* *__tapvpwrvgnd_*}

# Delay cells of any use, and buffers that the repair names for hold. The
# clkdlybuf4s cells count too, because the ECO swaps banned delay cells to them.
set hold_masters {*__dlygate* *__dlymetal* *__clkdlybuf4s*}
set hold_names   {hold[0-9]*}

set banned {
    *__dlygate4sd1_* *__dlygate4sd2_* *__dlygate4sd3_*
    *__dlymetal6s2s_* *__dlymetal6s4s_* *__dlymetal6s6s_*
    *__clkbuf_16 *__a2111oi_* *__o2111ai_*
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Areas and counts
# ------------------------------------------------------------------------------
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set cell_count  0
set banned_by   [dict create]
set hold_by     [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] ne "CORE" || [matches $name $physical_only]} continue

    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count

    if {[matches $name $hold_masters] || [matches [$inst getName] $hold_names]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_by $name
    }
    if {[matches $name $banned]} {
        dict incr banned_by $name
    }
}

if {$cell_count == 0} { fail "no standard cells in $source" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]
set banned_count [tcl::mathop::+ 0 {*}[dict values $banned_by]]

puts "hold_share: $source"
puts [format "  %-28s %10d" "cells" $cell_count]
puts [format "  %-28s %10.1f um2" "cell area" $cell_area]
puts [format "  %-28s %10d" "hold cells" $hold_count]
puts [format "  %-28s %10.1f um2" "hold cell area" $hold_area]
puts [format "  %-28s %10.2f %%  (limit %.1f %%)" "hold share" $share $limit_pct]
dict for {name count} $hold_by {
    puts [format "    %-36s %6d" $name $count]
}
puts [format "  %-28s %10d" "banned by the kit update" $banned_count]
dict for {name count} $banned_by {
    puts [format "    %-36s %6d" $name $count]
}
puts "FIGURE hold_share_pct [format %.2f $share]"
puts "FIGURE banned_instances $banned_count"

if {$share > $limit_pct} {
    fail [format "hold cells take %.2f %% of cell area, over %.1f %%" $share $limit_pct]
}
if {[info exists ::env(BANNED_LIMIT)] && $banned_count > $::env(BANNED_LIMIT)} {
    fail "$banned_count banned instances, more than $::env(BANNED_LIMIT)"
}
puts "hold_share: PASS"
