# -----------------------------------------------------------------------------
# final_timing.tcl : routed partition slack with each corner's parasitics
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The final report of the flow reads the SPEF once, for the first corner
# alone, which leaves the fast corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# =============================================================================
# Summary
# =============================================================================

foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  puts [format "FINAL %-5s setup %+.1f ps  tns %.1f ps  hold %+.1f ps" $corner $setup $tns $hold]
}

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Worst paths
# =============================================================================

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
