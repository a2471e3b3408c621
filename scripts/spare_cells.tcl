# -----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell clusters, placed and fixed before placement
# -----------------------------------------------------------------------------

# Sourced by a level's spares.tcl, which sets spare_regions to a list of
# {name x0 y0 x1 y1 pitch clock} in microns, dense regions first and the
# grid over the whole core last. Each point of a region's grid takes one
# cluster, unless a cluster of an earlier region lies within half its pitch.

set spare_prefix  spare_
set spare_vt      R
set spare_mix {
  dff0   SDFHx1   dff
  dff1   SDFHx1   dff
  tielo  TIELOx1  tielo
  tiehi  TIEHIx1  tiehi
  nand0  NAND2x1  high
  nand1  NAND2x1  high
  nor0   NOR2x1   low
  nor1   NOR2x1   low
  inv0   INVx1    high
  inv1   INVx1    high
  aoi0   AOI22x1  high
  oai0   OAI22x1  high
  xor0   XOR2x1   low
  buf0   BUFx2    low
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---- Masters -----------------------------------------------------------------

set masters [dict create]
set cluster_width 0
foreach {role cell tie} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "no master ${cell}_ASAP7_75t_$spare_vt for spare cells"
  }
  dict set masters $role $master
  incr cluster_width [$master getWidth]
}

# ---- Obstacles ---------------------------------------------------------------

# Every instance placed so far (macros with their halos, partitions, taps)
# and every placement blockage
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---- Rows --------------------------------------------------------------------

# Each row with the spans that obstacles take in it
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set busy {}
  foreach obstacle $obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {$by0 < [$box yMax] && $by1 > [$box yMin]} {
      lappend busy [list $bx0 $bx1]
    }
  }
  lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
                             [[$row getSite] getWidth] [$box yMax] $busy]
}

# The free span nearest to a point, searched in every row within reach: the
# span's first x, the row's y, orientation and top, or {}
proc spare_find_span {x y width reach} {
  set best {}
  set best_distance {}
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    lassign [lindex $::spare_rows $index] row_y row_x0 row_x1 orient site row_y1 busy
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || ($best_distance ne {} && $dy >= $best_distance)} {
      continue
    }
    set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$best_distance ne {} && $step * $site + $dy >= $best_distance} {
        break
      }
      foreach sign {1 -1} {
        set sx [expr {$start + $sign * $step * $site}]
        set ex [expr {$sx + $width}]
        if {$sx < $row_x0 || $ex > $row_x1} {
          continue
        }
        set free 1
        foreach span $busy {
          if {$sx < [lindex $span 1] && $ex > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($sx + $width / 2 - $x) + $dy}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best [list $sx $row_y $orient $row_y1 $index]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# ---- Clusters ----------------------------------------------------------------

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

set placed_clusters {}
set cluster_index 0
set held {}
foreach region $spare_regions {
  lassign $region name x0 y0 x1 y1 pitch clock
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] == 0} {
    utl::error FLW 1003 "spare region $name: no clock port net $clock"
  }
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set lines   [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $lines}]
  set count 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set px [expr {round(($x0 + ($column + 0.5) * $step_x) * $dbu)}]
      set py [expr {round(($y0 + ($line + 0.5) * $step_y) * $dbu)}]

      # Earlier clusters within half a pitch take this point's place
      set taken 0
      foreach cluster $placed_clusters {
        lassign $cluster cx cy
        if {abs($cx - $px) < $pitch_dbu / 2 && abs($cy - $py) < $pitch_dbu / 2} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }

      set span [spare_find_span $px $py $cluster_width [expr {$pitch_dbu / 2}]]
      if {$span eq {}} {
        continue
      }
      lassign $span sx sy orient sy1 row_index

      # A point that moved onto another cluster's place is left out
      foreach cluster $placed_clusters {
        lassign $cluster cx cy
        if {abs($cx - $sx - $cluster_width / 2) < $pitch_dbu / 2 && abs($cy - $sy) < $pitch_dbu / 2} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      set tag [format "%sc%02d" $spare_prefix $cluster_index]
      incr cluster_index
      incr count
      lappend placed_clusters [list [expr {$sx + $cluster_width / 2}] $sy $name $clock]
      set row [lindex $::spare_rows $row_index]
      lset row 6 [linsert [lindex $row 6] end [list $sx [expr {$sx + $cluster_width}]]]
      lset ::spare_rows $row_index $row

      # Cells side by side in one row, each input on the cluster's ties
      set low  [spare_net ${tag}_low]
      set high [spare_net ${tag}_high]
      set x $sx
      foreach {role cell tie} $spare_mix {
        set master [dict get $masters $role]
        set inst [odb::dbInst_create $block $master ${tag}_$role]
        $inst setOrient $orient
        $inst setLocation $x $sy
        $inst setPlacementStatus LOCKED
        incr x [$master getWidth]
        switch $tie {
          dff {
            spare_connect $inst CLK $clock_net
            foreach pin {D SI SE} {
              spare_connect $inst $pin $low
            }
          }
          tielo {
            spare_connect $inst L $low
          }
          tiehi {
            spare_connect $inst H $high
          }
          default {
            set net [expr {$tie eq "high" ? $high : $low}]
            foreach mterm [$master getMTerms] {
              if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                spare_connect $inst [$mterm getName] $net
              }
            }
          }
        }
        if {$tie ne "dff"} {
          lappend held $inst
        }
      }
      lappend held $low $high
    }
  }
  utl::info FLW 1004 "spare region $name: $count clusters on $clock at $pitch um"
}

# ---- Supplies ----------------------------------------------------------------

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 1005 "$unconnected supply pins of spare cells are open"
}

# Gates, ties and tie nets stay out of repair once their supplies are on.
# Flip-flops stay free of dont_touch, which the tree builder refuses.
foreach object $held {
  $object setDoNotTouch 1
}

# ---- Summary -----------------------------------------------------------------

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set design_cells [expr {[llength [$block getInsts]] - $cells}]
puts [format "SPARES clusters %d cells %d area %.2f um2 beside %d other instances" \
  [llength $placed_clusters] $cells $area $design_cells]
foreach cluster $placed_clusters {
  lassign $cluster cx cy name clock
  puts [format "SPARE_CLUSTER %-10s %-8s %8.3f %8.3f" $name $clock \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
