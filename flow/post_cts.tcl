# ==============================================================================
# post_cts.tcl    port budgets on the built tree, then repair
# ==============================================================================
# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(RDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
