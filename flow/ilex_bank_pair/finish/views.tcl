# -----------------------------------------------------------------------------
# views.tcl : one corner's timing view and the abstract of the routed pair
# -----------------------------------------------------------------------------

# A session holds one corner, so that no view takes another corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The budgets count from the registers' mean arrival behind the built tree,
# and the view carries the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# =============================================================================
# Timing view
# =============================================================================

write_timing_model -library_name ilex_bank_pair_$corner $view_dir/ilex_bank_pair_$corner.lib
puts [format "VIEW %-7s setup %+.1f ps  hold %+.1f ps  %s" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] $view_dir/ilex_bank_pair_$corner.lib]

# =============================================================================
# Abstract
# =============================================================================

# Outline and pins are the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ilex_bank_pair.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "VIEW abstract %.3f x %.3f um, %d pins  %s" [$block dbuToMicrons [$die dx]] \
    [$block dbuToMicrons [$die dy]] [llength [$block getBTerms]] $view_dir/ilex_bank_pair.lef]
}
