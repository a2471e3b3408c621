# -----------------------------------------------------------------------------
# eco.tcl : ECO 1 in metal on the base's routed top
# -----------------------------------------------------------------------------

# CONTROL[1] (log fill errors) and the INFO version 8'h02 are built from
# spare cells by the ring station and the error batch registers. No cell is
# added, removed or moved: spare pins leave their tie nets for the new nets,
# and the wiring is redone in metal alone.
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW_DIR)/route_layers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_prefix spare_

# ---- Nets at the kept ports --------------------------------------------------

# The base's synthesis kept the top registers and the ring station whole and
# listed the flat net at each of their ports.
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
    utl::error FLW 1101 "no net listed at $key"
  }
  set net [[ord::get_db_block] findNet [dict get $::kept_ports $key]]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "net [dict get $::kept_ports $key] at $key is not in the layout"
  }
  return $net
}

# A die input's value behind the cells that the flow put after its port:
# along a chain of single buffers and inverters, the last net of the
# port's own polarity. The port's own net must not take logic.
proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1103 "no port $port"
  }
  set net [$bterm getNet]
  set found ""
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {!$inverted} {
      set found $net
    }
  }
  if {$found eq ""} {
    utl::error FLW 1109 "no net of the polarity of port $port behind its port cells"
  }
  return $found
}

set station    u_top_registers.u_station
set registers  u_top_registers
set log_valid  [port_net $registers log_valid]
set log_stale  [port_net $registers log_stale]
set ring_reset [port_net $registers ring_rst_n]
set core_ring_reset [port_net $registers ring_rst_clk_n]
set reg_write  [port_net $station reg_write]
set read_data1  [port_net $station {reg_rdata[1]}]
set read_data16 [port_net $station {reg_rdata[16]}]
set read_data17 [port_net $station {reg_rdata[17]}]
set address {}
foreach bit {32 33 34 35} {
  lappend address [input_net "ring_in_frame\[$bit\]"]
}
set write_data1 [input_net {ring_in_frame[1]}]

# ---- Places ------------------------------------------------------------------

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

set station_cells {}
foreach inst [$block getInsts] {
  if {[string match "${station}.*" [$inst getName]]} {
    lappend station_cells $inst
  }
}
set log_loads {}
foreach iterm [$log_valid getITerms] {
  if {[$iterm isInputSignal]} {
    lappend log_loads [$iterm getInst]
  }
}
if {![llength $station_cells] || ![llength $log_loads]} {
  utl::error FLW 1104 "no ring station cells or no loads of [$log_valid getName]"
}
set station_place [centre $station_cells]
set log_place     [centre $log_loads]

# ---- Spare clusters ----------------------------------------------------------

# The clock port behind a clock pin, through the tree's buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Free spare cells by cluster: roles, clock and place
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}c\\d+)_(\\w+)$" [$inst getName] -> cluster role]} {
    continue
  }
  dict set clusters $cluster cells $role $inst
  if {$role eq "dff0"} {
    dict set clusters $cluster place [centre [list $inst]]
    dict set clusters $cluster clock [clock_port [[$inst findITerm CLK] getNet]]
  }
}
if {![dict size $clusters]} {
  utl::error FLW 1105 "no spare clusters in the layout"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clusters by distance to a place, of one clock or of any
proc nearest_clusters {place clock} {
  set ranked {}
  dict for {cluster data} $::clusters {
    if {$clock ne "" && [dict get $data clock] ne $clock} {
      continue
    }
    lappend ranked [list [distance [dict get $data place] $place] $cluster]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Takes the nearest free spare of a role prefix (nand, nor, inv, aoi, oai,
# xor, dff) and marks it used
proc take_spare {kind place {clock ""}} {
  foreach cluster [nearest_clusters $place $clock] {
    dict for {role inst} [dict get $::clusters $cluster cells] {
      if {[string match ${kind}* $role]} {
        dict unset ::clusters $cluster cells $role
        lappend ::used_spares $inst
        return $inst
      }
    }
  }
  utl::error FLW 1106 "no free spare $kind near [lmap value $place {expr {$value / $::dbu}}]"
}
set used_spares {}

# ---- Netlist edits -----------------------------------------------------------

# Nets that lose a pin keep wire to it, so theirs goes and they are routed
# anew. Nets that only gain a pin keep their wire, and the router joins the
# new pin to it: routing whole the large nets that gain a pin (the scan
# enable's, the ring reset's) moved hundreds of other nets to make way.
set touched {}
set cut {}

proc touch {net {lost 0}} {
  if {$net eq "NULL"} {
    return
  }
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
  if {$lost && [lsearch -exact $::cut $net] < 0} {
    lappend ::cut $net
  }
}

# Moves one input pin of a spare from its tie net to a signal net
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  touch $old 1
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare gate's output on a new net
proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

# The loads of a net move to a new driver's net, all but the pins given
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep $iterm] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
  touch $from 1
  touch $to
}

foreach net [list $log_valid $read_data1 $read_data16 $read_data17] {
  $net setDoNotTouch 0
}

# ECO_ROUTE=touched routes only the nets whose pins changed, in the global
# router's incremental session. On this base that left 1,000 to 2,600
# violations among the neighbours' wires in every form tried (eco1_route_01),
# so the default, signal, hands the edited design to the flow's own routing
# stages with every signal net's wire removed; the clock nets keep theirs.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "signal"}]
if {$route_mode eq "touched"} {
  global_route -start_incremental
}

# ---- Ring side: CONTROL[1], INFO version, read-back --------------------------

set control [take_spare dff $station_place ring_clk]
$control setDoNotTouch 0
set control_qn [drive $control QN eco1_control_qn]

lassign $address address0 address1 address2 address3

proc gate {kind place name inputs {output Y}} {
  set inst [take_spare $kind $place]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  return [list $inst [drive $inst $output $name]]
}

lassign [gate nor  $station_place eco1_address_high   [list A $address2 B $address3]] g1 address_high_zero
lassign [gate nor  $station_place eco1_address_low    [list A $address0 B $address1]] g2 address_low_zero
lassign [gate nand $station_place eco1_info_select_n  [list A $address_low_zero B $address_high_zero]] g3 info_select_n
lassign [gate inv  $station_place eco1_info_select    [list A $info_select_n]] g4 info_select
lassign [gate xor  $station_place eco1_read_data16    [list A $read_data16 B $info_select]] g5 new_read_data16
lassign [gate xor  $station_place eco1_read_data17    [list A $read_data17 B $info_select]] g6 new_read_data17
lassign [gate inv  $station_place eco1_address0_n     [list A $address0]] g7 address0_n
lassign [gate nor  $station_place eco1_address_one    [list A $address0_n B $address1]] g8 address_one_low
lassign [gate nand $station_place eco1_control_select_n [list A $address_one_low B $address_high_zero]] g9 control_select_n
lassign [gate inv  $station_place eco1_control_select [list A $control_select_n]] g10 control_select
lassign [gate nand $station_place eco1_write_n        [list A $reg_write B $control_select]] g11 write_n
lassign [gate inv  $station_place eco1_write          [list A $write_n]] g12 write
lassign [gate inv  $station_place eco1_control_q      [list A $control_qn]] g13 control_q
lassign [gate oai  $station_place eco1_control_next_n \
  [list A1 $write_n A2 $write_data1 B1 $write B2 $control_q]] g14 control_next_n
lassign [gate nand $station_place eco1_control_d      [list A $ring_reset B $control_next_n]] g15 control_d
lassign [gate nor  $station_place eco1_control_read   [list A $control_select_n B $control_qn]] g16 control_read
lassign [gate xor  $station_place eco1_read_data1     [list A $read_data1 B $control_read]] g17 new_read_data1

# The write select is AND of the write strobe and CONTROL's address; the
# register loads the written bit, or holds, and the ring reset sets it.
hook $control D $control_d

# The version's two changed bits flip when INFO is read, and CONTROL[1]
# joins bit 1 when CONTROL is read; the base read zero there.
move_loads $read_data16 $new_read_data16 [list [$g5 findITerm A]]
move_loads $read_data17 $new_read_data17 [list [$g6 findITerm A]]
move_loads $read_data1  $new_read_data1  [list [$g17 findITerm A]]

# ---- Core side: synchronizer and log gate ------------------------------------

# Both stages from one cluster on an ungated clk branch, beside each other
set sync_cluster ""
foreach cluster [nearest_clusters $log_place clk] {
  set cells [dict get $clusters $cluster cells]
  if {[dict exists $cells dff0] && [dict exists $cells dff1]} {
    set sync_cluster $cluster
    break
  }
}
if {$sync_cluster eq ""} {
  utl::error FLW 1107 "no clk cluster with two free flip-flops"
}
set stage1 [dict get $clusters $sync_cluster cells dff0]
set stage2 [dict get $clusters $sync_cluster cells dff1]
dict unset clusters $sync_cluster cells dff0
dict unset clusters $sync_cluster cells dff1
lappend used_spares $stage1 $stage2
set stage1_qn [drive $stage1 QN eco1_sync1_qn]
set stage2_qn [drive $stage2 QN eco1_sync2_qn]

# Each stage resets to 1 with the ring reset seen in clk
lassign [gate nand $log_place eco1_sync1_d [list A $core_ring_reset B $control_qn]] h1 stage1_d
lassign [gate nand $log_place eco1_sync2_d [list A $core_ring_reset B $stage1_qn]] h2 stage2_d
hook $stage1 D $stage1_d
hook $stage2 D $stage2_d

# The kept log event: a fill error is logged only with CONTROL[1] set, a
# stale fill whatever it holds. Where the event's driver is an AND-OR whose
# one pair holds the stale flag, the other pair is the error term, and one
# of its pins takes the enable; its net has a few pins, where the event's
# own net has some thirty. Else the event's net is cut at its driver.
set log_driver ""
foreach iterm [$log_valid getITerms] {
  if {[$iterm isOutputSignal]} {
    set log_driver [$iterm getInst]
  }
}
set error_pin ""
if {$log_driver ne "" && [string match AO22* [[$log_driver getMaster] getName]]} {
  foreach {stale_pair error_pair} {{A1 A2} {B1 B2} {B1 B2} {A1 A2}} {
    set pair_nets [lmap pin $stale_pair {[$log_driver findITerm $pin] getNet}]
    if {[lsearch -exact $pair_nets $log_stale] >= 0} {
      set error_pin [$log_driver findITerm [lindex $error_pair 0]]
      break
    }
  }
}
if {$error_pin ne ""} {
  set error_term [$error_pin getNet]
  lassign [gate inv $log_place eco1_error_term_n [list A $error_term]] h3 error_term_n
  lassign [gate nor $log_place eco1_error_kept [list A $error_term_n B $stage2_qn]] h4 error_kept
  $error_pin disconnect
  $error_pin connect $error_kept
  touch $error_term 1
  puts "ECO_LOG gate at [$log_driver getName]/[[$error_pin getMTerm] getName]"
} else {
  lassign [gate inv $log_place eco1_log_stale_n [list A $log_stale]] h3 log_stale_n
  lassign [gate inv $log_place eco1_log_valid_n [list A $log_valid]] h4 log_valid_n
  lassign [gate aoi $log_place eco1_log_kept \
    [list A1 $stage2_qn A2 $log_stale_n B1 $log_valid_n B2 $log_valid_n]] h5 log_kept
  move_loads $log_valid $log_kept [list [$h4 findITerm A]]
  puts "ECO_LOG cut at [$log_valid getName]"
}

# ---- Scan --------------------------------------------------------------------

# The register bit joins the top's ring_clk chain and the second stage a clk
# chain, each in front of the chained flip-flop nearest to it on its own
# clock leaf; the first stage stays off the chains.
# A flip-flop is on a chain where neither its SI nor its SE comes from a tie
proc on_chain {inst} {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc splice {flop} {
  set clock_net [[$flop findITerm CLK] getNet]
  set place [centre [list $flop]]
  set best ""
  set best_distance {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    if {![on_chain $inst]} {
      continue
    }
    set value [distance [centre [list $inst]] $place]
    if {$best_distance eq {} || $value < $best_distance} {
      set best $inst
      set best_distance $value
    }
  }
  if {$best eq ""} {
    utl::error FLW 1108 "no chained flip-flop on the clock leaf of [$flop getName]"
  }
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  set enable [[$best findITerm SE] getNet]
  $next_si disconnect
  hook $flop SI $chain_net
  hook $flop SE $enable
  $next_si connect [[$flop findITerm QN] getNet]
  touch $chain_net 1
  puts [format "ECO_SCAN %s before %s on %s" [$flop getName] [$best getName] [$clock_net getName]]
}
splice $control
splice $stage2

# ---- Routing -----------------------------------------------------------------

foreach net $touched {
  puts [format "ECO_NET %-36s pins %4d %s" [$net getName] [llength [$net getITerms]] \
    [expr {[lsearch -exact $cut $net] >= 0 ? "cut" : "kept"}]]
}

set reroute $cut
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
if {$route_mode eq "touched"} {
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
}

# ---- Record ------------------------------------------------------------------

foreach inst $used_spares {
  set box [$inst getBBox]
  puts [format "ECO_CELL %-24s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "ECO_PLACES station %.3f %.3f log %.3f %.3f" \
  [expr {[lindex $station_place 0] / $dbu}] [expr {[lindex $station_place 1] / $dbu}] \
  [expr {[lindex $log_place 0] / $dbu}] [expr {[lindex $log_place 1] / $dbu}]]
puts "ECO_SUMMARY spares [llength $used_spares] nets_touched [llength $touched] nets_cut [llength $cut] nets_unrouted [llength $reroute] route $route_mode"

write_db $::env(ECO_ODB)
