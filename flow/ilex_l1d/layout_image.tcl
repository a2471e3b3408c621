# -----------------------------------------------------------------------------
# layout_image.tcl : placement picture of the routed top
# -----------------------------------------------------------------------------

# Libraries and layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(IMAGE_PAIR_LEF)
read_def $::env(IMAGE_DEF)

# ---- Spare cells and ECO edits -----------------------------------------------

# A spare belongs to an ECO when its output drives a net with that ECO's
# prefix (IMAGE_ECO for the picture's own ECO, IMAGE_EARLIER_ECOS for those
# before it).
set eco     [expr {[info exists ::env(IMAGE_ECO)] ? $::env(IMAGE_ECO) : ""}]
set earlier [expr {[info exists ::env(IMAGE_EARLIER_ECOS)] ? $::env(IMAGE_EARLIER_ECOS) : ""}]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# Cells by cluster and owner
set clusters      [dict create]
set spares        {}
set eco_cells     {}
set earlier_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set owner ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach prefix $earlier {
      if {[string match ${prefix}_* [$net getName]]} {
        set owner earlier
      }
    }
    if {$eco ne "" && [string match ${eco}_* [$net getName]]} {
      set owner eco
    }
  }
  switch $owner {
    eco     { lappend eco_cells $inst }
    earlier { lappend earlier_cells $inst }
    default { lappend spares $inst }
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
}

# Nets the ECO made, and the design nets that its cells' inputs moved to.
# Clock pins stay out, because a spare flip-flop sits on its clock leaf from
# the start.
set eco_nets   {}
set moved_nets {}
if {$eco ne ""} {
  foreach net [$block getNets] {
    if {[string match ${eco}_* [$net getName]]} {
      lappend eco_nets $net
    }
  }
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set name [$net getName]
      if {[string match ${eco}_* $name] || [regexp {^spare_c\d+_(low|high)$} $name]} {
        continue
      }
      if {[lsearch -exact $moved_nets $net] < 0} {
        lappend moved_nets $net
        puts [format "IMAGE_MOVED %-40s pins %d" $name [llength [$net getITerms]]]
      }
    }
  }
}
puts [format "IMAGE_MARKS clusters %d free %d eco %d earlier %d eco_nets %d moved_nets %d" \
  [dict size $clusters] [llength $spares] [llength $eco_cells] [llength $earlier_cells] \
  [llength $eco_nets] [llength $moved_nets]]

# Cluster markers
# Each cluster gets one box at its centre in the colour of the latest ECO
# that took a cell there, because the cells alone are a pixel high. A wider
# box in the earlier ECOs' colour is added where both took cells.
set markers {}
dict for {cluster cells} $clusters {
  set owners [lmap cell $cells {lindex $cell 4}]
  set x0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {"eco" in $owners} {
    lappend markers [list $x $y yellow 14]
    if {"earlier" in $owners} {
      lappend markers [list $x $y cyan 22]
    }
  } elseif {"earlier" in $owners} {
    lappend markers [list $x $y cyan 14]
  } else {
    lappend markers [list $x $y red 14]
  }
}

# Legend entries
set legend {}
if {[dict size $clusters] > 0} {
  lappend legend [list red "\u25a1 spare clusters ([dict size $clusters])"]
}
if {$eco ne ""} {
  lappend legend [list yellow "\u25a1 $eco cells ([llength $eco_cells]), nets ([llength $eco_nets])"]
  lappend legend [list lime "\u2014 nets with moved pins ([llength $moved_nets])"]
}
if {[llength $earlier_cells] > 0} {
  lappend legend [list cyan "\u25a1 [join $earlier {, }] cells ([llength $earlier_cells])"]
}

# ---- Picture -----------------------------------------------------------------

# Placement only, with the marks on top and the legend in a strip below the
# die. Without marks the frame is the tool's own, as in the release pictures.
set resolution 0.36
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set margin [expr {0.03 * max($die_x1 - $die_x0, $die_y1 - $die_y0)}]
set strip  [expr {24 * $resolution}]
set area {}
if {[llength $legend] > 0} {
  set area [list -area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin - $strip}] \
                             [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]]
}

# Highlights and labels exist only in a GUI session, so the picture is drawn
# in one that runs this script and closes again. Every net class is turned
# off, not just the wire shapes, because the port and supply pin shapes
# follow the net visibility. Instance pins and obstructions are off so that
# partitions and macros show as outlines, and the detailed view is on
# because cells smaller than a pixel are otherwise skipped.
file delete -force $::env(IMAGE_PNG)
gui::show {
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 4
  }
  foreach inst $earlier_cells {
    gui::highlight_inst [$inst getName] 2
  }
  foreach inst $eco_cells {
    gui::highlight_inst [$inst getName] 1
  }
  foreach net $eco_nets {
    gui::highlight_net [$net getName] 1
  }
  foreach net $moved_nets {
    gui::highlight_net [$net getName] 0
  }

  # Markers and legend, its entries in a row spaced by an estimate of 8
  # pixels a character
  foreach marker $markers {
    lassign $marker x y colour size
    add_label -position [list $x $y] -color $colour -size $size "\u25a1"
  }
  set x $die_x0
  foreach entry $legend {
    lassign $entry colour text
    add_label -position [list $x [expr {$die_y0 - $margin - $strip / 2}]] \
      -anchor "left center" -color $colour -size 11 $text
    set x [expr {$x + ([string length $text] + 4) * 8 * $resolution}]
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
  utl::error FLW 1201 "no picture written to $::env(IMAGE_PNG)"
}
