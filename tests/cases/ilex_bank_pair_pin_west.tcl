# -----------------------------------------------------------------------------
# ilex_bank_pair_pin_west.tcl : placed partition with a request pin moved west
# -----------------------------------------------------------------------------
# expect: CHECK FAIL pin_sides

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(CASE_IN)

# The pin keeps its layer and height, on the opposite edge
set block [ord::get_db_block]
set bterm [$block findBTerm {req_ld_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set low [$box yMin]
set high [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 $low $width $high
$bpin setPlacementStatus PLACED

write_def $::env(CASE_OUT)
