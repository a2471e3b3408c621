# -----------------------------------------------------------------------------
# eco_timing.tcl : last setup and hold misses of the routed top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] final_rc.tcl]

# The routed top is timed with extracted wires at both corners. A setup miss
# at the slow corner gives each RVT cell on its path the LVT cell of the same
# footprint, and a hold miss at the fast corner gives each LVT cell on its
# path the RVT cell back where the slow corner keeps 50 ps of setup slack on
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

# ---- Rounds ------------------------------------------------------------------

set setup_swaps 0
set hold_swaps  0
for {set round 1} {$round <= 3} {incr round} {
  set swaps {}

  # Setup misses at the slow corner
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[regexp {_ASAP7_75t_R$} $master]} {
        dict set swaps [$inst getName] [regsub {_R$} $master _L]
      }
    }
  }
  incr setup_swaps [dict size $swaps]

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
      if {![regexp {_ASAP7_75t_L$} $master] || [dict exists $swaps [$inst getName]]} {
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
utl::info FLW 951 "$setup_swaps cells to LVT for setup, $hold_swaps to RVT for hold"
