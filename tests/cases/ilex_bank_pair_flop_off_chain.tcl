# -----------------------------------------------------------------------------
# ilex_bank_pair_flop_off_chain.tcl : placed partition with one flop unchained
# -----------------------------------------------------------------------------
# expect: 1 scan flip-flops on no chain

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

# The chain closes around it, and the flip-flop keeps its QN loads
set scan_net [[$inst findITerm SI] getNet]
[$inst findITerm SI] disconnect
$link disconnect
$link connect $scan_net

write_def $::env(CASE_OUT)
