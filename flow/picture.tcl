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

set view       [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "floorplan"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.0}]

if {$view eq "routed"} {
    save_image -resolution $resolution \
        -display_option {Layers/li1 false} \
        -display_option {Misc/Instances/Blockages false} \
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
