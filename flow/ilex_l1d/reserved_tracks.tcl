# -----------------------------------------------------------------------------
# reserved_tracks.tcl : blocks the core's M7 tracks and checks the grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set m7    [[[ord::get_db] getTech] findLayer M7]
set dbu   [$block getDbUnitsPerMicron]

# ---- Reserved tracks ---------------------------------------------------------

# The core routes its vector register file buses on one M7 track in three
# over the whole outline. Every third track from the first one at the die's
# west edge gets a routing blockage of one wire width over the die's height.
# The blockages follow the grid, because the grid generator shifts straps
# that meet a blockage off their tracks.
set m7_width  [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 3} {
  set x [lindex $m7_tracks $i]
  set lx [expr {$x - $m7_width / 2}]
  set ux [expr {$x + $m7_width / 2}]
  odb::dbObstruction_create $block $m7 $lx [$die yMin] $ux [$die yMax]
  lappend reserved [list $lx $ux]
}
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
utl::info FLW 940 [format "reserved %d of %d M7 tracks from x %.3f um at a pitch of %.3f um" \
  [llength $reserved] [llength $m7_tracks] \
  [expr {[lindex $m7_tracks 0] / double($dbu)}] [expr {3 * $m7_pitch / double($dbu)}]]

set spacing [$m7 getSpacing]

# ---- Supply shapes on M7 ---------------------------------

# A shape fails if it overlaps a reserved span or comes closer to it than the
# layer's spacing.
proc m7_boxes {swire layer} {
  set boxes {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      foreach box [$sbox getViaBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box xMax]]
        }
      }
    } elseif {[$sbox getTechLayer] eq $layer} {
      lappend boxes [list [$sbox xMin] [$sbox xMax]]
    }
  }
  return $boxes
}

set shapes 0
set faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach span [m7_boxes $swire $m7] {
      lassign $span lx ux
      incr shapes
      set last [lsearch -bisect -integer -index 0 $reserved [expr {$ux + $spacing}]]
      foreach index [list [expr {$last - 1}] $last] {
        if {$index < 0} {
          continue
        }
        lassign [lindex $reserved $index] rx ux_reserved
        if {$rx - $spacing < $ux && $ux_reserved + $spacing > $lx} {
          incr faults
          if {$faults <= 10} {
            utl::warn FLW 941 "[$net getName] M7 shape at x $lx..$ux too close to reserved track $rx..$ux_reserved"
          }
        }
      }
    }
  }
}

if {$faults > 0} {
  utl::error FLW 942 "$faults of $shapes supply shapes on M7 touch reserved tracks"
}
utl::info FLW 943 "$shapes supply shapes on M7 keep clear of [llength $reserved] reserved tracks"
