# -----------------------------------------------------------------------------
# post_cts.tcl : macro clocks, port budgets and repair behind the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---- Write-back macro clocks -------------------------------------------------

# The net upstream of a clock net, through the tree's buffers and inverters
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
      return "NULL"
    }
  }
  return "NULL"
}

proc from_root {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set net [clock_parent $net]
  }
  return 0
}

# Each macro clock pin hangs on the leaf net of the nearest register that
# the same root clocks, behind a buffer of its own beside the macro. The two
# pins load 50 fF, which on the leaf itself slowed its registers' clock edge
# to 124 ps at the typical corner.
foreach entry $::ilex_macro_clocks {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  lassign [[$inst findITerm $pin] getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach flop [$block getInsts] {
    if {![[$flop getMaster] isSequential]} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[from_root [$clock_pin getNet] $root]} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "no register on $root_name near $inst_name/$pin"
  }
  set leaf [$best getNet]
  set name [string map {\\ "" [ _ ] _ . _ / _} "${inst_name}_$pin"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_macro_$name"]
  set macro_net [odb::dbNet_create $block "clknet_macro_$name"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm $pin] connect $macro_net
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 [format "%s/%s on %s, beside %s (%.1f um)" $inst_name $pin \
    [[$best getNet] getName] [[$best getInst] getName] [$block dbuToMicrons $best_distance]]
}

# ---- Constraints behind the tree ---------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/min_budgets.tcl
estimate_parasitics -placement

# ---- Scan chains by clock leaf -----------------------------------------------

# The speed grade's flow sets ILEX_SCAN_LEAVES; the release keeps its chains.
if {[info exists ::env(ILEX_SCAN_LEAVES)] && $::env(ILEX_SCAN_LEAVES)} {
  source $::env(TOP_FLOW_DIR)/scan_leaves.tcl
  estimate_parasitics -placement
}

# ---- Repair ------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
