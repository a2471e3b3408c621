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
# Port registers
# =============================================================================

# Registers that take a partition input or drive a partition output, by
# their clock pins. Clock gates and memories are left out.
set port_cells [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]

set arrivals {}
foreach cell [lsort -unique $port_cells] {
  if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend arrivals $clock [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
}

# Mean arrival and the registers furthest from it, per clock
dict for {clock pins} $arrivals {
  set times [lmap entry $pins {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst_pin ""
  set worst 0.0
  foreach entry $pins {
    lassign $entry name time
    if {abs($time - $mean) >= $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $name
    }
  }
  puts [format "CLOCK %-7s %-8s registers %5d  insertion %.1f to %.1f ps, mean %.1f  furthest %.1f ps (limit 30) %s" \
    $corner $clock [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    $mean $worst [expr {$worst <= 30.0 ? "PASS" : "FAIL"}]]
  puts "CLOCK $corner $clock furthest register $worst_pin"
}

# =============================================================================
# Vt mix
# =============================================================================

# Logic cells only: taps, fill and the memories are left out.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT %s cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%, limit 35%%) %s" $corner $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt [expr {$slvt <= 35.0 ? "PASS" : "FAIL"}]]
