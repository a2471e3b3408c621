# -----------------------------------------------------------------------------
# report_timing.tcl : bank-pair timing and area of a saved stage
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Behind the tree the budgets count from the mean clock arrival
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
foreach corner $::env(CORNERS) {
  puts "SUMMARY $stage $corner setup [format %.3f [expr {[sta::worst_slack -max -corner $corner] / 1000.0}]] ns"
  puts "SUMMARY $stage $corner hold [format %.3f [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]] ns"
}
report_tns
report_design_area
report_clock_skew

# Worst paths by group
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
