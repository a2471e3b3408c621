# -----------------------------------------------------------------------------
# floorplan.tcl : partition, macro and M7 track plan of ilex_l1d
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set die_height [to_um [$die dy]]

# ---- Partitions --------------------------------------------------------------

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilex_bank_pair"} {
    lappend pairs $inst
  }
}
if {[llength $pairs] != 4} {
  utl::error FLW 901 "expected four ilex_bank_pair instances, found [llength $pairs]"
}

set pair_master [[lindex $pairs 0] getMaster]
set pair_width  [to_um [$pair_master getWidth]]
set pair_height [to_um [$pair_master getHeight]]
set channel     $::env(ILEX_CHANNEL_WIDTH)

# Column and row origins, with the two rows centred on the die's height
set west_x  $core_lx
set east_x  [expr {$core_ux - $pair_width}]
set south_y [expr {($die_height - 2 * $pair_height - $channel) / 2.0}]
set north_y [expr {$south_y + $pair_height + $channel}]

# In its own frame a partition has its macro row on the south edge and its
# pins on the east edge. These turns put every macro row on the die's outer
# edge and every pin toward the spine.
set pair_place {
  0 {west north MX}
  1 {west south R0}
  2 {east north R180}
  3 {east south MY}
}

# Horizontal pin layers of the partition, coarsest track pitch first
set pin_layers {}
foreach mterm [$pair_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "HORIZONTAL" && $layer ni $pin_layers} {
        lappend pin_layers $layer
      }
    }
  }
}
proc track_pitch_y {layer} {
  set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridY]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}
set pin_layers [lsort -decreasing -command {apply {{a b} {
  expr {[track_pitch_y $a] - [track_pitch_y $b]}
}}} $pin_layers]

# The top's horizontal tracks take the phase of the partition's pins on each
# pin layer, so that the copies in R0 and MY put every pin on a track. The
# partition's own track offsets decide the phase, and they may differ from
# the platform's.
foreach layer $pin_layers {
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set phases {}
  foreach mterm [$pair_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set phase [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
          if {$phase ni $phases} {
            lappend phases $phase
          }
        }
      }
    }
  }
  if {[llength $phases] != 1} {
    utl::error FLW 905 "ilex_bank_pair [$layer getName] pins sit at [llength $phases] track phases"
  }
  set phase [lindex $phases 0]
  if {$phase != $y_origin % $y_step} {
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $x_origin $x_count $x_step
    set y_origin [expr {$y_origin + ($phase - $y_origin) % $y_step}]
    $grid addGridPatternY $y_origin [expr {int(($die_height * $dbu - $y_origin) / $y_step)}] $y_step
    utl::info FLW 906 "[$layer getName] tracks moved to the partition's phase, first at [to_um $y_origin] um"
  }
}

# A copy that is flipped top to bottom puts the pins of two layers on the
# top's tracks only if the partition's track offsets on both layers are
# symmetric. Such a copy is placed so that the coarsest layer stays on its
# tracks, and any pin layer that then stands off its tracks is reported.
proc place_flipped_pair {inst x y orient pin_layers pair_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [lindex $pin_layers 0]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set top_edge [expr {round(($y + $pair_height) * $dbu)}]
  set top_edge [expr {$top_edge + (2 * $origin - $top_edge) % $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {double($top_edge) / $dbu - $pair_height}]] \
    -orientation $orient -exact
}

proc report_pins_off_track {inst pin_layers} {
  set block [ord::get_db_block]
  foreach layer $pin_layers {
    set on_track {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
      dict set on_track $y 1
    }
    set off 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          [$inst getTransform] apply $rect
          if {![dict exists $on_track [expr {([$rect yMin] + [$rect yMax]) / 2}]]} {
            incr off
          }
        }
      }
    }
    if {$off > 0} {
      utl::warn FLW 904 "[$inst getName] [$inst getOrient]: $off [$layer getName] pins stand off the top's tracks"
    }
  }
}

foreach inst $pairs {
  if {![regexp {u_pair(\d)$} [$inst getName] -> index]} {
    utl::error FLW 902 "partition instance [$inst getName] is not u_pair0 to u_pair3"
  }
  lassign [dict get $pair_place $index] column row orient
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  if {$orient in {MX R180}} {
    place_flipped_pair $inst $x $y $orient $pin_layers $pair_height
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# ---- Tracks over the flipped copies -----------------------------------------

# The flipped copies in the north row keep their coarsest pin layer on its
# tracks, but no position puts the finer pin layers there too, because the
# partition's track offsets are not symmetric. The finer layers therefore get
# a second pattern of tracks over the north row, in the flipped pins' phase.
# The south pattern ends in the channel, and the north one starts at least
# one pitch above its last track.
set north_pair [lindex $pairs [lsearch -regexp [lmap inst $pairs {$inst getName}] {u_pair0$}]]
set split_y [expr {[[$north_pair getBBox] yMin] - round(1.0 * $dbu)}]
foreach layer [lrange $pin_layers 1 end] {
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set phases {}
  foreach iterm [$north_pair getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$north_pair getTransform] apply $rect
        set phase [expr {(([$rect yMin] + [$rect yMax]) / 2) % $y_step}]
        if {$phase ni $phases} {
          lappend phases $phase
        }
      }
    }
  }
  if {[llength $phases] != 1} {
    utl::error FLW 907 "[$north_pair getName] [$layer getName] pins sit at [llength $phases] track phases"
  }
  set phase [lindex $phases 0]
  if {$phase == $y_origin % $y_step} {
    continue
  }
  set south_count [expr {($split_y - $y_origin) / $y_step + 1}]
  set south_last [expr {$y_origin + ($south_count - 1) * $y_step}]
  set north_origin [expr {$south_last + $y_step}]
  set north_origin [expr {$north_origin + ($phase - $north_origin) % $y_step}]
  set north_count [expr {([$die yMax] - $north_origin) / $y_step}]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $south_count $y_step
  $grid addGridPatternY $north_origin $north_count $y_step
  utl::info FLW 908 [format "%s tracks over the north row from %.3f um in the flipped pins' phase" \
    [$layer getName] [to_um $north_origin]]
}

foreach inst $pairs {
  report_pins_off_track $inst $pin_layers
}

# Spine and channel as placed
set boxes {}
foreach inst $pairs {
  regexp {u_pair(\d)$} [$inst getName] -> index
  dict set boxes $index [$inst getBBox]
}
set spine_lx [to_um [[dict get $boxes 0] xMax]]
set spine_ux [to_um [[dict get $boxes 2] xMin]]
set spine_cx [expr {($spine_lx + $spine_ux) / 2.0}]
set channel_placed [to_um [expr {[[dict get $boxes 0] yMin] - [[dict get $boxes 1] yMax]}]]
if {$channel_placed > 10.0} {
  utl::error FLW 912 [format "channel between partition rows is %.3f um, more than 10 um" $channel_placed]
}
utl::info FLW 913 [format "spine %.3f um wide, channel %.3f um" [expr {$spine_ux - $spine_lx}] $channel_placed]

# The channels carry the ring (west) and supply (east) only. Cells placed
# there drew the crossbar's wires through the east channel's mouth and left
# 3,179 gcell edges over in global route, so both channels get a soft
# blockage, which keeps logic out and lets the taps stand.
set channel_ly [[dict get $boxes 1] yMax]
set channel_uy [[dict get $boxes 0] yMin]
foreach {channel_lx channel_ux} [list \
  [[$block getCoreArea] xMin] [[dict get $boxes 0] xMax] \
  [[dict get $boxes 2] xMin] [[$block getCoreArea] xMax]] {
  set channel_blockage [odb::dbBlockage_create $block $channel_lx $channel_ly $channel_ux $channel_uy]
  $channel_blockage setSoft
}

# ---- Write-back macros -------------------------------------------------------

# Buffer 0 serves pairs 0 and 1 on the west side and buffer 1 pairs 2 and 3 on
# the east. Both stand back to back in the spine's north part, each with its
# pin edge toward its own partitions, and leave the north end to the L2
# interface.
set wb_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend wb_rams $inst
  }
}
set wb_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $wb_rams]
if {[llength $wb_rams] != 2} {
  utl::error FLW 903 "expected two write-back macros, found [llength $wb_rams]"
}

set wb_master [[lindex $wb_rams 0] getMaster]
set wb_width  [to_um [$wb_master getWidth]]
set wb_height [to_um [$wb_master getHeight]]
set wb_gap    2.0
set l2_room   14.0
set wb_y      [expr {$core_uy - $l2_room - $wb_height}]

# The macro's pins are on its west edge in R0.
place_macro -macro_name [[lindex $wb_rams 0] getName] \
  -location [list [expr {$spine_cx - $wb_gap / 2.0 - $wb_width}] $wb_y] -orientation R0
place_macro -macro_name [[lindex $wb_rams 1] getName] \
  -location [list [expr {$spine_cx + $wb_gap / 2.0}] $wb_y] -orientation MY
foreach inst $wb_rams {
  $inst setPlacementStatus FIRM
}

foreach inst [concat $pairs $wb_rams] {
  set box [$inst getBBox]
  utl::info FLW 910 [format "%-28s %-5s at %8.3f %8.3f to %8.3f %8.3f" \
    [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# ---- Scan flip-flops ---------------------------------------------------------

# The partition's swap serves the top as it stands. Chains are stitched after
# the first global placement.
source $::env(ILEX_SCAN_SWAP)

# ---- Layout tool settings ----------------------------------------------------

# Settings that only the layout tool knows come from the make include, and
# stay in the database for the later stages.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
