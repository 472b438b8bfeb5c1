# ==============================================================================
# padding.tcl    spacing around tie cells
# ==============================================================================
# conb_1 abutting some cells breaks the kit's npc.2 rule, so every
# legalisation keeps one site free on each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
