# ==============================================================================
# compact.mk    OpenROAD-flow-scripts settings of the compact derivative
# ==============================================================================
# The released RTL laid out natively on the late kit update, in an outline of
# height 1.3 times width at 70% starting utilization or more. Everything not
# set here is the frozen design's (config.mk). RDC_KIT holds the run-time
# copies of the updated kit, and RDC_PLATFORM a copy of the platform whose
# layer RC and extraction patterns carry the update.
include $(RDC_ROOT)/flow/config.mk

export VERILOG_FILES = $(RDC_ROOT)/build/compact/synth/clarence_rdc.v

# ------------------------------------------------------------------------------
# Late kit update
# ------------------------------------------------------------------------------
# The banned cells are dont-use in every stage, synthesis included, and the
# flow's RC estimates and final extraction use met1 to met3 at 1.12 times
# their capacitance.
RDC_BANNED := $(strip $(file <$(RDC_KIT)/dont_use.txt))
ifeq ($(RDC_BANNED),)
  $(error compact.mk: no banned cells in $(RDC_KIT)/dont_use.txt; run the kit update first)
endif
export DONT_USE_CELLS += $(RDC_BANNED)
export PLATFORM_DIR    = $(RDC_PLATFORM)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is derived in the specification ("Compact derivative"):
# 2758 sites by 608 rows of core, the die 1288.92 x 1675.52 um
# (2,159,611 um2, height 1.2999 times width), 70.4% starting utilization.
export RDC_UTILIZATION = 0.70
export DIE_AREA        = 0 0 1288.92 1675.52
export CORE_AREA       = 10.12 10.88 1278.80 1664.64
export POST_TAPCELL_TCL = $(RDC_ROOT)/flow/compact_post_tapcell.tcl

# The ECC stages are placed by compact_post_tapcell.tcl, so the whole ECC
# channel is kept free of other cells in global placement (R11's channel left
# its north 160 um open for the first stage).
export RDC_ECC_OPEN = 0

# The west column's side channel is 30 um. At 20 um the west strip overflowed
# global routing at the mouths of the face channels, where the banks' read
# and write nets turn along the column.
export RDC_WEST_CHANNEL = 30

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The logic covers about 60% of the core that the macro field and its
# channels leave, so the placement density is set just above that.
export PLACE_DENSITY = 0.65

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing goes on for up to 100 rounds, since at this density the last
# few edges over the reserve took more than the default 30 to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
