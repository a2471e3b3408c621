# -----------------------------------------------------------------------------
# path_classes.tcl : flat setup paths grouped by design class
# -----------------------------------------------------------------------------

# Reads both levels flat as flat_timing.tcl does, then sorts every clk
# endpoint under CLASS_SLACK ps by where its worst path starts and ends.

source [file join [file dirname [info script]] flat_timing.tcl]

set slack_limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 50.0}]
set path_limit  [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 50000}]
set class_file  $::env(CLASS_REPORT)

# ---- Names -------------------------------------------------------------------

proc copy_of {pin} {
  if {[regexp {^(u_pair[0-3])/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return ""
}

# A register's group: its name without the copy, the bank index and bit
proc group_of {pin} {
  set name [get_full_name $pin]
  regsub {^u_pair[0-3]/} $name "" name
  regsub {/[A-Z]+[0-9]*$} $name "" name
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# The partition port that a path crosses, from the hierarchical pins on the
# net of the first point past the boundary
proc boundary_bus {points instance} {
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set inside [expr {[copy_of $pin] eq $instance}]
    if {$previous ne "" && $inside != $previous} {
      set net [get_nets -quiet -of_objects $pin]
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other is_hierarchical] && [string match $instance/* [get_full_name $other]]} {
          return [regsub {\[[0-9]+\]$} [get_property $other name] ""]
        }
      }
      return "?"
    }
    set previous $inside
  }
  return "?"
}

proc is_port {pin} {
  expr {[get_property $pin is_port]}
}

# ---- Sort --------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]

set classes [dict create]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  if {[get_full_name [get_property $end endpoint_clock]] ne "clk"} {
    continue
  }
  set slack  [get_property $end slack]
  set points [get_property $end points]
  set start_copy [copy_of $start_pin]
  set end_copy   [copy_of $end_pin]
  if {[is_port $start_pin] || [is_port $end_pin]} {
    set class "die port"
    set group "[group_of $start_pin] -> [group_of $end_pin]"
  } elseif {$start_copy ne "" && $start_copy eq $end_copy} {
    set class "partition internal"
    set group [group_of $end_pin]
  } elseif {$start_copy ne "" && $end_copy eq ""} {
    set class "partition output"
    set group [boundary_bus $points $start_copy]
  } elseif {$start_copy eq "" && $end_copy ne ""} {
    set class "partition input"
    set group [boundary_bus $points $end_copy]
  } elseif {$start_copy eq "" && $end_copy eq ""} {
    set class "spine"
    set group "[group_of $start_pin] -> [group_of $end_pin]"
  } else {
    set class "partition to partition"
    set group "[group_of $start_pin] -> [group_of $end_pin]"
  }
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![is_port $pin] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  set key [list $class $group]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 $slack $levels [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  lassign [dict get $classes $key] count total worst worst_levels from to
  incr count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
  dict set classes $key [list $count $total $worst $worst_levels $from $to]
}

# ---- Report ------------------------------------------------------------------

set out [open $class_file w]
puts $out [format "# setup paths of clk by class, corner %s, endpoints under %.0f ps" $corner $slack_limit]
puts $out [format "%-24s %-44s %9s %9s %9s %6s  %s" class group endpoints tns_ps worst_ps levels worst_path]
set keys [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::classes $a] 2] < [lindex [dict get $::classes $b] 2] ? -1 : 1}
}}} [dict keys $classes]]
foreach key $keys {
  lassign $key class group
  lassign [dict get $classes $key] count total worst levels from to
  puts $out [format "%-24s %-44s %9d %9.1f %9.1f %6d  %s -> %s" $class $group $count \
    $total $worst $levels $from $to]
}
close $out
puts "CLASSES [dict size $classes] groups of [llength $ends] endpoints in $class_file"
