# ==============================================================================
# config.mk    OpenROAD-flow-scripts settings for clarence_rdc
# ==============================================================================
# RDC_ROOT, RDC_KIT (run-time kit copies) and NUM_CORES come from the Makefile.

export DESIGN_NAME     = clarence_rdc
export DESIGN_NICKNAME = clarence_rdc
export PLATFORM        = sky130hd

KIT_REF  = $(PDK_ROOT)/sky130A/libs.ref
SRAM     = sky130_sram_1kbyte_1rw1r_32x256_8

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export VERILOG_FILES   = $(RDC_ROOT)/build/flow/synth/clarence_rdc.v
export SDC_FILE        = $(RDC_ROOT)/constraints/clarence_rdc_flow.sdc
export RDC_SDC         = $(SDC_FILE)

export ADDITIONAL_LEFS = $(RDC_KIT)/$(SRAM).lef
export ADDITIONAL_GDS  = $(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(RDC_KIT)/$(SRAM)_TT_1p8V_25C.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The SRAM has a typical view only, which stands in at every corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline frozen at RTL freeze. outline.tcl derived it from the scan-inserted
# netlist plus taps at 45% utilization, height 1.3 times width, and now only
# prints the utilization that the fixed outline gives.
export DIE_AREA            = 0 0 1618.28 2102.56
export CORE_AREA           = 10.12 10.88 1608.16 2091.68
export PRE_FLOORPLAN_TCL   = $(RDC_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL       = $(RDC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(RDC_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(RDC_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(RDC_ROOT)/flow/tapcell.tcl
export POST_TAPCELL_TCL    = $(RDC_ROOT)/flow/face_registers.tcl
export PDN_TCL             = $(RDC_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RDC_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(RDC_ROOT)/flow/padding.tcl
export PRE_CTS_TCL                   = $(RDC_ROOT)/flow/padding.tcl
export PRE_GLOBAL_ROUTE_TCL          = $(RDC_ROOT)/flow/global_route.tcl

# Cells cover about a fifth of the free core, so a moderate density keeps the
# ACS and branch-metric logic together instead of spreading it over the core.
export PLACE_DENSITY                       = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT  = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT  = 0
export GPL_ROUTABILITY_DRIVEN             ?= 0
export GPL_TIMING_DRIVEN                  ?= 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The tree's arguments, with its skew bound, come from the Makefile.
export HOLD_SLACK_MARGIN      = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RDC_ROOT)/flow/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
