# ==============================================================================
# picture.tcl    layout picture of a DEF
# ==============================================================================
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef /opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef /opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -resolution 1.0 $::env(PNG)
