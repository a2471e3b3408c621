# -----------------------------------------------------------------------------
# spares.tcl : spare-cell regions of the top and its ECO nets
# -----------------------------------------------------------------------------

# The top's standard cells fill the spine between the partition columns and
# the channel between the partition rows. In the release the ring station sat
# at the spine's west side just north of the channel (x 128, y 110 on
# average), the error batch registers beside it (x 131, y 102) and the miss
# tracker's fill logic further north and east (x 151, y 139). The port
# buffers stand along the south and north edges of the spine. The floorplan
# blocks placement in the channels, so the grid covers the spine alone, at
# 25 um.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilex_bank_pair"} {
    continue
  }
  set box [$inst getBBox]
  switch -regexp -- [$inst getName] {
    {u_pair0$} {
      set spine_x0   [expr {double([$box xMax]) / $dbu}]
      set channel_y1 [expr {double([$box yMin]) / $dbu}]
    }
    {u_pair2$} {
      set spine_x1 [expr {double([$box xMin]) / $dbu}]
    }
  }
}
set core    [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# name  x0 y0 x1 y1  pitch  clock
set spare_regions [list \
  [list ring  [expr {$spine_x0 + 1.0}]  [expr {$channel_y1 + 7.0}]  [expr {$spine_x0 + 21.0}] [expr {$channel_y1 + 17.0}] 10.0 ring_clk] \
  [list log   [expr {$spine_x0 + 1.0}]  [expr {$channel_y1 - 4.0}]  [expr {$spine_x0 + 31.0}] [expr {$channel_y1 + 26.0}] 10.0 clk] \
  [list fill  [expr {$spine_x0 + 21.0}] [expr {$channel_y1 + 27.0}] [expr {$spine_x0 + 51.0}] [expr {$channel_y1 + 57.0}] 15.0 clk] \
  [list south $spine_x0 $core_y0 $spine_x1 [expr {$core_y0 + 10.0}] 14.0 clk] \
  [list north $spine_x0 [expr {$core_y1 - 10.0}] $spine_x1 $core_y1 14.0 clk] \
  [list spine $spine_x0 $core_y0 $spine_x1 $core_y1 25.0 clk]]

source $::env(PROJECT_ROOT)/scripts/spare_cells.tcl

# ---- ECO nets ----------------------------------------------------------------

# Nets at the ports of the ring station and the top registers, which
# synthesis keeps whole, stay as they are, so that a metal-only ECO finds
# each by name and cuts it at its driver. Nets that an ECO only reads need
# no such hold.
set eco_cut_ports {
  u_top_registers            log_valid
  u_top_registers.u_station  {reg_rdata[1]}
  u_top_registers.u_station  {reg_rdata[16]}
  u_top_registers.u_station  {reg_rdata[17]}
}
set kept_ports [dict create]
set stream [open $::env(ILEX_KEPT_PORTS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] instance port net
  dict set kept_ports "$instance $port" $net
}
close $stream
foreach {instance port} $eco_cut_ports {
  if {![dict exists $kept_ports "$instance $port"]} {
    utl::error FLW 1010 "no net at $instance $port in $::env(ILEX_KEPT_PORTS)"
  }
  set name [dict get $kept_ports "$instance $port"]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1011 "net $name at $instance $port is not in the design"
  }
  $net setDoNotTouch 1
  puts "ECO_NET $instance $port $name"
}
