# -----------------------------------------------------------------------------
# pre_cts.tcl : memory clock pins off the net for the tree
# -----------------------------------------------------------------------------

# The tree builder would give the six memories a tree of their own and clock
# them well before the registers that feed them, which costs hold buffers on
# every address and data pin. Their clock pins are taken off here and put back
# on a register leaf net in post_cts.tcl.
set block [ord::get_db_block]
set ::pair_memory_clocks {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 900 "[$inst getName] has no clock net"
  }
  lappend ::pair_memory_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 901 "[llength $::pair_memory_clocks] memory clock pins held off the tree"

# The platform estimates clock wires at 51 ohm/um, above any of the layers
# that the tree runs on (M4 to M6). M5's 19 ohm/um is nearer the routed tree.
set_wire_rc -clock -layer M5
