# -----------------------------------------------------------------------------
# clock_report.tcl : port register clocks and Vt mix of one corner
# -----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)

# =============================================================================
# Register clock arrivals
# =============================================================================

# Arrival of each register clock pin, midway between early and late, by
# clock. Clock gates and memories are no sinks of the tree and stay out.
proc pair_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

set all_arrivals [pair_arrivals [all_registers -clock_pins]]

# Registers that take a partition input or drive a partition output
set port_cells [lsort -unique [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]]
set port_pins {}
foreach cell $port_cells {
  lappend port_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
}
set port_arrivals [pair_arrivals $port_pins]

# Port registers against the mean arrival of all the clock's registers,
# which is what the port budgets count from
dict for {clock pins} $port_arrivals {
  set all_times [dict values [dict get $all_arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set worst_pin ""
  set worst 0.0
  dict for {name time} $pins {
    if {abs($time - $mean) >= $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $name
    }
  }
  set times [dict values $pins]
  puts [format "CLOCK %-7s %-8s all %5d  %.1f to %.1f ps, mean %.1f  ports %4d  %.1f to %.1f ps  furthest %.1f ps (limit 30) %s" \
    $corner $clock [llength $all_times] [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] $mean \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst \
    [expr {$worst <= 30.0 ? "PASS" : "FAIL"}]]
  puts "CLOCK $corner $clock furthest port register $worst_pin"
}

# =============================================================================
# Vt mix
# =============================================================================

# Logic cells only: taps, fill and the memories are left out.
set counts [dict create R 0 L 0 SL 0]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT %s cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%, limit 35%%) %s%s" $corner $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt [expr {$slvt <= 35.0 ? "PASS" : "FAIL"}] \
  [expr {$spares ? "  spares $spares apart" : ""}]]
