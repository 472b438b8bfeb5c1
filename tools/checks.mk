# ==============================================================================
# checks.mk    tool commands of the project's own checks
# ==============================================================================

CHECK_THREADS ?= 2
SIMULATOR     ?= /usr/local/bin/poppy

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# Registers and memories start unknown. Cell timing is off, so the kit's
# models run as zero-delay logic.
FOUR_STATE_SIM = $(SIMULATOR) sim --threads $(CHECK_THREADS) --seed 1 -nospecify --top reset_x_tb -f
export FOUR_STATE_SIM

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# The same simulator shifts the stitched netlist in about a second, where
# Icarus took 95 s.
SCAN_SIM = $(SIMULATOR) sim --threads $(CHECK_THREADS) --seed 1 -nospecify --top scan_shift_tb -f
export SCAN_SIM

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
# The hold-share, utilization and port-skew scripts read the flow's databases
# in the router, with the checks' own thread count.
CHECK_PNR = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
