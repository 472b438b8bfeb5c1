# ==============================================================================
# fast.mk    fast speed grade: ch_clk at 85 MHz in the compact outline
# ==============================================================================
# The spare base's floorplan, pins, spare groups and kit update, with the
# fast grade's constraints (ch_clk at 11.764 ns) from synthesis on.
# Everything not set here is the spare base's (spare.mk).
include $(RDC_ROOT)/flow/spare.mk

export VERILOG_FILES = $(RDC_ROOT)/build/fast/synth/clarence_rdc.v
export SDC_FILE      = $(RDC_ROOT)/constraints/clarence_rdc_fast_flow.sdc
export RDC_SDC       = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export POST_CTS_TCL = $(RDC_ROOT)/flow/fast_post_cts.tcl
