# -----------------------------------------------------------------------------
# ilex_bank_pair_chain_cut.tcl : placed partition with one scan link open
# -----------------------------------------------------------------------------
# expect: ends in no lockup latch

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(CASE_IN)

# The hundredth scan flip-flop loses its scan input
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_def $::env(CASE_OUT)
