# -----------------------------------------------------------------------------
# layout_image.tcl : placement picture of the routed bank pair
# -----------------------------------------------------------------------------

# Libraries and layout
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# ---- Spare clusters ----------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells by cluster
set clusters [dict create]
set spares   {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  lappend spares $inst
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [format "IMAGE_MARKS clusters %d cells %d" [dict size $clusters] [llength $spares]]

# One box at each cluster's centre, because the cells alone are a pixel high
set markers {}
dict for {cluster cells} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
  lappend markers [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# ---- Picture -----------------------------------------------------------------

# Placement only, with the marks on top and the legend in a strip below the
# die. Without spares the frame is the tool's own, as in the release pictures.
set resolution 0.3
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set margin [expr {0.03 * max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set strip  [expr {24 * $resolution}]
set area {}
if {[llength $spares] > 0} {
  set area [list -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin - $strip}] \
                             [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]]
}

# Highlights and labels exist only in a GUI session, so the picture is drawn
# in one that runs this script and closes again. Every net class is turned
# off, not just the wire shapes, because the port and supply pin shapes
# follow the net visibility. Instance pins and obstructions are off so that
# the memories show as outlines, and the detailed view is on because cells
# smaller than a pixel are otherwise skipped.
file delete -force $::env(IMAGE_PNG)
gui::show {
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 4
  }

  # Markers and legend
  foreach marker $markers {
    lassign $marker x y
    add_label -position [list $x $y] -color red -size 14 "\u25a1"
  }
  if {[llength $spares] > 0} {
    add_label -position [list $die_x0 [expr {$die_y0 - $margin - $strip / 2}]] -anchor "left center" \
      -color red -size 11 "\u25a1 spare clusters ([dict size $clusters])"
  }

  save_image -resolution $resolution {*}$area \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Reset false} \
    -display_option {{Nets/Tie off} false} \
    -display_option {Nets/Scan false} \
    -display_option {Nets/Analog false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_PNG)
} false

# The tool only warns where it cannot write the picture
if {![file exists $::env(IMAGE_PNG)]} {
  utl::error FLW 1211 "no picture written to $::env(IMAGE_PNG)"
}
