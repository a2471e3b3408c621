# -----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by scan flip-flops
# -----------------------------------------------------------------------------

# The kit's DFFHQNx1-x3 have an SDFH twin with the same QN, D and CLK, and
# the flow's own scan insertion crashes on this kit, so the swap is done on
# the database. Scan inputs stay open until the chains are stitched after a
# first global placement. The first stage of each synchronizer stays a
# plain flip-flop, so that no chain runs through a foreign clock's sampler.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} continue
  set name [$inst getName]
  if {[string match *stage1_q* $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

if {!$swapped} {
  utl::error FLW 920 "no flip-flop was swapped for a scan flip-flop"
}
utl::info FLW 921 "$swapped flip-flops swapped for scan flip-flops, $kept synchronizer first stages kept"
