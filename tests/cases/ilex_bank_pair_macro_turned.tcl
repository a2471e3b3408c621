# -----------------------------------------------------------------------------
# ilex_bank_pair_macro_turned.tcl : placed partition with a data half turned
# -----------------------------------------------------------------------------
# expect: CHECK FAIL macro_orientation

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(CASE_IN)

# The first data half turns its pins away from the channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

write_def $::env(CASE_OUT)
