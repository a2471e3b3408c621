# -----------------------------------------------------------------------------
# ilex_bank_pair_spare_on_chain.tcl : placed partition with a spare flop chained
# -----------------------------------------------------------------------------
# expect: CHECK FAIL spare_cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(CASE_IN)

# The hundredth scan flip-flop whose QN feeds the next one's SI directly
set block [ord::get_db_block]
set count 0
set link ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set link $iterm
    }
  }
  if {$link ne "" && [incr count] == 100} break
  set link ""
}

# A spare cluster's flip-flop on that spot, tied low and clocked as a spare,
# spliced in between the two
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set spare [odb::dbInst_create $block $master spare_c00_dff0]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_c00_tielo]
set low [odb::dbNet_create $block spare_c00_low]
[$tie findITerm L] connect $low
foreach pin {D SE} {
  [$spare findITerm $pin] connect $low
}
[$spare findITerm CLK] connect [[$block findBTerm clk] getNet]
foreach cell [list $spare $tie] {
  $cell setOrient [$inst getOrient]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus FIRM
}

[$spare findITerm SI] connect $net
$link disconnect
set spare_net [odb::dbNet_create $block spare_c00_dff0_qn]
[$spare findITerm QN] connect $spare_net
$link connect $spare_net

write_def $::env(CASE_OUT)
