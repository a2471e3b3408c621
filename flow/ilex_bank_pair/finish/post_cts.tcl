# -----------------------------------------------------------------------------
# post_cts.tcl : memory clocks, port budgets and repair behind the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Memory clocks
# =============================================================================

# Nets below a clock net through the tree's buffers and inverters. Clock
# gates end the walk, so a memory stays on its own branch.
proc pair_leaf_nets {net} {
  set found [list $net]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

# A leaf net takes at most one memory: two data memories on one leaf drew
# its edge to 61.4 ps at the typical corner, over the 60 ps limit.
set memory_leaves {}

foreach entry $::pair_memory_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set px [$pin_box xCenter]
  set py [$pin_box yCenter]

  # Nearest register clock pin on the same branch, on a leaf with no memory
  set best "NULL"
  set best_distance 0
  foreach net [pair_leaf_nets [$block findNet $net_name]] {
    if {[$net getName] in $memory_leaves} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }

      # Clock gates hang higher in the tree than the registers
      if {[string match ICG* [$master getName]]} {
        continue
      }
      set box [$sink getBBox]
      set distance [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 902 "no register below $net_name for $inst_name"
  }
  $clock_pin connect [$best getNet]
  lappend memory_leaves [[$best getNet] getName]
  utl::info FLW 903 [format "%s/clk on %s beside %s, %.1f um" $inst_name [[$best getNet] getName] \
    [[$best getInst] getName] [$block dbuToMicrons $best_distance]]
}

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PAIR_FINISH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

source [file join [file dirname [info script]] scan_leaves.tcl]
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
