# ==============================================================================
# spare_post_tapcell.tcl    fixed registers, then spare groups
# ==============================================================================
source [file join [file dirname [info script]] compact_post_tapcell.tcl]
source [file join [file dirname [info script]] spares.tcl]
