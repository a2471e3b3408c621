# -----------------------------------------------------------------------------
# report_place.tcl : placed bank-pair timing and area
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
foreach corner $::env(CORNERS) {
  puts "SUMMARY $corner setup [format %.3f [expr {[sta::worst_slack -max -corner $corner] / 1000.0}]] ns"
  puts "SUMMARY $corner hold [format %.3f [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]] ns"
}
report_tns
report_design_area

# Worst paths by group
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
