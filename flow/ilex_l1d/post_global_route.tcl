# -----------------------------------------------------------------------------
# post_global_route.tcl : fresh global route of the top after the repairs
# -----------------------------------------------------------------------------

# Repair at global route adds buffers, and its incremental routes left one
# or two spine edges over capacity (26 after hold repair in top_route_11).
# A full global route of every net with more rip-up rounds, on the same
# layer settings, clears them before detailed routing.
global_route -verbose -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
