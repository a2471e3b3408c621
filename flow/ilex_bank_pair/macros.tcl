# -----------------------------------------------------------------------------
# macros.tcl : bank-pair macro row and tag macros
# -----------------------------------------------------------------------------

# In the partition's own frame the die's outer edge is south and the spine
# is east. The four data halves form one row along the south edge. Each
# bank's halves face a logic channel, the west half mirrored (MY) and the
# east half upright (R0), so both pin edges open onto the channel.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

set halo    2.0
set channel 12.0
set bank_gap [expr {2 * $halo}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# place_macro moves the macro onto the grid with its pins on their tracks
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Blockage over the macro and its halo, so neither placer puts cells there
proc block_halo {inst halo} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set data_rams [macros_of $block fakeram_256x64]
set tag_rams  [macros_of $block fakeram7_64x28]
if {[llength $data_rams] != 4 || [llength $tag_rams] != 2} {
  utl::error FLW 911 "expected 4 data and 2 tag macros, found [llength $data_rams] and [llength $tag_rams]"
}

set data_master [[lindex $data_rams 0] getMaster]
set tag_master  [[lindex $tag_rams 0] getMaster]
set data_width  [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width   [expr {double([$tag_master getWidth]) / $dbu}]

# Data row, bank 0 to the west
set x $core_x
foreach bank {0 1} {
  set west_half [lindex $data_rams [expr {2 * $bank}]]
  set east_half [lindex $data_rams [expr {2 * $bank + 1}]]

  place_macro_at $west_half $x $core_y MY
  set channel_x [expr {$x + $data_width}]
  place_macro_at $east_half [expr {$channel_x + $channel}] $core_y R0

  # Tag macro over the channel's mouth, sharing the data row's halo
  set tag_x [expr {$channel_x + ($channel - $tag_width) / 2}]
  set tag_y [expr {$core_y + $data_height + $halo}]
  place_macro_at [lindex $tag_rams $bank] $tag_x $tag_y R0

  set x [expr {$channel_x + $channel + $data_width + $bank_gap}]
}

foreach inst [concat $data_rams $tag_rams] {
  block_halo $inst $halo
  utl::info FLW 910 "[$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation] [$inst getOrient]"
}
