# -----------------------------------------------------------------------------
# report_place.tcl : top timing of a saved stage by corner and path group
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Behind the tree the budgets count from the mean clock arrival.
set placed [string match {[23]_*} $stage]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {[string match {4_*} $stage]} {
    estimate_parasitics -placement
  } elseif {[string match {5_1_*} $stage]} {
    estimate_parasitics -global_routing
  } else {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
}

# ---- Summary -----------------------------------------------------------------

foreach corner $::env(CORNERS) {
  puts [format "STAGE %-12s %-5s setup ws %8.1f tns %10.1f  hold ws %8.1f" $stage $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# ---- Worst endpoints and paths -----------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 40 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -through [get_pins -hierarchical u_pair*/*] \
  -group_path_count 3 -digits 1
