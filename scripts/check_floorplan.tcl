# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# CHECK_DEF=placed.def CHECK_CONFIG=flow/NAME/config.mk openroad -exit scripts/check_floorplan.tcl

# =============================================================================
# Targets
# =============================================================================

# Placed utilization may exceed the 53% of the outline by what placement
# repair adds, and no more.
set utilization_max 60.0
set slvt_share_max  35.0
set chain_limit     600
set halo_um         2.0
set supply_layers   {ilex_bank_pair {M5 M6} ilex_l1d {M8 M9}}

# Chains that leave a partition end in a lockup latch
set lockup_levels   {ilex_bank_pair}

set failures 0
proc verdict {ok name text} {
  if {$ok} {
    puts "CHECK PASS $name: $text"
  } else {
    puts "CHECK FAIL $name: $text"
    incr ::failures
  }
}

# =============================================================================
# Settings of the flow
# =============================================================================

# The flow's own values of its variables, as make expands them
proc read_config {path} {
  set names {DESIGN_NAME DIE_AREA TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER}
  set text [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$path \
              {*}[lmap name $names {string cat print- $name}]]
  set settings [dict create]
  foreach line [split $text \n] {
    if {[regexp {^([A-Z0-9_]+): (.*)$} $line -> key value]} {
      dict set settings $key [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name]} { error "the flow gives no $name" }
  }
  return $settings
}

set config [read_config $::env(CHECK_CONFIG)]
set design [dict get $config DESIGN_NAME]

set limits_text [read [open signoff/$design.limits.toml]]
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer

# =============================================================================
# Layout
# =============================================================================

read_lef [dict get $config TECH_LEF]
foreach lef [lsort -unique [concat [dict get $config SC_LEF] [dict get $config ADDITIONAL_LEFS]]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {![is_physical $master]} {
    lappend cells $inst
  }
}

# =============================================================================
# Outline
# =============================================================================

set die_text [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set wanted [lmap value [dict get $config DIE_AREA] {format %.3f $value}]
verdict [expr {$die_text eq [join $wanted]}] outline "die $die_text, config [join $wanted]"

# =============================================================================
# Utilization: cells over the core less macros and their halos
# =============================================================================

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macro and halo boxes, clipped to the core, counted once where they overlap
set halo [expr {round($halo_um * $dbu)}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set edges_x [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set blocked 0.0
foreach left [lrange $edges_x 0 end-1] right [lrange $edges_x 1 end] {
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
  }
  set covered 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $reach} {
      incr covered [expr {$y1 - $y0}]
      set reach $y1
    } elseif {$y1 > $reach} {
      incr covered [expr {$y1 - $reach}]
      set reach $y1
    }
  }
  set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um $covered]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$utilization <= $utilization_max}] utilization \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2, core %.0f less %.0f of macros and halos), at most %.0f%%" \
     $utilization $cell_area $free_area $core_area $blocked $utilization_max]

# =============================================================================
# Keep-outs around macros
# =============================================================================

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
        [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
verdict [expr {![llength $intruders]}] keepouts \
  "[llength $intruders] cells inside a macro halo of $halo_um um [lrange $intruders 0 4]"

# =============================================================================
# Pins by edge and interface
# =============================================================================

proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# Interface of each pin, and the edge it belongs on
if {$design eq "ilex_bank_pair"} {
  set interfaces {
    scan_*      {scan east}         ring_*   {ring east}       evict_*  {evict east}
    fill_*      {fill east}         clk      {clock east}      rst_n    {clock east}
    miss_*      {miss east}         grant_*  {miss east}       rsp_*    {response east}
    credit*     {request east}      req_*    {request east}
  }
} else {
  set interfaces {
    ls_*        {load_store south}  scan_*   {scan south}      clk      {clock south}
    rst_n       {clock south}       l2_*     {l2 north}        ring_*   {ring west}
  }
}

set misplaced {}
set unknown {}
set runs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {pattern plan} $interfaces {
    if {[string match $pattern $name]} {
      lassign $plan group edge
      break
    }
  }
  if {$group eq ""} {
    lappend unknown $name
    continue
  }
  set side [pin_edge $bterm]
  if {$side ne $edge} { lappend misplaced "$name on $side" }
  set box [$bterm getBBox]
  set along [expr {$side in {east west} ? [$box yMin] : [$box xMin]}]
  lappend runs [list $along $group $side]
}
verdict [expr {![llength $misplaced] && ![llength $unknown]}] pin_sides \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4], [llength $unknown] pins of no interface [lrange $unknown 0 4]"

# Each interface in one stretch of its edge
set broken {}
foreach side {north south east west} {
  set seen {}
  set last ""
  foreach run [lsort -integer -index 0 [lsearch -all -inline -index 2 $runs $side]] {
    set group [lindex $run 1]
    if {$group ne $last} {
      if {$group in $seen} { lappend broken "$group on $side" }
      lappend seen $group
      set last $group
    }
  }
}
verdict [expr {![llength $broken]}] pin_groups "[llength $broken] interfaces split along their edge [lsort -unique $broken]"

# =============================================================================
# Macros: orientation and row
# =============================================================================

proc of_master {insts pattern} {
  lsearch -all -inline -glob [lmap inst $insts {list [[$inst getMaster] getName] $inst}] $pattern
}

set problems {}
if {$design eq "ilex_bank_pair"} {
  set data [lmap entry [of_master $macros {fakeram_256x64 *}] {lindex $entry 1}]
  set tags [lmap entry [of_master $macros {fakeram7_64x28 *}] {lindex $entry 1}]
  if {[llength $data] != 4 || [llength $tags] != 2} {
    lappend problems "[llength $data] data and [llength $tags] tag macros"
  }

  # The row on the south core edge, each west half MY facing an east half R0
  set row [lsort -integer -index 0 [lmap inst $data {list [[$inst getBBox] xMin] $inst}]]
  set channels {}
  foreach {west east} [lmap entry $row {lindex $entry 1}] {
    if {$east eq ""} break
    foreach inst [list $west $east] {
      if {abs([[$inst getBBox] yMin] - [$core yMin]) > $dbu / 2} { lappend problems "[$inst getName] not on the south core edge" }
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other"
    }
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {$gap < 4 * $halo} { lappend problems "channel of [um $gap] um at [$west getName]" }
    lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }

  # A tag macro upright or mirrored over each channel's mouth
  foreach inst $tags {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] turned [$inst getOrient]" }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set over 0
    foreach channel $channels {
      if {$centre > [lindex $channel 0] && $centre < [lindex $channel 1]} { set over 1 }
    }
    if {!$over} { lappend problems "[$inst getName] over no channel" }
  }
} else {
  foreach entry [of_master $macros {fakeregfile_128x64 *}] {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] turned [$inst getOrient]" }
  }
  foreach {name orient} {u_pair0 MX u_pair1 R0 u_pair2 R180 u_pair3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend problems "$name [$inst getOrient], planned $orient"
    }
  }
}
verdict [expr {![llength $problems] && [llength $macros]}] macro_orientation \
  "[llength $macros] macros, [llength $problems] faults [lrange $problems 0 4]"

# =============================================================================
# Scan chains
# =============================================================================

# Loads behind a net, through buffers and inverters
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
  }
  return $found
}

# The port behind a clock pin, through the tree, gates and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Spare flip-flops join no chain and are checked on their own below
set spare_prefix spare_
set scan_flops {}
set spare_flops {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_faults {}
set lengths {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { $bterm getName } else continue
}]]
# At the top a chain may pass through a hardened partition, whose own check
# holds its flip-flops and lockup latch.
foreach input $scan_inputs {
  set index [string trim [string range $input 7 end] {[]}]
  set net [[$block findBTerm $input] getNet]
  set clocks {}
  set blocks {}
  set length 0
  set ended ""
  for {set step 0} {$step <= 2 * $chain_limit} {incr step} {
    set next ""
    set entry_pin ""
    foreach entry [sinks_of $net] {
      lassign $entry kind sink
      if {$kind eq "port"} continue
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { set next $inst }
      if {[string match DLL* [$master getName]] && $pin eq "D"} { set ended $inst }
      if {[$master getType] eq "BLOCK" && [string match {scan_in\[*\]} $pin]} { set entry_pin $sink }
      if {[string match DFF* [$master getName]] && $pin eq "D"} { set next $inst }
    }
    if {$next ne ""} {
      incr length
      if {![string match ${spare_prefix}* [$next getName]]} { dict set scan_flops [$next getName] 1 }
      lappend clocks [clock_root [[$next findITerm CLK] getNet]]
      set output [$next findITerm QN]
      if {$output eq "NULL"} { set output [$next findITerm Q] }
      set net [$output getNet]
    } elseif {$entry_pin ne "" && $ended eq ""} {
      set inst [$entry_pin getInst]
      lappend blocks [$inst getName]
      set pin [string map {scan_in scan_out} [[$entry_pin getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
    } else {
      break
    }
  }
  set out_ports [lmap entry [sinks_of $net] {
    lassign $entry kind sink
    if {$kind eq "port"} { $sink getName } else continue
  }]
  if {$ended ne ""} {
    lappend clocks [clock_root [[$ended findITerm CLK] getNet]]
    set out_ports [lmap entry [sinks_of [[$ended findITerm Q] getNet]] {
      lassign $entry kind sink
      if {$kind eq "port"} { $sink getName } else continue
    }]
  } elseif {$design in $lockup_levels} {
    lappend chain_faults "chain $index ends in no lockup latch"
  }
  if {$out_ports ne [list "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index leaves on {$out_ports}"
  }
  set clocks [lsort -unique $clocks]
  if {($length || $ended ne "") && ([llength $clocks] != 1 || [lindex $clocks 0] eq "")} {
    lappend chain_faults "chain $index on clocks {$clocks}"
  }
  if {(!$length && ![llength $blocks]) || $length > $chain_limit} {
    lappend chain_faults "chain $index holds $length flip-flops"
  }
  lappend lengths "$index:[join [concat $blocks [lindex $clocks 0]] +]:$length"
}
# Plain flip-flops stand only as synchronizer first stages or in a chain
set plain {}
foreach inst $cells {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {[string match *stage1_q* [$inst getName]] || [dict exists $scan_flops [$inst getName]]} continue
  lappend plain [$inst getName]
}
if {[llength $plain]} {
  lappend chain_faults "[llength $plain] flip-flops without scan, such as [lrange $plain 0 2]"
}

set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} { set chain_faults [linsert $chain_faults 0 "$loose scan flip-flops on no chain"] }
if {![llength $scan_inputs]} { lappend chain_faults "no scan input" }
set chained [expr {[dict size $scan_flops] - $loose}]
verdict [expr {![llength $chain_faults]}] scan_chains \
  "$chained of [dict size $scan_flops] scan flip-flops in chains {$lengths}, at most $chain_limit each [lrange $chain_faults 0 5]"

# =============================================================================
# Spare cells
# =============================================================================

# The check runs before the clock tree, so a spare flip-flop's clock pin
# must be on the clock port's own net.
set spares [lmap inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} { set inst } else continue
}]
if {[llength $spares]} {
  set spare_faults {}
  foreach inst $spares {
    if {![$inst isFixed]} { lappend spare_faults "spare cell [$inst getName] [$inst getPlacementStatus], not fixed" }
  }

  foreach inst $spare_flops {
    set name [$inst getName]

    # Scan pins on a tie cell
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend spare_faults "spare flip-flop $name with $pin open"
        continue
      }
      set drivers [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]
      set tied 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        lappend drivers "[$driver getName]/[[$iterm getMTerm] getName]"
        set tied [string match TIE* [[$driver getMaster] getName]]
      }
      if {[llength $drivers] != 1 || !$tied} {
        lappend spare_faults "spare flip-flop $name on a chain, $pin from [join $drivers {, }]"
      }
    }

    # Outputs open
    foreach pin {QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend spare_faults "spare flip-flop $name on a chain, $pin drives [$net getName]"
      }
    }

    # Clock straight from a port
    set net [[$inst findITerm CLK] getNet]
    set ports {}
    if {$net ne "NULL"} { set ports [lmap bterm [$net getBTerms] {$bterm getName}] }
    if {"clk" ni $ports && "ring_clk" ni $ports} {
      set clock_net [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      lappend spare_faults "spare flip-flop $name clocked from $clock_net, not from clk or ring_clk"
    }
  }
  verdict [expr {![llength $spare_faults]}] spare_cells \
    "[llength $spares] spare cells with [llength $spare_flops] flip-flops, [llength $spare_faults] faults [lrange $spare_faults 0 4]"
}

# =============================================================================
# Routing layers and supply
# =============================================================================

set config_layer [dict get $config MAX_ROUTING_LAYER]
verdict [expr {$config_layer eq $top_layer}] routing_layers "flow routes to $config_layer, limit $top_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
set wanted_supply [dict get $supply_layers $design]
set stray [lmap layer $supply_pins {if {$layer ni $wanted_supply} {set layer} else continue}]
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
verdict [expr {[llength $supply_pins] && ![llength $stray]}] supply_pins "supply pins on {$supply_pins}, allowed {$wanted_supply}"

set high_supply {}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_supply [$layer getName]
      }
    }
  }
}
verdict [expr {![llength $high_supply]}] supply_layers "grid above $top_supply_layer on {[lsort -unique $high_supply]}"

# =============================================================================
# M7 reservation at the top
# =============================================================================

if {$design eq "ilex_l1d"} {
  # One M7 track in three stays free of Ilex wires over the whole outline
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  set tracks {}
  if {$grid ne "NULL"} { set tracks [$grid getGridX] }
  set reserved 0
  foreach x $tracks {
    foreach blockage [$block getObstructions] {
      set box [$blockage getBBox]
      if {[$box getTechLayer] ne $m7} continue
      if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr reserved
        break
      }
    }
  }
  verdict [expr {[llength $tracks] && 3 * $reserved >= [llength $tracks]}] m7_reservation \
    "$reserved of [llength $tracks] M7 tracks blocked over the full height"
}

# =============================================================================
# Threshold voltage mix
# =============================================================================

# Spare cells are counted apart from the design's.
set slvt 0
set design_cells 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr design_cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {$design_cells ? 100.0 * $slvt / $design_cells : 100.0}]
verdict [expr {$share <= $slvt_share_max}] vt_mix [format "%.1f%% SLVT of %d cells, at most %.0f%%%s" $share $design_cells $slvt_share_max \
  [expr {[llength $cells] > $design_cells ? ", [expr {[llength $cells] - $design_cells}] spare cells apart" : ""}]]

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
