# -----------------------------------------------------------------------------
# pins.tcl : top-level pins of ilex_l1d-sp, at Release 1.1's places
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---- Order file --------------------------------------------------------------

set order_file [file join [file dirname [info script]] pin_order.csv]
if {[info exists ::env(ILEX_PIN_ORDER)] && $::env(ILEX_PIN_ORDER) ne ""} {
  set order_file $::env(ILEX_PIN_ORDER)
}

set rows {}
set channel [open $order_file r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "edge,*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    utl::error FLW 936 "$order_file: [llength $fields] fields in '$line', 7 expected"
  }
  lassign $fields edge order name direction layer x y
  if {[dict exists $rows $name]} {
    utl::error FLW 937 "$order_file: $name listed twice"
  }
  dict set rows $name [list $direction $layer $x $y]
}
close $channel

# ---- Ports against the file --------------------------------------------------

set faults {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  dict set ports $name $bterm
  if {![dict exists $rows $name]} {
    lappend faults "$name: design port not in the order file"
  } elseif {[string tolower [$bterm getIoType]] ne [lindex [dict get $rows $name] 0]} {
    lappend faults "$name: [string tolower [$bterm getIoType]] in the design,\
      [lindex [dict get $rows $name] 0] in the order file"
  }
}
foreach name [dict keys $rows] {
  if {![dict exists $ports $name]} {
    lappend faults "$name: in the order file, not a design port"
  }
}
foreach fault $faults {
  utl::warn FLW 926 $fault
}
if {[llength $faults] > 0} {
  utl::error FLW 927 "[llength $faults] ports differ from $order_file"
}

# ---- Place every signal pin --------------------------------------------------

# Shapes as the release's pin placer drew them (6_final.def of top_route_18):
# one track wide and 84 nm deep from the die edge. The file holds the
# shapes' centres, already on the edge, so the pins are not snapped again.
# They are placed FIRM, and the flow's later place_pins leaves them as they are.
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084}}

dict for {name row} $rows {
  lassign $row direction layer x y
  if {![dict exists $pin_sizes $layer]} {
    utl::error FLW 928 "$name: no pin shape for layer $layer"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $pin_sizes $layer]
}

# ---- Overlaps ----------------------------------------------------------------

set boxes {}
dict for {name bterm} $ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
  }
}
set overlaps 0
dict for {layer layer_boxes} $boxes {
  set open_boxes {}
  foreach box [lsort -integer -index 0 $layer_boxes] {
    lassign $box lx ly ux uy name
    set still_open {}
    foreach other $open_boxes {
      lassign $other other_lx other_ly other_ux other_uy other_name
      if {$other_ux <= $lx} {
        continue
      }
      lappend still_open $other
      if {$other_ly < $uy && $ly < $other_uy} {
        utl::warn FLW 929 "$name overlaps $other_name on $layer"
        incr overlaps
      }
    }
    set open_boxes [lappend still_open $box]
  }
}
if {$overlaps > 0} {
  utl::error FLW 934 "$overlaps pin overlaps after placing the pins of $order_file"
}

utl::info FLW 935 "[dict size $rows] pins placed from $order_file"
