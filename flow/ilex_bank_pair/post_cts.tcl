# -----------------------------------------------------------------------------
# post_cts.tcl : port budgets against the built tree, then repair
# -----------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
