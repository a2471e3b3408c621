# -----------------------------------------------------------------------------
# report_clock.tcl : insertion delay and skew at the top's port registers
# -----------------------------------------------------------------------------

# Port registers are those whose data comes from an input port or whose
# output reaches an output port. Each is measured against the mean arrival
# of all registers on its clock, as the port budgets count from that mean.
# Arrivals are midway between early and late, rising edge.

proc register_clock_pin {pin} {
  set cell [get_property $pin instance]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins [get_full_name $cell]/CLK]
}

# ---- Port registers ----------------------------------------------------------

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
set port_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [register_clock_pin $pin]
  if {$clock_pin ne ""} {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [register_clock_pin $pin]
  if {$clock_pin ne ""} {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}

# ---- Arrivals ----------------------------------------------------------------

proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

set scenes [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list ""]}]
foreach scene $scenes {
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set found [rise_arrival $pin $scene]
    if {$found eq {}} {
      continue
    }
    lassign $found clock arrival
    dict lappend all $clock $arrival
    if {[dict exists $port_pins $name]} {
      dict lappend ports $clock [list $arrival $name]
    }
  }

  dict for {clock arrivals} $all {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "CLOCK %-5s %-9s registers %5d  mean %7.1f  min %7.1f  max %7.1f  skew %6.1f" \
      $scene $clock [llength $arrivals] $mean $low $high [expr {$high - $low}]]
    if {![dict exists $ports $clock]} {
      continue
    }
    set port_arrivals [lsort -real -index 0 [dict get $ports $clock]]
    lassign [lindex $port_arrivals 0] first first_name
    lassign [lindex $port_arrivals end] last last_name
    set off [expr {max($mean - $first, $last - $mean)}]
    puts [format "PORTS %-5s %-9s registers %5d  min %7.1f  max %7.1f  skew %6.1f  off mean %6.1f" \
      $scene $clock [llength $port_arrivals] $first $last [expr {$last - $first}] $off]
    puts "      earliest $first_name, latest $last_name"
  }
}
