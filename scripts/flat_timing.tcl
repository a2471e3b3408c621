# -----------------------------------------------------------------------------
# flat_timing.tcl : both levels flat, boundary slack against budgets
# -----------------------------------------------------------------------------

# One corner a session. The top's netlist and the partition's are linked
# flat, the top's SPEF is read for its own nets and the partition's for each
# copy under its instance path.

set corner       $::env(FLAT_CORNER)
set instances    {u_pair0 u_pair1 u_pair2 u_pair3}
set report_file  $::env(FLAT_REPORT)

# ---- Design ------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PAIR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ilex_l1d

# A placement has no clock tree yet: FLAT_IDEAL keeps its clocks ideal.
set ideal [expr {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PAIR_SPEF)
  }
}

# ---- Port budgets of the partition -------------------------------------------

# Entries of [[timing.port]] in the partition's configuration, in order. For
# each key the first entry whose name and mode match binds.
set budgets {}
set entry {}
set in_port 0
set file [open $::env(FLAT_BUDGETS)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[string match {\[*} $line]} {
    if {[dict size $entry]} {
      lappend budgets $entry
    }
    set entry {}
    set in_port [expr {$line eq {[[timing.port]]}}]
    continue
  }
  if {!$in_port || ![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    continue
  }
  set value [string map {\" "" [ "" ] "" , " "} $value]
  dict set entry $key $value
}
close $file
if {[dict size $entry]} {
  lappend budgets $entry
}

# Index 0 of an entry's delay pair is the min budget, index 1 the max.
proc budget {port key {index 1}} {
  foreach entry $::budgets {
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} {
      continue
    }
    if {[string match [dict get $entry name] $port] && [dict exists $entry $key]} {
      return [expr {1000.0 * [lindex [dict get $entry $key] $index]}]
    }
  }
  return ""
}

# ---- Clock arrival at each copy's registers ----------------------------------

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

set mean {}
set register_pins [all_registers -clock_pins]
foreach instance $instances {
  set sums {}
  foreach pin $register_pins {
    if {[string first $instance/ [get_full_name $pin]] != 0} {
      continue
    }
    set found [rise_arrival $pin]
    if {$found eq {}} {
      continue
    }
    lassign $found clock arrival
    dict lappend sums $clock $arrival
  }
  dict for {clock arrivals} $sums {
    dict set mean $instance $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}

# ---- Report ------------------------------------------------------------------

# A partition pin is measured at the leaf pins inside the copy on its net:
# the loads of an input, the driver of an output.
proc inner_pins {instance port direction} {
  set name [string map {[ \\[ ] \\]} $instance/$port]
  set leaves {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[string first $instance/ [get_full_name $pin]] != 0} {
      continue
    }
    set want [expr {$direction eq "input" ? "input" : "output"}]
    if {[get_property $pin direction] eq $want} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# For an input of the partition the top's share is the data arrival at the
# pin after the copy's mean clock arrival. For an output it is the time from
# the pin to the next edge at the copy's registers, less the required time.
# The early column is what the top guarantees for hold: the earliest arrival
# after the mean at an input, and at an output the mean less the earliest
# required time, which is the largest -min output delay the top allows.
# Each bus reports its latest bit, and its earliest bit in the early column.

# The top's SDC sets these uncertainties. They are taken out of an output's
# times, because the partition's own SDC applies them again on its side.
set setup_uncertainty 35.0
set hold_uncertainty  8.0
set out [open $report_file w]
puts $out [format "# flat timing, corner %s, parasitics %s: setup %.1f ps, hold %.1f ps" $corner \
  [expr {$::env(FLAT_TOP_SPEF) ne "" ? "extracted" : "none"}] [sta::worst_slack -max] [sta::worst_slack -min]]
puts $out [format "%-8s %-20s %-3s %9s %9s %9s %9s %9s %9s %9s %9s" \
  instance port dir top_ps budget_ps margin flat_setup flat_hold early_ps min_ps min_margin]
set worst_margin ""
set worst_min_margin ""
foreach instance $instances {
  set rows {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port in {clk ring_clk} || [string match scan_* $port]} {
      continue
    }
    set clock [expr {[string match ring_* $port] ? "ring_clk" : "clk"}]
    if {![dict exists $mean $instance $clock]} {
      continue
    }
    set clock_mean [dict get $mean $instance $clock]
    set period [get_property [get_clocks $clock] period]
    set leaves [inner_pins $instance $port $direction]
    if {![llength $leaves]} {
      continue
    }
    set setup [tcl::mathfunc::min {*}[lmap leaf $leaves {get_property $leaf slack_max}]]
    set hold  [tcl::mathfunc::min {*}[lmap leaf $leaves {get_property $leaf slack_min}]]
    if {$direction eq "input"} {
      set key input_ns
      set arrival [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf arrival_max}]]
      set top_delay [expr {$arrival - $clock_mean}]
      set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves {get_property $leaf arrival_min}]]
      set early [expr {$earliest - $clock_mean}]
    } else {
      set key output_ns
      set required [tcl::mathfunc::min {*}[lmap leaf $leaves {get_property $leaf required_max}]]
      set top_delay [expr {$period + $clock_mean - $required - $setup_uncertainty}]
      set required_early [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf required_min}]]
      set early [expr {$clock_mean - $required_early + $hold_uncertainty}]
    }
    set limit [budget $port $key]
    set min_limit [budget $port $key 0]
    if {$limit eq "" || ![string is double -strict $top_delay]} {
      continue
    }
    if {![string is double -strict $early]} {
      set early 1e9
    }
    set bus [regsub {\[\d+\]$} $port ""]
    set margin [expr {$limit - $top_delay}]
    if {[dict exists $rows $bus]} {
      set early [tcl::mathfunc::min $early [lindex [dict get $rows $bus] 6]]
      if {$margin >= [lindex [dict get $rows $bus] 2]} {
        dict set rows $bus [lreplace [dict get $rows $bus] 6 6 $early]
        continue
      }
    }
    dict set rows $bus [list [string range $direction 0 2] $top_delay $margin $limit $setup $hold $early $min_limit]
  }

  # The min side: the bus's earliest bit against its min budget
  foreach bus [lsort [dict keys $rows]] {
    lassign [dict get $rows $bus] direction top_delay margin limit setup hold early min_limit
    set min_margin "-"
    if {$early < 1e8} {
      set min_margin [format %.1f [expr {$early - $min_limit}]]
      if {$worst_min_margin eq "" || $min_margin < $worst_min_margin} {
        set worst_min_margin $min_margin
      }
    }
    set early [expr {$early < 1e8 ? [format %.1f $early] : "-"}]
    puts $out [format "%-8s %-20s %-3s %9.1f %9.1f %9.1f %9.1f %9.1f %9s %9.1f %9s" \
      $instance $bus $direction $top_delay $limit $margin $setup $hold $early $min_limit $min_margin]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
    }
  }
}
close $out

puts [format "FLAT %s setup %.1f tns %.1f hold %.1f worst budget margin %.1f min budget margin %.1f" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $worst_margin \
  $worst_min_margin]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
