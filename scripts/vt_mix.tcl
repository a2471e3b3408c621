# -----------------------------------------------------------------------------
# vt_mix.tcl : threshold flavour counts of one layout
# -----------------------------------------------------------------------------

read_db $::env(VT_DB)

# Logic cells only: taps, fill, memories and partitions are left out, and
# spare cells are counted apart.
set counts [dict create R 0 L 0 SL 0]
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  utl::error FLW 960 "no logic cells in $::env(VT_DB)"
}
puts [format "VT %s cells %d RVT %d LVT %d SLVT %d spares %d" $::env(VT_NAME) $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $spares]
