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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
# A V7 array across the whole 1.6 um of M8 leaves 4 nm of M7 end enclosure
# where a strap ends on its last M8 strap (V7.M7.EN.1). Nineteen rows keep
# the cuts 80 nm inside the M8 edges.
add_pdn_connect -grid top -layers {M7 M8} -max_rows 19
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

# Over each partition the M7 straps come five times as dense, on free track
# pairs 9 tracks apart, since the single-track M7 straps between M6 and M8
# held most of the top's drop. The spine keeps the core grid's pitch, so its
# M7 stays free for the crossbars. An instance grid replaces the core grid's
# straps over its instance.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilex_bank_pair"} {
    continue
  }
  set grid [$inst getName]
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}

  # First core strap track over the partition, then four more every 9 tracks
  set pair_lx [[$inst getBBox] xMin]
  set base $first
  while {[lindex $m7_tracks $base] < $pair_lx} {
    incr base 42
  }
  foreach step {0 9 18 27 36} {
    set x [lindex $m7_tracks [expr {$base + $step}]]
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch $m7_strap_pitch -offset [expr {double($x - $pair_lx) / $dbu}]
  }

  add_pdn_connect -grid $grid -layers [list [$pair_supply_layer getName] M7] -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -max_rows 19
}

# ---- Write-back macros -------------------------------------------------------

# The macro's rails run on M4 across its width. The core's M5 straps cross it
# only once or twice, which left the worst drop of the top at its pins, so
# the macro gets M5 straps of its own.
define_pdn_grid -name wb_ram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid wb_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid wb_ram -layers {M4 M5}
add_pdn_connect -grid wb_ram -layers {M5 M6}

# The grid counts its offset from the instance's west edge in either
# orientation. The mirrored copy has its pins on the east edge, where the
# same offset put a VDD strap 48 nm from the edge and its V4 pad on M4 32 nm
# from the router's wire into the pin (M4.S.2, 24 markers in top_drc_01).
# Its straps mirror those of R0: VDD first, and the last strap 0.44 um
# inside the pin edge, as in R0.
define_pdn_grid -name wb_ram_my -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid wb_ram_my -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.108 \
  -starts_with POWER
add_pdn_connect -grid wb_ram_my -layers {M4 M5}
add_pdn_connect -grid wb_ram_my -layers {M5 M6}
