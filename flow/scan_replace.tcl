# ==============================================================================
# scan_replace.tcl    every flip-flop to its scan twin
# ==============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 711 "scan_en has no net"
}

set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$master getName]
    set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1}]]
    if {$twin eq "NULL" || [$twin getName] eq $name} {
        dict incr kept $name
        continue
    }

    # The twin keeps the flop's name and nets, and adds SCD and SCE.
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan replacement: $swapped flip-flops swapped"
dict for {name count} $kept {
    puts [format "  kept %-32s %6d" $name $count]
}
