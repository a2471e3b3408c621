# -----------------------------------------------------------------------------
# report_place.tcl : placed top timing by corner and path group
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---- Summary -----------------------------------------------------------------

foreach corner $::env(CORNERS) {
  puts [format "PLACE %-5s setup ws %8.1f tns %10.1f  hold ws %8.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

# ---- Worst endpoints and paths -----------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 40 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -through [get_pins -hierarchical u_pair*/*] \
  -group_path_count 3 -digits 1
