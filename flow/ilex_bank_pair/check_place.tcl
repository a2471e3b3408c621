# -----------------------------------------------------------------------------
# check_place.tcl : placed bank pair against constraints and supply
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set faults 0

# =============================================================================
# Constraints
# =============================================================================

# Endpoints without a requirement and SDC names that match nothing are
# counted from this step's log.
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CHECK FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro [$inst getName] lies outside the core"
    incr faults
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "CHECK FAIL macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
}
# Every signal pin of a macro on a routing track of its layer
set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set bbox [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set tracks [$grid getGridY]
          set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        } else {
          set tracks [$grid getGridX]
          set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {[llength $off_track]} {
  puts "CHECK FAIL [llength $off_track] macro pins lie on no track, such as [lrange $off_track 0 2]"
  incr faults
}

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "CHECK FAIL macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
if {![llength $macros]} {
  puts "CHECK FAIL no macro in the design"
  incr faults
}

# =============================================================================
# Supply
# =============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "CHECK FAIL grid of $net_name: $message"
    incr faults
  }
}

# =============================================================================
# Views for the later checks
# =============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/3_place.v

if {$faults} {
  puts "CHECK FAIL $faults placement faults"
  exit 1
}
puts "CHECK PASS macros and supply"
