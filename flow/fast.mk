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

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# The groups are placed until every row point, sampled 10 um apart, lies
# within reach. At the spare base's 100 um a repair inverter of the fast
# grade stood 100.1 um from its nearest group, between two samples, so the
# placement covers 95 um and the check keeps its 100 um.
export RDC_SPARE_REACH = 95
