# -----------------------------------------------------------------------------
# eco_timing.tcl : last setup, hold and slew misses of the routed top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] final_rc.tcl]

# The routed top is timed with extracted wires at both corners. A setup miss
# at the slow corner gives each RVT cell on its path the LVT cell of the same
# footprint, and a hold miss at the fast corner gives each LVT cell on its
# path the RVT cell back where the slow corner keeps 50 ps of setup slack on
# it. A driver near its slew limit takes the next faster flavour, and keeps
# it. Flavours share one footprint, so no wire moves and the GDS is the only
# stage redone.
set block [ord::get_db_block]
set db    [ord::get_db]
set_propagated_clock [all_clocks]

# ---- Parasitics --------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_timing.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---- Slew misses -------------------------------------------------------------

# Drivers whose output slew is within a fifth of its limit. Sign-off's
# extraction read 397 ps at a hold buffer that drives 20 write-mask pins of a
# write-back macro, where the flow's repair had seen the net pass its 320 ps.
set slew_margin 0.8
# The cells' Liberty gives every pin the same limit.
proc slew_drivers {margin} {
  set limit [sta::max_slew_check_limit]
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $margin * $limit} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $drivers
}

# ---- Rounds ------------------------------------------------------------------

set setup_swaps 0
set hold_swaps  0
set slew_swaps  0
set slew_cells  {}
for {set round 1} {$round <= 3} {incr round} {
  set swaps {}

  # Slew misses: a driver takes the next faster flavour of its footprint
  foreach name [slew_drivers $slew_margin] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_R$} $master]} {
      dict set swaps $name [regsub {_R$} $master _L]
    } elseif {[regexp {_ASAP7_75t_L$} $master]} {
      dict set swaps $name [regsub {_L$} $master _SL]
    }
    lappend slew_cells $name
  }
  incr slew_swaps [dict size $swaps]

  # Setup misses at the slow corner
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[regexp {_ASAP7_75t_R$} $master] && ![dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] [regsub {_R$} $master _L]
        incr setup_swaps
      }
    }
  }

  # Hold misses at the fast corner
  set hold {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_L$} $master] || [dict exists $swaps [$inst getName]]
          || [$inst getName] in $slew_cells} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > 50.0} {
        dict set hold [$inst getName] [regsub {_L$} $master _R]
      }
    }
  }
  incr hold_swaps [dict size $hold]

  set swaps [dict merge $swaps $hold]
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {name target} $swaps {
    set master [$db findMaster $target]
    if {$master ne "NULL"} {
      [$block findInst $name] swapMaster $master
    }
  }
  utl::info FLW 950 "round $round: [dict size $swaps] cells change flavour"
}

# ---- Result ------------------------------------------------------------------

set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes fast] 0] slack]
utl::info FLW 952 [format "worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $setup $hold]
utl::info FLW 951 "$setup_swaps cells to LVT for setup, $hold_swaps to RVT for hold, $slew_swaps faster for slew"
utl::info FLW 953 [format "%d drivers over the slew limit of %.0f ps, %d within a fifth of it" \
  [llength [slew_drivers 1.0]] [sta::max_slew_check_limit] [llength [slew_drivers $slew_margin]]]
