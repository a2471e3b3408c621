# -----------------------------------------------------------------------------
# synth_pair.tcl : bank-pair synthesis at the slow corner
# -----------------------------------------------------------------------------
# gatesyn tools/synth_pair.tcl OUT_DIR SOURCES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# =============================================================================
# Libraries: slow corner, cells first, then the memories
# =============================================================================

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

foreach flavour {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan flip-flops come in at the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
flow_source $platform/setRC.tcl

# =============================================================================
# Registers stay by name, so that the netlist compares with the RTL
# =============================================================================

set_register_policy keep
set_keep_registers

read_rtl -top ilex_bank_pair {*}$sources
link_design ilex_bank_pair
# PAIR_SDC names a speed grade's constraints; the release's by default
set sdc_file constraints/ilex_bank_pair_flow.sdc
if {[info exists ::env(PAIR_SDC)]} {
  set sdc_file $::env(PAIR_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Build
# =============================================================================

synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 10 -group_path_count 10 -format end
write_netlist -flat $out_dir/ilex_bank_pair.v
