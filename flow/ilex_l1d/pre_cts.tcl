# -----------------------------------------------------------------------------
# pre_cts.tcl : takes the write-back macros off the clock net
# -----------------------------------------------------------------------------

# The tree builder would put the macros on the partitions' macro tree and
# clock them well before the top's registers. Their clock pins leave the net
# here and join the register tree behind it (post_cts.tcl).
set block [ord::get_db_block]
set ::ilex_macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 980 "[$inst getName]/$pin has no clock net"
    }
    lappend ::ilex_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 981 "[llength $::ilex_macro_clocks] macro clock pins held off the tree"
