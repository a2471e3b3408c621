# -----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers of a routed block by class
# -----------------------------------------------------------------------------

# HOLD_ODB is the routed database, HOLD_LIBS the Liberty files whose leakage
# is summed, HOLD_PATTERN the instance names of the hold buffers (hold*).
# HOLD_LEVEL=top gives the classes of the top level, where the partitions
# are BLOCK masters beside the memories and are told apart by master name.

# OpenROAD refuses a database of a newer schema than its own. For such a
# layout give HOLD_DEF and HOLD_LEFS, which read the same design as DEF.
if {[info exists ::env(HOLD_DEF)]} {
  foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
  }
  read_def $::env(HOLD_DEF)
} else {
  read_db $::env(HOLD_ODB)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set level [expr {[info exists ::env(HOLD_LEVEL)] ? $::env(HOLD_LEVEL) : "partition"}]
if {$level ni {partition top}} {
  puts "HOLD error: HOLD_LEVEL is top or partition, not $level"
  exit 1
}

set partition_master ilex_bank_pair
set memory_master    fakeregfile_128x64
set scan_ports       {scan_in* scan_out*}

# ---- Connectivity ------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A chain's ends are given as {kind pin master}, kind being port, block,
# scan or cell. Both walks are kept per net, so that each net is visited
# once however many hold buffers share it.
set origin_of    [dict create]
set endpoints_of [dict create]

# Back through buffers to what drives the chain: a port, a macro or a cell.
proc net_origin {net} {
  global origin_of
  if {$net eq "NULL"} {
    return {none {} {}}
  }
  set key [$net getName]
  if {[dict exists $origin_of $key]} {
    return [dict get $origin_of $key]
  }
  dict set origin_of $key {none {} {}}
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list port [$bterm getName] {}]
      break
    }
  }
  if {$found eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set found {none {} {}}
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        set found [list block [pin_name $driver] [$master getName]]
      } elseif {![is_buffer $inst]} {
        set found [list cell [pin_name $driver] [$master getName]]
      } else {
        set found [net_origin [[lindex [signal_pins $inst INPUT] 0] getNet]]
      }
    }
  }
  dict set origin_of $key $found
  return $found
}

# Forward through buffers to the pins that end the chain.
proc net_endpoints {net} {
  global endpoints_of
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $endpoints_of $key]} {
    return [dict get $endpoints_of $key]
  }
  dict set endpoints_of $key {}
  set found [dict create]
  foreach bterm [$net getBTerms] {
    dict set found [$bterm getName] [list port [$bterm getName] {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[is_buffer $load]} {
      foreach out [signal_pins $load OUTPUT] {
        foreach end [net_endpoints [$out getNet]] {
          dict set found [lindex $end 1] $end
        }
      }
    } elseif {[$master getType] eq "BLOCK"} {
      dict set found [pin_name $iterm] [list block [pin_name $iterm] [$master getName]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      dict set found [pin_name $iterm] [list scan [pin_name $iterm] [$master getName]]
    } else {
      dict set found [pin_name $iterm] [list cell [pin_name $iterm] [$master getName]]
    }
  }
  set ends [dict values $found]
  dict set endpoints_of $key $ends
  return $ends
}

proc chain_start {inst} {
  net_origin [[lindex [signal_pins $inst INPUT] 0] getNet]
}

proc chain_ends {inst} {
  set ends {}
  foreach out [signal_pins $inst OUTPUT] {
    lappend ends {*}[net_endpoints [$out getNet]]
  }
  return $ends
}

# Clock net of a register's pin, empty for a port or a macro
proc clock_net {pin} {
  set inst [$::block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return ""
}

# ---- Classes -----------------------------------------------------------------

proc classify {inst} {
  set start [lindex [chain_start $inst] 0]
  set ends {}
  foreach end [chain_ends $inst] {
    lappend ends [string map {block macro} [lindex $end 0]]
  }
  if {$start eq "port"} {
    return "input ports"
  }
  if {"scan" in $ends} {
    return "scan shift paths"
  }
  if {$start eq "block" || "macro" in $ends} {
    return "memory pins"
  }
  if {"port" in $ends} {
    return "output ports"
  }
  return "register to register"
}

proc is_scan_port {name} {
  foreach glob $::scan_ports {
    if {[string match $glob $name]} {
      return 1
    }
  }
  return 0
}

# Every top class that a buffer's chain matches, each with the pins that
# put it there, in the order of the class list
proc top_matches {inst} {
  lassign [chain_start $inst] start_kind start_pin start_master
  set ends [chain_ends $inst]
  set matches [dict create]

  foreach end $ends {
    lassign $end kind pin master
    if {$kind eq "block" && $master eq $::partition_master} {
      dict lappend matches "partition input pins" $pin
    }
  }
  if {$start_kind eq "block" && $start_master eq $::partition_master} {
    dict lappend matches "partition output paths" $start_pin
  }
  if {$start_kind eq "port"} {
    dict lappend matches "die input ports" $start_pin
  }

  if {$start_kind eq "port" && [is_scan_port $start_pin]} {
    dict lappend matches "scan shift paths" $start_pin
  }
  foreach end $ends {
    lassign $end kind pin master
    if {$kind eq "scan" || ($kind eq "port" && [is_scan_port $pin])} {
      dict lappend matches "scan shift paths" $pin
    }
  }

  if {$start_kind eq "block" && $start_master eq $::memory_master} {
    dict lappend matches "memory pins" $start_pin
  }
  foreach end $ends {
    lassign $end kind pin master
    if {$kind eq "block" && $master eq $::memory_master} {
      dict lappend matches "memory pins" $pin
    }
  }

  if {![dict size $matches]} {
    foreach end $ends {
      dict lappend matches "register to register" [lindex $end 1]
    }
    if {![dict size $matches]} {
      dict set matches "register to register" {}
    }
  }

  set ordered [dict create]
  foreach class $::classes {
    if {[dict exists $matches $class]} {
      dict set ordered $class [lsort -unique [dict get $matches $class]]
    }
  }
  return $ordered
}

# ---- Leakage from Liberty ----------------------------------------------------

# A cell's leakage is the mean over its states of the sum over its supply
# pins, in nW.
proc library_text {path} {
  set file [open $path rb]
  set data [read $file]
  close $file
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

proc leakage {masters} {
  set found [dict create]
  set nanowatts {pW 0.001 nW 1.0 uW 1000.0 mW 1000000.0}
  foreach path $::env(HOLD_LIBS) {
    set text [library_text $path]
    set scale 1.0
    if {[regexp {leakage_power_unit\s*:\s*"?1(\w+)} $text -> unit] && [dict exists $nanowatts $unit]} {
      set scale [dict get $nanowatts $unit]
    }
    foreach master $masters {
      if {[dict exists $found $master]} {
        continue
      }
      set start [string first "cell ($master)" $text]
      if {$start < 0} {
        continue
      }
      set stop [string first "\n  cell (" $text [expr {$start + 1}]]
      if {$stop < 0} {
        set stop [string length $text]
      }
      set body [string range $text $start $stop]
      set states [dict create]
      foreach {- value when} [regexp -all -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*when : "([^"]*)"} $body] {
        if {![dict exists $states $when]} {
          dict set states $when 0.0
        }
        dict set states $when [expr {[dict get $states $when] + $value}]
      }
      if {[dict size $states]} {
        dict set found $master [expr {$scale * [tcl::mathop::+ {*}[dict values $states]] / [dict size $states]}]
      }
    }
  }
  return $found
}

# ---- Count -------------------------------------------------------------------

# A top chain that matches several classes counts in the first of them
# here, so the partitions' pins come before the die's ports, scan, the
# memories and the rest.
if {$level eq "top"} {
  set classes {"partition input pins" "partition output paths" "die input ports"
               "scan shift paths" "memory pins" "register to register"}
} else {
  set classes {"input ports" "scan shift paths" "memory pins" "register to register" "output ports"}
}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set masters $class {}
}

set cells 0
set cell_area 0.0
set hold {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match $pattern [$inst getName]]} {
    lappend hold $inst
  }
}

set used {}
set overlaps [dict create]
set chain_buffers [dict create]
set chain_far_ends [dict create]
foreach inst $hold {
  if {$level eq "top"} {
    set matches [top_matches $inst]
    set class [lindex [dict keys $matches] 0]
    if {[dict size $matches] > 1} {
      dict incr overlaps [join [dict keys $matches] " + "]
    }
    set start [lindex [chain_start $inst] 1]
    foreach pin [dict get $matches $class] {
      dict lappend chain_buffers [list $class $pin] [$inst getName]
      if {$pin eq $start} {
        foreach end [chain_ends $inst] {
          dict lappend chain_far_ends [list $class $pin] [lindex $end 1]
        }
      } else {
        dict lappend chain_far_ends [list $class $pin] $start
      }
    }
  } else {
    set class [classify $inst]
  }
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict lappend masters $class [$master getName]
  lappend used [$master getName]
}
set power [leakage [lsort -unique $used]]

# ---- Report ------------------------------------------------------------------

set missing {}
foreach name [lsort -unique $used] {
  if {![dict exists $power $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "HOLD error: no leakage in HOLD_LIBS for [join $missing {, }]"
  exit 1
}

set hold_area [tcl::mathop::+ {*}[dict values $area]]
puts [format "HOLD %d hold buffers of %d cells, %.1f of %.1f um2, fill, taps and %d spare cells aside" \
  [llength $hold] $cells $hold_area $cell_area $spares]
puts [format "%-22s %7s %10s %12s" class count area_um2 leakage_nW]
set total_leakage 0.0
foreach class $classes {
  set watts 0.0
  foreach name [dict get $masters $class] {
    set watts [expr {$watts + [dict get $power $name]}]
  }
  set total_leakage [expr {$total_leakage + $watts}]
  puts [format "%-22s %7d %10.2f %12.1f" $class [dict get $count $class] [dict get $area $class] $watts]
}
puts [format "%-22s %7d %10.2f %12.1f" total [llength $hold] $hold_area $total_leakage]

if {$level eq "top"} {
  puts [format "%-22s %6.2f%% %9.2f%%" "share of cells" \
    [expr {$cells ? 100.0 * [llength $hold] / $cells : 0.0}] \
    [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]

  # Overlap of classes
  puts ""
  puts "HOLD buffers in more than one class, counted above in the first"
  puts [format "%-70s %7s" classes count]
  set overlap_total 0
  foreach {combination number} [lsort -stride 2 -index 1 -integer -decreasing $overlaps] {
    puts [format "%-70s %7d" $combination $number]
    incr overlap_total $number
  }
  puts [format "%-70s %7d" total $overlap_total]

  # Largest class
  set largest [lindex $classes 0]
  foreach class $classes {
    if {[dict get $count $class] > [dict get $count $largest]} {
      set largest $class
    }
  }
  set lengths [dict create]
  set far_ends [dict create]
  dict for {key names} $chain_buffers {
    lassign $key class pin
    if {$class eq $largest} {
      dict set lengths $pin [llength [lsort -unique $names]]
      dict set far_ends $pin [lsort -unique [dict get $chain_far_ends $key]]
    }
  }

  # A chain is the set of hold buffers of the class in front of one pin,
  # or behind it where the chain starts there. A buffer that feeds several
  # such pins is counted in each of their chains.
  set bins {{1 1} {2 2} {3 3} {4 4} {5 8} {9 16} {17 1000000}}
  puts ""
  puts "HOLD chain length in $largest"
  puts [format "%-14s %7s %8s" buffers_per_pin pins buffers]
  foreach bin $bins {
    lassign $bin low high
    set pins 0
    set buffers 0
    dict for {pin length} $lengths {
      if {$length >= $low && $length <= $high} {
        incr pins
        incr buffers $length
      }
    }
    set label [expr {$low == $high ? $low : ($high > 999 ? "$low+" : "$low-$high")}]
    puts [format "%-14s %7d %8d" $label $pins $buffers]
  }

  # Clock nets at both ends
  set relation [dict create]
  set tally [dict create same 0 different 0 "not two registers" 0]
  dict for {pin ends} $far_ends {
    set here [clock_net $pin]
    set there [expr {[llength $ends] == 1 ? [clock_net [lindex $ends 0]] : ""}]
    if {$here eq "" || $there eq ""} {
      set kind "not two registers"
    } elseif {$here eq $there} {
      set kind same
    } else {
      set kind different
    }
    dict set relation $pin $kind
    dict incr tally $kind
  }
  puts [format "HOLD clock nets at both ends of the chain: same %d, different %d, not two registers %d pins" \
    [dict get $tally same] [dict get $tally different] [dict get $tally "not two registers"]]

  set ranking {}
  dict for {pin length} $lengths {
    lappend ranking [list $pin $length]
  }
  puts ""
  puts "HOLD pins of $largest with the most hold buffers"
  puts [format "%-56s %7s  %-17s %s" pin buffers clock_nets "other end"]
  foreach entry [lrange [lsort -index 1 -integer -decreasing [lsort -index 0 $ranking]] 0 9] {
    lassign $entry pin length
    set ends [dict get $far_ends $pin]
    set other [expr {[llength $ends] == 1 ? [lindex $ends 0] : "[llength $ends] pins"}]
    puts [format "%-56s %7d  %-17s %s" $pin $length [dict get $relation $pin] $other]
  }
}

# ---- Spare cells -------------------------------------------------------------

if {$spares} {
  set spare_masters [dict create]
  set spare_clusters [dict create]
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    set master [$inst getMaster]
    dict incr spare_masters [$master getName]
    dict set spare_clusters $cluster 1
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set spare_power [leakage [dict keys $spare_masters]]
  set spare_leakage 0.0
  dict for {name number} $spare_masters {
    if {![dict exists $spare_power $name]} {
      utl::error FLW 1020 "no leakage found for $name"
    }
    set spare_leakage [expr {$spare_leakage + $number * [dict get $spare_power $name]}]
  }
  puts ""
  puts [format "SPARES %d clusters, %d cells (%.2f%% of the %d design cells), %.2f um2, leakage %.1f nW" \
    [dict size $spare_clusters] $spares [expr {100.0 * $spares / $cells}] $cells $spare_area $spare_leakage]
}
