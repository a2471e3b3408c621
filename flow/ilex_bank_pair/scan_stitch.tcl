# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, with lockup latches
# -----------------------------------------------------------------------------

# Each chain holds the flip-flops of one clock and at most 600 of them.
# Within a clock the flip-flops are cut into horizontal bands, one band a
# chain, and each band is walked west along its lower half and back east
# along its upper half, so that both ends lie near the pins. A chain ends
# in a lockup latch on its own clock, which holds the last bit for half a
# cycle where the chain leaves the partition. Clocks take chains in the
# order of their names, so the ring clock's chain is the last one, as the
# constraints expect.

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 12
set chain_limit 600
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# The port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan flip-flops by clock, spare cells aside
set spare_prefix spare_
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 930 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# Chains per clock: what each needs
set plan {}
set used 0
foreach root [dict keys $domains] {
  set count [llength [dict get $domains $root]]
  set need [expr {($count + $chain_limit - 1) / $chain_limit}]
  dict set plan $root $need
  incr used $need
}

# With more flip-flops than the chains can hold, every clock keeps one
# chain and the rest are shared by size. The floorplan check reports the
# chains that run long.
if {$used > $chain_count} {
  utl::warn FLW 931 "$used chains of at most $chain_limit flip-flops needed, $chain_count available"
  set plan {}
  set used 0
  dict for {root flops} $domains {
    dict set plan $root 1
    incr used
  }
}

# Spare chains go one by one to the clock with the longest chains
while {$used < $chain_count} {
  set longest ""
  set most -1
  dict for {root flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $plan $root]}]
    if {$length > $most} {
      set longest $root
      set most $length
    }
  }
  dict incr plan $longest
  incr used
}

# Cut each clock into bands and walk them
set chains {}
foreach root [lsort [dict keys $plan]] {
  set flops {}
  foreach inst [dict get $domains $root] {
    lappend flops [concat [list $inst] [center_of $inst]]
  }
  set flops [lsort -integer -index 2 $flops]
  set bands [dict get $plan $root]
  set total [llength $flops]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last  [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -index 1 [lrange $members $middle end]]
    lappend chains [list $root [lmap flop [concat $lower $upper] {lindex $flop 0}]]
  }
}

# Stitch: scan_in, flip-flops, lockup latch, scan_out
set index 0
foreach chain $chains {
  lassign $chain root flops
  set clock_net [[$block findBTerm $root] getNet]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN]]
  }

  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $previous
  lassign [[lindex $flops end] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
  $scan_out connect $out_net
  [$latch findITerm Q] connect $out_net

  # The output was tied low in the netlist
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 932 "chain $index on $root: [llength $flops] flip-flops"
  incr index
}

# The latches came after the grid's connections
global_connect
