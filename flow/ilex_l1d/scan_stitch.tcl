# -----------------------------------------------------------------------------
# scan_stitch.tcl : the top's own scan chains, stitched by location
# -----------------------------------------------------------------------------

# The partitions' chains pass the top on scan_in and scan_out bits 47:0 as
# wired in the RTL. The top's own scan flip-flops take the chains on bits
# 59:48, each of one clock and at most 600 long. The spine is cut into
# vertical bands, one a chain, and each band is walked north along its west
# half and back south along its east half, so that both ends lie near the
# pins on the south edge.

set block [ord::get_db_block]
set first_chain 48
set chain_count 12
set chain_limit 600

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---- Scan flip-flops by clock ------------------------------------------------

set spare_prefix spare_
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 970 "no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# ---- Chains per clock --------------------------------------------------------

# Every clock gets the chains its length needs, and spare chains go one by
# one to the clock with the longest chains.
set plan {}
set used 0
dict for {port flops} $domains {
  set need [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  dict set plan $port $need
  incr used $need
}
if {$used > $chain_count} {
  utl::error FLW 971 "$used chains of at most $chain_limit flip-flops needed, $chain_count available"
}
while {$used < $chain_count} {
  set longest ""
  set most -1
  dict for {port flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $plan $port]}]
    if {$length > $most} {
      set longest $port
      set most $length
    }
  }
  dict incr plan $longest
  incr used
}

# ---- Bands -------------------------------------------------------------------

set chains {}
foreach port [lsort [dict keys $plan]] {
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set bands [dict get $plan $port]
  set total [llength $flops]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $flops [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]
    set middle [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $middle end]]
    lappend chains [list $port [lmap flop [concat $west $east] {lindex $flop 0}]]
  }
}

# ---- Stitch ------------------------------------------------------------------

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index $first_chain
foreach chain $chains {
  lassign $chain port flops

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties the port low: the tie cell goes with its net.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    set readers 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  # The last flip-flop also drives logic, so the port gets a buffer of its
  # own next to its pin.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation [[$scan_out getBBox] xMin] [expr {[[$block getCoreArea] yMin] + 1000}]
  $buffer setPlacementStatus PLACED

  utl::info FLW 972 "chain $index on $port: [llength $flops] flip-flops"
  incr index
}

# ---- Partition chain ends ----------------------------------------------------

# A partition's chain ends in a lockup latch that passes on the falling edge,
# which leaves no time for the wire to the south edge within the port budget.
# Each such chain gets one more stage at the top, a flip-flop on the rising
# edge of the chain's own clock, next to its port. The chain grows by one bit
# and stays inverted. The chain's clock is the partition clock pin that has
# a timing arc to the chain's output in the partition's view.
set retime_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set retimed 0
set ring_chains {}

proc chain_clock {inst pin} {
  foreach clock {clk ring_clk} {
    set from [get_pins [$inst getName]/$clock]
    set to [get_pins [$inst getName]/$pin]
    if {[llength [get_timing_edges -from $from -to $to]] > 0} {
      return $clock
    }
  }
  utl::error FLW 975 "no clock of [$inst getName] reaches its $pin"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Placement may have buffered the wire already, with buffers or pairs of
# inverters: the stage then goes right behind the partition's pin, ahead of
# all of them, so the chain keeps its polarity.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] || $bit >= $first_chain} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "ilex_bank_pair"} {
    set found [expr {$driver eq "" ? "nothing" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    utl::warn FLW 976 "[$bterm getName] traces back to $found on [$net getName]"
    continue
  }
  set out_net [odb::dbNet_create $block "scan_out_retimed_$bit"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $out_net
  }
  set clock [chain_clock [$driver getInst] [[$driver getMTerm] getName]]
  set flop [odb::dbInst_create $block $retime_master "scan_out_retime_$bit"]
  [$flop findITerm D] connect $net
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$flop findITerm QN] connect $out_net
  set pin_box [$bterm getBBox]
  $flop setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 1000}]
  $flop setPlacementStatus PLACED
  if {$clock eq "ring_clk"} {
    lappend ring_chains $bit
  }
  incr retimed
}
if {$retimed != $first_chain} {
  utl::error FLW 974 "$retimed of $first_chain partition chain ends found at the scan outputs"
}
utl::info FLW 973 "$retimed partition chain ends retimed at the top, [llength $ring_chains] of them on ring_clk"

# The new stages came after the grid's connections
global_connect
