# -----------------------------------------------------------------------------
# pins.tcl : bank-pair pin regions on the spine-facing edge
# -----------------------------------------------------------------------------

# Interface groups from south to north. The request side sits nearest the
# die's centre line, where the crossbars and the miss tracker are.
set pin_groups {
  {scan_*}
  {ring_clk ring_rst_n ring_in_* ring_out_*}
  {evict_*}
  {fill_*}
  {clk rst_n}
  {miss_* grant_*}
  {rsp_*}
  {credit* req_*}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set edge_low  [expr {[$block dbuToMicrons [$die yMin]] + 1.0}]
set edge_high [expr {[$block dbuToMicrons [$die yMax]] - 1.0}]

# Signal pins by group
set groups {}
set placed {}
foreach patterns $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $placed} {
        lappend names $name
        lappend placed $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "pin group {$patterns} matches no port"
  }
  lappend groups $names
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$signal_pins != [llength $placed]} {
  utl::error FLW 902 "[expr {$signal_pins - [llength $placed]}] ports belong to no pin group"
}

# Each group gets a stretch of the east edge in proportion to its width
set pitch [expr {($edge_high - $edge_low) / [llength $placed]}]
set low $edge_low
foreach names $groups {
  set high [expr {$low + $pitch * [llength $names]}]
  set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $high]
  set low $high
}
