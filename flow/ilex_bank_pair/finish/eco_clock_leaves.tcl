# -----------------------------------------------------------------------------
# eco_clock_leaves.tcl : faster leaf buffers under late port registers
# -----------------------------------------------------------------------------

# After routing, a few leaf buffers of the core clock drive long nets whose
# registers arrive over 25 ps after the mean at the slow corner, against a
# window of 30 ps at the ports, and see edges of up to 76 ps at the typical
# corner, against 60. Each such buffer takes the SLVT cell of the same size,
# which gives both back. The flavours share one footprint, so no wire moves.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted wires, read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_clock.spef
write_spef $spef
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Late arrival of each register clock pin at the slow corner, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late ne ""} {
    dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [list $pin $late]
  }
}

# Leaf drivers of the registers over 25 ps after their clock's mean
set leaves {}
dict for {clock entries} $arrivals {
  set times [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach entry $entries {
    lassign $entry pin late
    if {$late - $mean <= 25.0} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF.*_ASAP7_75t_R$} $master]} {
      dict set leaves [$inst getName] $master
    }
  }
  utl::info FLW 912 [format "%s mean late arrival %.1f ps over %d registers" $clock $mean [llength $times]]
}

set db [ord::get_db]
dict for {name master} $leaves {
  set faster [$db findMaster [regsub {_R$} $master _SL]]
  if {$faster eq "NULL"} {
    continue
  }
  [$block findInst $name] swapMaster $faster
  utl::info FLW 910 "$name $master to [$faster getName]"
}
utl::info FLW 911 "[dict size $leaves] leaf buffers swapped"
