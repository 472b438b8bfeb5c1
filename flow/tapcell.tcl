# ==============================================================================
# tapcell.tcl    well taps
# ==============================================================================
source [file join [file dirname [info script]] field.tcl]

# Rows that come within 2 um of an SRAM's top or bottom edge fail the
# legality check, so they are cut. The side halo is left at 0, where the
# channels keep cells away anyway.
tapcell \
    -distance       14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x   0 \
    -halo_width_y   $::field_row_gap
