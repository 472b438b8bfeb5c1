# ==============================================================================
# compact_post_tapcell.tcl    fixed registers of the compact derivative
# ==============================================================================
# The face registers as in the frozen design, then the ECC register stages
# beside their pins.
source [file join [file dirname [info script]] face_registers.tcl]
source [file join [file dirname [info script]] ecc_stages.tcl]
