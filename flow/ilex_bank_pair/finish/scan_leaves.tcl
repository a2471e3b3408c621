# -----------------------------------------------------------------------------
# scan_leaves.tcl : scan chains in clock leaf order
# -----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so a chain
# hopped between clock leaves at almost every step, and each hop into a
# later leaf needed hold buffers on its short QN to SI wire (1,512 of the
# 4,056 hold buffers of pair_route_02). Once the tree stands, each chain
# keeps its flip-flops but takes them leaf by leaf, in the order in which
# its walk first meets each leaf. Where the chain moves to a leaf that the
# clock reaches more than 5 ps later, a lockup latch on the launching leaf
# holds the bit for half a cycle. A move to an earlier leaf needs neither.
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# The flip-flop or port behind a net, through buffers and inverter pairs
# that placement's repair put on the QN nets
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$inversions % 2} {
        return {}
      }
      return [list flop [$inst getName]]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Each scan input's successor, spare cells aside
set spare_prefix spare_
set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq {}} {
    utl::error FLW 920 "no scan source behind [$inst getName]/SI"
  }
  dict set successor $source $inst
}

set chain_index 0
set latches 0
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
  set end_latch [$block findInst "scan_lockup_$chain_index"]
  set last [scan_source [[$end_latch findITerm D] getNet]]

  # Walk the chain as stitched
  set flops {}
  set key [list port "scan_in\[$chain_index\]"]
  while {$key ne $last} {
    if {![dict exists $successor $key] || [llength $flops] > 1000} {
      utl::error FLW 921 "chain $chain_index breaks after [llength $flops] flip-flops"
    }
    set flop [dict get $successor $key]
    lappend flops $flop
    set key [list flop [$flop getName]]
  }
  set first_net [[[lindex $flops 0] findITerm SI] getNet]

  # Leaf groups in the order the walk meets them, with the clock's late
  # arrival at each leaf
  set groups [dict create]
  set arrivals [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    if {![dict exists $arrivals $leaf]} {
      set arrival [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_max_rise]
      if {$arrival eq ""} {
        utl::error FLW 924 "no clock arrival at [$flop getName]/CLK"
      }
      dict set arrivals $leaf $arrival
    }
  }

  # The leaf of the chain's last flip-flop goes last, so the chain still
  # ends where the placement's stitch ended it, never on a synchronizer's
  # first stage
  set last_leaf [[[[lindex $flops end] findITerm CLK] getNet] getName]
  set last_group [dict get $groups $last_leaf]
  dict unset groups $last_leaf
  dict set groups $last_leaf $last_group

  # Stitch again: the buffered scan input, leaf by leaf, the end latch
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$end_latch findITerm D] disconnect
  set previous $first_net
  set previous_leaf ""
  set hop 0
  dict for {leaf members} $groups {
    if {$previous_leaf ne "" && [dict get $arrivals $leaf] > [dict get $arrivals $previous_leaf] + 5.0} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain_index}_$hop"]
      [$latch findITerm CLK] connect [$block findNet $previous_leaf]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain_index}_${hop}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr hop
      incr latches
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set last_flop $flop
    }
    set previous_leaf $leaf
  }
  [$end_latch findITerm D] connect $previous
  utl::info FLW 922 "chain $chain_index: [llength $flops] flip-flops on [dict size $groups] leaves, $hop lockup latches"
  incr chain_index
}

# Buffers and inverters that only fed a scan input before
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set out [$inst findITerm Y]
  set net [$out getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::info FLW 923 "$latches lockup latches between clock leaves in $chain_index chains"
global_connect
