# -----------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers of a routed block by class
# -----------------------------------------------------------------------------

# HOLD_ODB is the routed database, HOLD_LIBS the Liberty files whose leakage
# is summed, HOLD_PATTERN the instance names of the hold buffers (hold*).

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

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

# Back through buffers to what drives the chain: a port, a macro or a cell.
proc origin {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[[$driver getMaster] getType] eq "BLOCK"} {
      return macro
    }
    if {![is_buffer $driver]} {
      return cell
    }
    set inst $driver
  }
  return cell
}

# Forward through buffers to the pins that end the chain.
proc endpoints {inst} {
  set found {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach out [signal_pins $current OUTPUT] {
      set net [$out getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend queue $load
          }
          continue
        }
        if {[[$load getMaster] getType] eq "BLOCK"} {
          lappend found macro
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found scan
        } else {
          lappend found cell
        }
      }
    }
  }
  return $found
}

proc classify {inst} {
  set start [origin $inst]
  set ends [endpoints $inst]
  if {$start eq "port"} {
    return "input ports"
  }
  if {"scan" in $ends} {
    return "scan shift paths"
  }
  if {$start eq "macro" || "macro" in $ends} {
    return "memory pins"
  }
  if {"port" in $ends} {
    return "output ports"
  }
  return "register to register"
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

set classes {"input ports" "scan shift paths" "memory pins" "register to register" "output ports"}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set masters $class {}
}

set cells 0
set cell_area 0.0
set hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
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
foreach inst $hold {
  set class [classify $inst]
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

puts [format "HOLD %d hold buffers of %d cells, %.1f of %.1f um2, fill and taps aside" \
  [llength $hold] $cells [tcl::mathop::+ {*}[dict values $area]] $cell_area]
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
puts [format "%-22s %7d %10.2f %12.1f" total [llength $hold] [tcl::mathop::+ {*}[dict values $area]] $total_leakage]
