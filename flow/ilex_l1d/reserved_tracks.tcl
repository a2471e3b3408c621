# -----------------------------------------------------------------------------
# reserved_tracks.tcl : blocks the core's M7 tracks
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

# ---- Check -------------------------------------------------------------------

source [file join [file dirname [info script]] check_m7.tcl]
