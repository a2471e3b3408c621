# -----------------------------------------------------------------------------
# pair_views.tcl : one corner's view of the placed bank pair
# -----------------------------------------------------------------------------

# One corner is loaded per session. With two, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Behind a built tree the budgets count from the mean clock arrival, and the
# view carries the tree's latency.
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ---- Timing view -------------------------------------------------------------

# A routed partition is timed with its extracted parasitics.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ilex_bank_pair_$corner $view_dir/ilex_bank_pair_$corner.lib

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min

# ---- Abstract ----------------------------------------------------------------

# The outline and pins are the same at every corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ilex_bank_pair.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  utl::info FLW 950 [format "ilex_bank_pair abstract %.3f x %.3f um, %d pins" \
    [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]] [llength [$block getBTerms]]]
}
utl::info FLW 951 "ilex_bank_pair $corner view written"
