# -----------------------------------------------------------------------------
# pin_order.tcl : signal pin order of each die edge
# -----------------------------------------------------------------------------

read_db $::env(PIN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out_dir $::env(PIN_DIR)

# ---- Pins by edge ------------------------------------------------------------

# A pin belongs to the die edge that its shape touches. Supply pins span the
# die on M9 and are listed in the abstract, not here.
set rows {south {} north {} west {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    utl::error FLW 970 "[$bterm getName] has [llength $bpins] pins: one shape per pin is expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    utl::error FLW 971 "[$bterm getName] does not touch the die edge"
  }

  set name [$bterm getName]
  set bus $name
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {south north} ? $x : $y}]
  dict lappend rows $edge [list $along $name $bus $bit \
    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

# ---- One file per edge -------------------------------------------------------

# Rows run west to east on the south and north edges and south to north on
# the west edge. The order column counts along the edge from 1.
foreach edge {south north west} {
  set file_name [file join $out_dir ilex_l1d_pins_$edge.csv]
  set out [open $file_name w]
  puts $out "order,pin,bus,bit,direction,layer,x_um,y_um"
  set order 0
  foreach row [lsort -integer -index 0 [dict get $rows $edge]] {
    lassign $row along name bus bit direction layer x y
    puts $out [format "%d,%s,%s,%s,%s,%s,%.3f,%.3f" [incr order] $name $bus $bit $direction $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
  puts [format "PINS %-5s %4d pins  %s" $edge $order $file_name]
}

if {[llength [dict get $rows east]] > 0} {
  utl::error FLW 972 "[llength [dict get $rows east]] signal pins on the east edge, where none belongs"
}
