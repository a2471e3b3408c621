# -----------------------------------------------------------------------------
# check_m7.tcl : no supply or signal wire on reserved M7 tracks
# -----------------------------------------------------------------------------

# The reserved tracks are every third M7 track from the first one at the
# die's west edge, as reserved_tracks.tcl blocks them. The spans are taken
# from the track grid, since the final DEF leaves the blockages out.
set block [ord::get_db_block]
set m7    [[[ord::get_db] getTech] findLayer M7]
set m7_width   [$m7 getWidth]
set m7_spacing [$m7 getSpacing]
set m7_tracks  [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 3} {
  set x [lindex $m7_tracks $i]
  lappend reserved [list [expr {$x - $m7_width / 2}] [expr {$x + $m7_width / 2}]]
}

# A shape fails if it overlaps a reserved span or comes closer to it than
# the layer's spacing.
proc m7_fault {lx ux reserved spacing} {
  set last [lsearch -bisect -integer -index 0 $reserved [expr {$ux + $spacing}]]
  foreach index [list [expr {$last - 1}] $last] {
    if {$index < 0} {
      continue
    }
    lassign [lindex $reserved $index] reserved_lx reserved_ux
    if {$reserved_lx - $spacing < $ux && $reserved_ux + $spacing > $lx} {
      return [list $reserved_lx $reserved_ux]
    }
  }
  return {}
}

# ---- Supply shapes -----------------------------------------------------------

set supply_shapes 0
set supply_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        incr supply_shapes
        set hit [m7_fault [$box xMin] [$box xMax] $reserved $m7_spacing]
        if {$hit ne {}} {
          incr supply_faults
          if {$supply_faults <= 10} {
            utl::warn FLW 941 "[$net getName] M7 shape at x [$box xMin]..[$box xMax] on reserved track $hit"
          }
        }
      }
    }
  }
}

# ---- Signal wires ------------------------------------------------------------

set signal_shapes 0
set signal_faults 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape getTechLayer] ne $m7} {
      continue
    }
    incr signal_shapes
    set hit [m7_fault [$shape xMin] [$shape xMax] $reserved $m7_spacing]
    if {$hit ne {}} {
      incr signal_faults
      if {$signal_faults <= 10} {
        utl::warn FLW 944 "[$net getName] M7 wire at x [$shape xMin]..[$shape xMax] on reserved track $hit"
      }
    }
  }
}

if {$supply_faults + $signal_faults > 0} {
  utl::error FLW 942 "M7 reservation broken: $supply_faults of $supply_shapes supply shapes, $signal_faults of $signal_shapes signal shapes"
}
utl::info FLW 943 "$supply_shapes supply and $signal_shapes signal shapes on M7 keep clear of [llength $reserved] reserved tracks"
