# -----------------------------------------------------------------------------
# flatten_netlist.tcl : whole block flat down to cells and macros
# -----------------------------------------------------------------------------

# The partition's netlist is read first, so that each of the top's four
# instances links to it and is flattened under its instance name.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PAIR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ilex_l1d

write_verilog $::env(FLAT_NETLIST)

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    incr macros
  }
}
puts [format "FLAT %d instances, %d of them macros, %d nets  %s" \
  [llength [$block getInsts]] $macros [llength [$block getNets]] $::env(FLAT_NETLIST)]
