# -----------------------------------------------------------------------------
# placed_parasitics.tcl : netlist and estimated parasitics of a placement
# -----------------------------------------------------------------------------

# PLACED_DB is the placed database, PLACED_LIBS the Liberty files that link
# it, PLACED_NETLIST and PLACED_SPEF the files written.

foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Wires as placed, before the clock tree and routing
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog $::env(PLACED_NETLIST)
puts "PLACED [llength [get_cells *]] cells: $::env(PLACED_NETLIST) $::env(PLACED_SPEF)"
