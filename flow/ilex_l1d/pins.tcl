# -----------------------------------------------------------------------------
# pins.tcl : top-level pin sides of ilex_l1d
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Spine and west channel, from the placed partitions ----------------------

set spine_lx {}
set spine_ux {}
set channel_ly {}
set channel_uy {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilex_bank_pair"} {
    continue
  }
  set box [$inst getBBox]
  switch -regexp -- [$inst getName] {
    {u_pair0$} {
      set spine_lx [expr {double([$box xMax]) / $dbu}]
      set channel_uy [expr {double([$box yMin]) / $dbu}]
    }
    {u_pair1$} {
      set channel_ly [expr {double([$box yMax]) / $dbu}]
    }
    {u_pair2$} {
      set spine_ux [expr {double([$box xMin]) / $dbu}]
    }
  }
}
if {$spine_lx eq {} || $spine_ux eq {} || $channel_ly eq {} || $channel_uy eq {}} {
  utl::error FLW 920 "pin sides need u_pair0, u_pair1 and u_pair2 placed first"
}

# Pins keep one track clear of the partitions' corners.
set spine  [format "%.3f-%.3f" [expr {$spine_lx + 1.0}] [expr {$spine_ux - 1.0}]]
set west   [format "%.3f-%.3f" [expr {$channel_ly + 0.5}] [expr {$channel_uy - 0.5}]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ---- Load-store ports, scan, clock and reset on the south edge ---------------

set_io_pin_constraint -region bottom:$spine \
  -pin_names [port_names {ls_* scan_* clk rst_n}]

# ---- L2 channels on the north edge -------------------------------------------

set_io_pin_constraint -region top:$spine -pin_names [port_names {l2_*}]

# ---- Ring on the west edge, in the channel between u_pair0 and u_pair1 ------

set_io_pin_constraint -region left:$west \
  -pin_names [port_names {ring_in_* ring_out_* ring_clk ring_rst_n}]
