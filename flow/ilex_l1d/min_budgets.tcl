# -----------------------------------------------------------------------------
# min_budgets.tcl : the partitions' min input budgets as the top's hold targets
# -----------------------------------------------------------------------------

# A partition's timing view gives the top only the partition's real hold need
# at each input pin, which lies below the pin's min budget by the partition's
# own hold slack there. Repair against the view alone left five input bus
# copies up to 22.5 ps earlier than their min budgets at FF (top_route_16),
# with flat hold met. A min delay of the partition's hold slack on each of its
# input pins raises the top's hold requirement there by that slack, so that
# the top's hold repair keeps each input at or after its min budget. The
# slack comes from the fast corner's view session, since a min delay holds at
# both corners and hold binds at FF. At SS the partition's own slack is up to
# 31 ps smaller on a few fill_data bits, so there the same delay asks that
# much more than the budget. The exceptions stay in the flow's constraints;
# sign-off reads the project's own.
proc read_hold_slacks {hold_csv} {
  if {![file exists $hold_csv]} {
    utl::error FLW 990 "no hold slacks of the partition in $hold_csv: write its views first"
  }
  set slacks {}
  set file [open $hold_csv]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} {
      continue
    }
    lassign [split $line ,] port slack
    if {![string is double -strict $slack]} {
      utl::error FLW 991 "unreadable line in $hold_csv: $line"
    }
    dict set slacks $port $slack
  }
  close $file
  if {[dict size $slacks] < 100} {
    utl::error FLW 992 "only [dict size $slacks] ports in $hold_csv"
  }
  return $slacks
}
# Several files, one a corner, give each port the largest of its slacks,
# since a min delay holds at every corner
proc read_corner_slacks {files} {
  set slacks {}
  foreach hold_csv $files {
    dict for {port slack} [read_hold_slacks $hold_csv] {
      if {![dict exists $slacks $port] || $slack > [dict get $slacks $port]} {
        dict set slacks $port $slack
      }
    }
  }
  return $slacks
}
set pair_hold [read_corner_slacks $::env(ILEX_PAIR_HOLD)]

# The speed grade also holds the partitions' outputs: a min delay of each
# output's own hold slack on the paths through its pin. ILEX_HOLD_GAP_PS and
# ILEX_OUTPUT_HOLD_GAP_PS add the gap measured between the flow's view and
# the flat netlist, inputs and outputs apart, since the flat report put the
# inputs short of the flow's margin and the outputs far past it.
set output_hold {}
if {[info exists ::env(ILEX_PAIR_OUTPUT_HOLD)] && $::env(ILEX_PAIR_OUTPUT_HOLD) ne ""} {
  set output_hold [read_corner_slacks $::env(ILEX_PAIR_OUTPUT_HOLD)]
}
set gap [expr {[info exists ::env(ILEX_HOLD_GAP_PS)] ? $::env(ILEX_HOLD_GAP_PS) : 0}]
set output_gap [expr {[info exists ::env(ILEX_OUTPUT_HOLD_GAP_PS)] ? $::env(ILEX_OUTPUT_HOLD_GAP_PS) : $gap}]

# Pins of every copy, grouped by their min delay in whole ps, rounded down
set groups {}
set output_groups {}
set pins 0
set output_pins 0
set copies 0
foreach inst [get_cells -filter "ref_name == ilex_bank_pair"] {
  incr copies
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin name]
    if {[dict exists $pair_hold $port]} {
      set delay [expr {int(floor([dict get $pair_hold $port] + $gap))}]
      if {$delay > 0} {
        dict lappend groups $delay $pin
        incr pins
      }
    } elseif {[dict exists $output_hold $port]} {
      set delay [expr {int(floor([dict get $output_hold $port] + $output_gap))}]
      if {$delay > 0} {
        dict lappend output_groups $delay $pin
        incr output_pins
      }
    }
  }
}
if {$copies != 4} {
  utl::error FLW 993 "$copies partition copies found, 4 expected"
}
dict for {delay group} $groups {
  set_min_delay $delay -to $group
}
dict for {delay group} $output_groups {
  set_min_delay $delay -through $group
}

# The speed grade also holds the max budgets. The view gives the top the
# partition's real times, which lie ahead of the max budget by the
# partition's own setup slack at the pin, and the top's repair took that
# slack for itself (evict_data out of u_pair3, 34 ps over its budget in
# top950_route_06). A max delay of the period less that slack sets the
# top's setup check at each pin to the budget.
if {[info exists ::env(ILEX_PAIR_SETUP)] && $::env(ILEX_PAIR_SETUP) ne ""} {
  set pair_setup [read_hold_slacks $::env(ILEX_PAIR_SETUP)]
  set period [get_property [get_clocks clk] period]
  set setup_groups {}
  set setup_pins 0
  foreach inst [get_cells -filter "ref_name == ilex_bank_pair"] {
    foreach pin [get_pins -of_objects $inst] {
      set port [get_property $pin name]
      if {![dict exists $pair_setup $port]} {
        continue
      }
      set slack [expr {int(floor([dict get $pair_setup $port]))}]
      if {$slack <= 0} {
        continue
      }
      dict lappend setup_groups [list [get_property $pin direction] [expr {$period - $slack}]] $pin
      incr setup_pins
    }
  }
  dict for {key group} $setup_groups {
    lassign $key direction delay
    if {$direction eq "input"} {
      set_max_delay $delay -to $group
    } else {
      set_max_delay $delay -through $group
    }
  }
  utl::info FLW 996 "max budgets: $setup_pins partition pins get a max delay of the period less their setup slack ([dict size $setup_groups] values)"
}
utl::info FLW 994 "min budgets: $pins input pins of $copies partition copies get a min delay of their partition's hold slack ([dict size $groups] values)"
if {[dict size $output_hold]} {
  utl::info FLW 995 "min budgets: $output_pins output pins get a min delay of their hold slack, gaps $gap ps in and $output_gap ps out ([dict size $output_groups] values)"
}
