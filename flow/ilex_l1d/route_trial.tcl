# -----------------------------------------------------------------------------
# route_trial.tcl : global route of the placed top, for congestion
# -----------------------------------------------------------------------------

# The placed database is routed globally without a clock tree and written
# nowhere, so that the floorplan can be judged by its overflow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
