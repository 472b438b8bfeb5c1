# ==============================================================================
# picture.tcl    layout picture of a DEF
# ==============================================================================
# DEF names the layout, PNG the picture. VIEW is floorplan (cells, macros,
# keep-outs and met5 straps) or routed (every layer). RESOLUTION is in um
# per pixel.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF)

# The met5 straps are also the supply pins, and the viewer marks every pin
# shape near its middle. At full size those marks overlap into a bright band
# down the west macro column, so the supply pins are removed in this session
# only. The straps stay, since they are wires of the supply nets as well.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
    }
}

# With NETS set to a file of net names, one a line, only those nets keep
# their wiring, in this session only: the wires of every other signal net and
# the supply wiring are removed, so that a small change stands out. AREA
# ("x0 y0 x1 y1" in um) then draws that part of the die alone.
if {[info exists ::env(NETS)]} {
    set block [ord::get_db_block]
    set keep [dict create]
    set file [open $::env(NETS)]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "picture.tcl: no net $name in $::env(DEF)"
        }
        dict set keep $name 1
    }
    close $file
    if {[dict size $keep] == 0} {
        error "picture.tcl: $::env(NETS) names no net"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
        } elseif {![dict exists $keep [$net getName]]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "picture.tcl: wiring of [dict size $keep] nets kept"
}
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]

set view       [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "floorplan"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}]

if {$view eq "routed"} {
    # Cell pins are left out where only some nets are drawn, since their
    # shapes on met1 would hide the wires.
    set pins [expr {[info exists ::env(NETS)] ? "false" : "true"}]
    save_image -resolution $resolution {*}$area \
        -display_option {Layers/li1 false} \
        -display_option {Misc/Instances/Blockages false} \
        -display_option [list {Misc/Instances/Pins} $pins] \
        -display_option [list {Shape Types/Pins} $pins] \
        $::env(PNG)
} else {
    # The wiring hides the floorplan, so only met5 stays on.
    save_image -resolution $resolution \
        -display_option {Layers/li1 false} \
        -display_option {Layers/met1 false} \
        -display_option {Layers/met2 false} \
        -display_option {Layers/met3 false} \
        -display_option {Layers/met4 false} \
        -display_option {Layers/mcon false} \
        -display_option {Layers/via false} \
        -display_option {Layers/via2 false} \
        -display_option {Layers/via3 false} \
        -display_option {Layers/via4 false} \
        -display_option {Misc/Instances/Blockages true} \
        $::env(PNG)
}
