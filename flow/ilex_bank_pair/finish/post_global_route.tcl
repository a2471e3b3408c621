# -----------------------------------------------------------------------------
# post_global_route.tcl : fresh global route after the repairs
# -----------------------------------------------------------------------------

# Hold repair at global route adds some 500 buffers, and its incremental
# routes leave a gcell edge or two over capacity. A full global route of every
# net, on the same layer settings, clears them before detailed routing.
global_route -verbose -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
