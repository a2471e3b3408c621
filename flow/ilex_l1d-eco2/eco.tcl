# -----------------------------------------------------------------------------
# eco.tcl : ECO 2 in metal on ECO 1's routed top
# -----------------------------------------------------------------------------

# The error crossing's core half (batch sent, send toggle, acknowledge
# synchronizer) moves from the core reset to the ring reset seen in clk, the
# core half stops sending while that reset holds, and INFO reads version
# 8'h03. No cell is added, removed or moved: pins move between nets, spare
# pins leave their tie nets, and the wiring is redone in metal alone.
read_db $::env(ECO_BASE_ODB)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW_DIR)/route_layers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_prefix spare_

# ---- Nets at the kept ports --------------------------------------------------

set kept_ports [dict create]
set stream [open $::env(ILEX_KEPT_PORTS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] instance port net
  dict set kept_ports "$instance $port" $net
}
close $stream

proc port_net {instance port} {
  set key "$instance $port"
  if {![dict exists $::kept_ports $key]} {
    utl::error FLW 1201 "no net listed at $key"
  }
  set net [[ord::get_db_block] findNet [dict get $::kept_ports $key]]
  if {$net eq "NULL"} {
    utl::error FLW 1202 "net [dict get $::kept_ports $key] at $key is not in the layout"
  }
  return $net
}

set registers u_top_registers
set ring_reset [port_net $registers ring_rst_clk_n]

# ---- Netlist queries ---------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers, latches, clock gates and the partitions end a cone
proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Registers at the end of a net's combinational fanout, memoized
set fanout_memo [dict create]
proc fanout_registers {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $::fanout_memo $key]} {
    return [dict get $::fanout_memo $key]
  }
  dict set ::fanout_memo $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } else {
      lappend found {*}[fanout_registers [output_net $inst]]
    }
  }
  set found [lsort -unique $found]
  dict set ::fanout_memo $key $found
  return $found
}

# Nets of a repeater tree with their polarity against its root (0 same,
# 1 inverted)
proc repeater_tree {root} {
  set tree [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      set next_polarity [expr {$polarity ^ [is_inverter $inst]}]
      lappend tree $next $next_polarity
      lappend queue $next $next_polarity
    }
  }
  return $tree
}

# ---- Registers of the change -------------------------------------------------

# The crossing's core half and the batch being gathered, by their RTL names
set crossing {}
set batch {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^${registers}\\.(send_(flags|info|count|toggle)_q|u_ack_sync\\.)" $name]} {
    lappend crossing $name
  } elseif {[regexp "^${registers}\\.batch_(any|flags|info|count)_q" $name]} {
    lappend batch $name
  }
}
puts "ECO_COUNT crossing_registers [llength $crossing] batch_registers [llength $batch]"
if {[llength $crossing] != 42 || [llength $batch] != 40} {
  utl::error FLW 1203 "expected 42 crossing and 40 batch registers, found [llength $crossing] and [llength $batch]"
}

proc reach {net} {
  set registers [fanout_registers $net]
  set to_crossing 0
  set to_batch 0
  set to_other 0
  foreach name $registers {
    if {[lsearch -exact $::crossing $name] >= 0} {
      incr to_crossing
    } elseif {[lsearch -exact $::batch $name] >= 0} {
      incr to_batch
    } else {
      incr to_other
    }
  }
  return [list $to_crossing $to_batch $to_other]
}

# ---- Spare cells -------------------------------------------------------------

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A spare is free only while every input sits on its own cluster's tie nets
# and its output is open: ECO 1 took spares by name, and the gates it took
# still carry the prefix.
proc spare_free {inst} {
  if {![regexp "^(${::spare_prefix}c\\d+)_" [$inst getName] -> cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [lsearch -exact [list ${cluster}_low ${cluster}_high] [$net getName]] < 0} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
set taken_before 0
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}c\\d+_(nand|nor|inv|aoi|oai|xor|buf)\\d$" [$inst getName]]} {
    continue
  }
  if {[spare_free $inst]} {
    lappend spares $inst
  } else {
    incr taken_before
  }
}
puts "ECO_SPARES free_gates [llength $spares] taken_gates $taken_before"

# Takes the free spare of a role nearest to a place
proc take_spare {kind place} {
  set best ""
  set best_distance {}
  foreach inst $::spares {
    if {![regexp "_${kind}\\d$" [$inst getName]]} {
      continue
    }
    set value [distance [centre [list $inst]] $place]
    if {$best_distance eq {} || $value < $best_distance} {
      set best $inst
      set best_distance $value
    }
  }
  if {$best eq ""} {
    utl::error FLW 1204 "no free spare $kind"
  }
  set index [lsearch -exact $::spares $best]
  set ::spares [lreplace $::spares $index $index]
  lappend ::used_spares $best
  $best setDoNotTouch 0
  return $best
}
set used_spares {}

# ---- Netlist edits -----------------------------------------------------------

set touched {}
set moved_pins 0

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# One input pin from its net to another
proc move_pin {iterm net} {
  set old [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  incr ::moved_pins
}

proc place_of_pins {iterms} {
  return [centre [lmap iterm $iterms {$iterm getInst}]]
}

# A spare gate with its inputs on the nets given and its output on a new net
proc gate {kind name inputs place} {
  set inst [take_spare $kind $place]
  foreach {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  touch $net
  return $net
}

# Input pins split into groups of at most limit, by position, for gates that
# drive a share each
proc pin_groups {iterms limit} {
  set ranked [lsort -real -index 0 [lmap iterm $iterms {
    set place [centre [list [$iterm getInst]]]
    list [expr {[lindex $place 0] + [lindex $place 1]}] $iterm
  }]]
  set count [expr {max(1, int(ceil(double([llength $ranked]) / $limit)))}]
  set size [expr {int(ceil(double([llength $ranked]) / $count))}]
  set groups {}
  for {set start 0} {$start < [llength $ranked]} {incr start $size} {
    lappend groups [lmap entry [lrange $ranked $start [expr {$start + $size - 1}]] {lindex $entry 1}]
  }
  return $groups
}

# ---- Core reset nets ---------------------------------------------------------

# The core reset leaves its synchronizer's last stage at QN, high in reset,
# and reaches the registers through a repeater tree (the net at the kept
# port rst_n went in the flow's buffering): polarity 0 is low in reset,
# polarity 1 high in reset.
set core_sync ""
foreach inst [$block getInsts] {
  if {[string match "u_core_reset_sync.stage2_q*" [$inst getName]]} {
    set core_sync $inst
  }
}
if {$core_sync eq "" || [[$core_sync findITerm QN] getNet] eq "NULL"} {
  utl::error FLW 1214 "no core reset synchronizer with a QN net"
}
set reset_polarity [dict create]
foreach {net polarity} [repeater_tree [[$core_sync findITerm QN] getNet]] {
  dict set reset_polarity [$net getName] [expr {!$polarity}]
}

# The ring reset seen in clk, high in reset, for the crossing's terms of
# that polarity
set reset_loads {}
foreach {name polarity} $reset_polarity {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [is_register $inst]} {
      continue
    }
    lassign [reach [output_net $inst]] to_crossing to_batch to_other
    if {$to_crossing} {
      lappend reset_loads [list $iterm $polarity $to_batch $to_other]
    }
  }
}

# Each reset term of the crossing: a gate whose output reaches only crossing
# registers takes the ring reset; a gate whose output also reaches batch
# registers is a shared select of the form OR2(reset, send term), which
# becomes the crossing's own, and the batch's loads move to a select built
# anew.
set own_terms {}
set shared_roots {}
foreach entry $reset_loads {
  lassign $entry iterm polarity to_batch to_other
  set inst [$iterm getInst]
  if {$to_other} {
    utl::error FLW 1205 "reset term [$inst getName] reaches registers outside the crossing and the batch"
  }
  if {!$to_batch} {
    lappend own_terms [list $iterm $polarity]
    continue
  }
  if {![string match OR2* [[$inst getMaster] getName]] || $polarity != 1} {
    utl::error FLW 1206 "shared reset term [$inst getName] is not OR2 of the reset high in reset"
  }
  lappend shared_roots $inst
}
puts "ECO_COUNT reset_terms_own [llength $own_terms] shared_selects [llength $shared_roots]"
if {[llength $shared_roots] != 2} {
  utl::error FLW 1207 "expected two shared selects, found [llength $shared_roots]"
}

# ---- Send term ---------------------------------------------------------------

# The selects' other inputs are the send term and its complement. With the
# batch empty (batch_any_q at 0) no batch is sent, and constant propagation
# tells which is which.
set select_inputs {}
foreach root $shared_roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $reset_polarity [[$iterm getNet] getName]]} {
      dict set select_inputs [$root getName] [$iterm getNet]
    }
  }
}
set batch_any ""
foreach name $batch {
  if {[string match "${registers}.batch_any_q*" $name]} {
    set batch_any [$block findInst $name]
  }
}
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    utl::error FLW 1208 "no timing pin $name"
  }
  return $pin
}
if {$batch_any eq "" || [$batch_any findITerm QN] eq "NULL"} {
  utl::error FLW 1213 "no batch_any_q register with QN"
}
set batch_any_pin [sta_pin [$batch_any findITerm QN]]
set_case_analysis 1 $batch_any_pin
set send ""
set send_n ""
dict for {root net} $select_inputs {
  set value [sta::pin_sim_logic_value [sta_pin [driver_of $net]]]
  puts "ECO_SEND select $root input [$net getName] reads $value with the batch empty"
  if {$value eq "0"} {
    set send $net
    set send_root [$block findInst $root]
  } elseif {$value eq "1"} {
    set send_n $net
    set hold_root [$block findInst $root]
  }
}
unset_case_analysis $batch_any_pin
if {$send eq "" || $send_n eq ""} {
  utl::error FLW 1209 "the send term and its complement were not told apart"
}

# ---- Batch side: send held in the ring reset ---------------------------------

# Loads of the send term and its complement outside the selects, and loads
# of the selects' repeater trees, whose registers are batch registers alone
proc batch_loads {net skip} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $skip $inst] >= 0 || [is_register $inst]} {
      continue
    }
    lassign [reach [output_net $inst]] to_crossing to_batch to_other
    if {$to_batch && !$to_crossing && !$to_other} {
      lappend found $iterm
    } elseif {$to_other || ($to_batch && ![is_repeater $inst])} {
      utl::error FLW 1210 "[$inst getName] on [$net getName] mixes the batch with other registers"
    }
  }
  return $found
}

set send_inverters {}
foreach {net other} [list $send $send_n $send_n $send] {
  set inst [[driver_of $net] getInst]
  if {[is_inverter $inst] && [[$inst findITerm A] getNet] eq $other} {
    lappend send_inverters $inst
  }
}
if {[llength $send_inverters] != 1} {
  utl::error FLW 1212 "no single inverter between the send term and its complement"
}
set direct_send   [batch_loads $send   [concat [list $send_root] $send_inverters]]
set direct_send_n [batch_loads $send_n [concat [list $hold_root] $send_inverters]]

set tree_loads [dict create]
foreach root [list $hold_root $send_root] {
  foreach {net polarity} [repeater_tree [output_net $root]] {
    if {![lindex [reach $net] 0]} {
      continue
    }
    foreach iterm [batch_loads $net {}] {
      dict lappend tree_loads "[$root getName] $polarity" $iterm
    }
  }
}

# send_held = send and not in the ring reset, send_held_n its complement
set batch_place [centre [lmap name $batch {$block findInst $name}]]
set send_held_n [gate nand eco2_send_held_n [list A $send B $ring_reset] $batch_place]
set send_held   [gate inv  eco2_send_held   [list A $send_held_n] $batch_place]
foreach iterm $direct_send {
  move_pin $iterm $send_held
}
foreach iterm $direct_send_n {
  move_pin $iterm $send_held_n
}

# The batch's selects: hold = reset or not send_held, load = reset or
# send_held. Inverted loads take NOR2(reset, term), loads of the root's
# polarity an inverter after it.
set reset_high [[$hold_root findITerm A] getNet]
if {![dict exists $reset_polarity [$reset_high getName]]} {
  set reset_high [[$hold_root findITerm B] getNet]
}
set selects 0
dict for {key iterms} $tree_loads {
  lassign $key root polarity
  set term [expr {$root eq [$hold_root getName] ? $send_held_n : $send_held}]
  set label [expr {$root eq [$hold_root getName] ? "hold" : "load"}]
  foreach group [pin_groups $iterms 12] {
    incr selects
    set place [place_of_pins $group]
    set select_n [gate nor eco2_batch_${label}_n$selects [list A $reset_high B $term] $place]
    set target $select_n
    if {$polarity == 0} {
      set target [gate inv eco2_batch_${label}$selects [list A $select_n] $place]
    }
    foreach iterm $group {
      move_pin $iterm $target
    }
  }
  puts "ECO_SELECT batch $label polarity $polarity pins [llength $iterms]"
}

# ---- Crossing side: the ring reset -------------------------------------------

# The shared selects and the crossing's own reset terms leave the core reset
set ring_reset_high ""
proc ring_reset_high {place} {
  if {$::ring_reset_high eq ""} {
    set ::ring_reset_high [gate inv eco2_ring_reset_high [list A $::ring_reset] $place]
  }
  return $::ring_reset_high
}
set crossing_place [centre [lmap name $crossing {$block findInst $name}]]
foreach root [list $hold_root $send_root] {
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [dict exists $reset_polarity [[$iterm getNet] getName]]} {
      move_pin $iterm [ring_reset_high $crossing_place]
    }
  }
}
foreach entry $own_terms {
  lassign $entry iterm polarity
  if {$polarity} {
    move_pin $iterm [ring_reset_high $crossing_place]
  } else {
    move_pin $iterm $ring_reset
  }
  puts "ECO_RESET [[$iterm getInst] getName]/[[$iterm getMTerm] getName] polarity $polarity"
}

# ---- INFO version 8'h03 ------------------------------------------------------

# ECO 1 flipped bits 16 and 17 of the read data when INFO is read. Bit 16
# goes back to the station's own read data, and its XOR2 is freed: inputs
# on the cluster's low tie, output open.
set version_net [$block findNet eco1_read_data16]
if {$version_net eq "NULL"} {
  utl::error FLW 1211 "no net eco1_read_data16 from ECO 1"
}
set version_gate [[driver_of $version_net] getInst]
set station_data [[$version_gate findITerm A] getNet]
foreach iterm [$version_net getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin $iterm $station_data
  }
}
regexp "^(${spare_prefix}c\\d+)_" [$version_gate getName] -> version_cluster
set low [$block findNet ${version_cluster}_low]
foreach pin {A B} {
  move_pin [$version_gate findITerm $pin] $low
}
[$version_gate findITerm Y] disconnect
odb::dbNet_destroy $version_net
set index [lsearch -exact $touched $version_net]
set touched [lreplace $touched $index $index]
$version_gate setDoNotTouch 1
puts "ECO_FREED [$version_gate getName]"

# ---- Routing -----------------------------------------------------------------

foreach net $touched {
  puts [format "ECO_NET %-36s pins %4d" [$net getName] [llength [$net getITerms]]]
}

# ECO_ROUTE=touched takes the wire off the touched nets alone, and the
# flow's routing stages route them among the others' wires; signal takes
# every signal net's wire off, as ECO 1 had to.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "touched"}]
if {[lsearch -exact {touched signal} $route_mode] < 0} {
  utl::error FLW 1215 "ECO_ROUTE is touched or signal, not $route_mode"
}
set reroute $touched
if {$route_mode eq "signal"} {
  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ---- Record ------------------------------------------------------------------

foreach inst $used_spares {
  set box [$inst getBBox]
  puts [format "ECO_CELL %-24s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts "ECO_SUMMARY spares [llength $used_spares] pins_moved $moved_pins nets_touched [llength $touched] nets_unrouted [llength $reroute] route $route_mode"

if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog $::env(ECO_NETLIST)
}
write_db $::env(ECO_ODB)
