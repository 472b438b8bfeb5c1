# ==============================================================================
# spare.mk    compact derivative with spare cell groups
# ==============================================================================
# Everything not set here is the compact derivative's (compact.mk).
include $(RDC_ROOT)/flow/compact.mk

export VERILOG_FILES    = $(RDC_ROOT)/build/spare/synth/clarence_rdc.v
export POST_TAPCELL_TCL = $(RDC_ROOT)/flow/spare_post_tapcell.tcl

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Group centres on a 140 um grid, and every row within 100 um of a group
export RDC_SPARE_PITCH = 140
export RDC_SPARE_REACH = 100
