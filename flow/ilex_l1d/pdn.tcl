# -----------------------------------------------------------------------------
# pdn.tcl : supply mesh of ilex_l1d
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---- Nets --------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- M7 straps on free tracks ------------------------------------------------

# M7 carries only single-track straps, one VSS and one VDD on the two free
# tracks between reserved ones (every third track from the first), so that no
# via stack lands on a reserved track. Wider M7 would need more spacing than
# the free gap gives. The offset counts to the first strap's centre line.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch  [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width  [expr {double([$m7 getWidth]) / $dbu}]
set core_lx   [[$block getCoreArea] xMin]

# The first free track pair at least 2 um inside the core
set first 0
while {[lindex $m7_tracks $first] < $core_lx + 2 * $dbu || $first % 3 != 1} {
  incr first
}
set m7_offset  [expr {double([lindex $m7_tracks $first] - $core_lx) / $dbu}]
set m7_spacing [expr {double($m7_pitch) / $dbu - $m7_width}]
set m7_strap_pitch [expr {14 * 3 * double($m7_pitch) / $dbu}]

# ---- Core grid ---------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_strap_pitch -offset $m7_offset -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---- Partitions --------------------------------------------------------------

# The partitions bring their supply up on their own top grid layer, and the
# M7 straps above them take it up to the mesh.
set pair_master [[ord::get_db] findMaster ilex_bank_pair]
set pair_supply_layer {}
foreach mterm [$pair_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$pair_supply_layer eq {} || [$layer getRoutingLevel] > [$pair_supply_layer getRoutingLevel]} {
        set pair_supply_layer $layer
      }
    }
  }
}
if {$pair_supply_layer eq {} || [$pair_supply_layer getName] ni {M5 M6}} {
  utl::error FLW 930 "ilex_bank_pair must bring its supply pins on M5 or M6"
}
utl::info FLW 931 "partition supply pins on [$pair_supply_layer getName]"

define_pdn_grid -name pair -macro -cells ilex_bank_pair -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid pair -layers [list [$pair_supply_layer getName] M7] -cut_pitch 0.078

# ---- Write-back macros -------------------------------------------------------

# The macro's rails run on M4 across its width. The core's M5 straps cross it
# only once or twice, which left the worst drop of the top at its pins, so
# the macro gets M5 straps of its own.
define_pdn_grid -name wb_ram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid wb_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid wb_ram -layers {M4 M5}
add_pdn_connect -grid wb_ram -layers {M5 M6}
