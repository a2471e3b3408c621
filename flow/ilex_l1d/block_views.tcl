# -----------------------------------------------------------------------------
# block_views.tcl : one corner's timing view and the block abstract
# -----------------------------------------------------------------------------

# One corner is loaded per session, so that no view takes another corner's
# clock-to-output.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The budgets count from the registers' mean arrival behind the built tree,
# and the view carries the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# =============================================================================
# Timing view
# =============================================================================

write_timing_model -library_name ilex_l1d_$corner $view_dir/ilex_l1d_$corner.lib
puts [format "VIEW %-7s setup %+.1f ps  hold %+.1f ps  %s" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] $view_dir/ilex_l1d_$corner.lib]

# =============================================================================
# Abstract
# =============================================================================

# Outline and pins are the same at every corner, so the slow session writes
# the abstract.
if {$corner eq "slow"} {
  set lef_file $view_dir/ilex_l1d.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set m7    [[[ord::get_db] getTech] findLayer M7]

  # ---- Reserved M7 tracks ----------------------------------------------------

  # The core owns every third M7 track from the first one at the die's west
  # edge. The whole-layer blockage on M7 is replaced by strips between those
  # tracks, each kept one spacing clear of the reserved wire, so that the core
  # can route on every reserved track across the block.
  set m7_width   [$m7 getWidth]
  set m7_spacing [$m7 getSpacing]
  set m7_tracks  [[$block findTrackGrid $m7] getGridX]
  set reserved {}
  for {set i 0} {$i < [llength $m7_tracks]} {incr i 3} {
    set x [lindex $m7_tracks $i]
    lappend reserved [list [expr {$x - $m7_width / 2}] [expr {$x + $m7_width / 2}]]
  }

  set gaps {}
  set free_lx [$die xMin]
  foreach span $reserved {
    lassign $span reserved_lx reserved_ux
    lappend gaps [list $free_lx [expr {$reserved_lx - $m7_spacing}]]
    set free_lx [expr {$reserved_ux + $m7_spacing}]
  }
  lappend gaps [list $free_lx [$die xMax]]

  # A gap narrower than one wire at the die's edge stays open
  set strips {}
  foreach gap $gaps {
    lassign $gap lx ux
    if {$ux - $lx >= $m7_width} {
      lappend strips $gap
    }
  }

  set m7_rects {}
  foreach strip $strips {
    lassign $strip lx ux
    lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($lx) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double($ux) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  # ---- Supply pins on M9 -----------------------------------------------------

  # M9 holds the supply mesh alone, and every strap is a pin. The whole-layer
  # blockage on M9 is dropped, so that the chip's grid can land on the pins,
  # once every M9 shape is seen to lie inside a pin of its own net.
  set m9 [[[ord::get_db] getTech] findLayer M9]
  set m9_shapes 0
  foreach net [$block getNets] {
    set pin_boxes {}
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m9} {
            lappend pin_boxes $box
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach box $boxes {
          if {[$box getTechLayer] ne $m9} {
            continue
          }
          incr m9_shapes
          set inside 0
          foreach pin $pin_boxes {
            if {[$box xMin] >= [$pin xMin] && [$box xMax] <= [$pin xMax] &&
                [$box yMin] >= [$pin yMin] && [$box yMax] <= [$pin yMax]} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            utl::error FLW 961 "[$net getName] M9 shape at [$box xMin] [$box yMin] [$box xMax] [$box yMax] lies outside its pins"
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shape [odb::dbShape]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape getTechLayer] eq $m9} {
          utl::error FLW 962 "signal net [$net getName] routes on M9"
        }
      }
    }
  }

  # ---- Rewrite of the M7 and M9 obstructions ---------------------------------

  set in [open $lef_file.full]
  set lines [split [read $in] "\n"]
  close $in

  set out_lines {}
  set in_obs 0
  set on_m7 0
  set on_m9 0
  set replaced 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set on_m7 0
      set on_m9 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set layer_name [lindex [string trim $line] 1]
      set on_m7 [expr {$layer_name eq "M7"}]
      set on_m9 [expr {$layer_name eq "M9"}]
      if {$on_m7} {
        lappend out_lines $line
        lappend out_lines {*}$m7_rects
        incr replaced
        continue
      }
      if {$on_m9} {
        continue
      }
    } elseif {$on_m7 || $on_m9} {
      continue
    }
    lappend out_lines $line
  }
  if {$replaced != 1} {
    utl::error FLW 960 "abstract has $replaced M7 obstruction sections, expected one"
  }

  set out [open $lef_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  file delete $lef_file.full

  puts [format "VIEW abstract %.3f x %.3f um, %d pins, %d M7 strips beside %d reserved tracks, %d M9 shapes in pins  %s" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [llength [$block getBTerms]] [llength $strips] [llength $reserved] $m9_shapes $lef_file]
}
