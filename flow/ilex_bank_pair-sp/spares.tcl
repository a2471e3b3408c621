# -----------------------------------------------------------------------------
# spares.tcl : spare-cell regions of the bank-pair partition
# -----------------------------------------------------------------------------

# Every pin of the partition lies on its east edge, facing the spine, with
# the ring's pins at its south end. The ring station's registers were placed
# within 12 um of those pins in the release (x 108, y 9 on average), and the
# port buffers along that edge. The grid covers the whole core at 25 um;
# points over the memories move to the nearest free row within half a pitch
# or are left out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# name  x0 y0 x1 y1  pitch  clock
set spare_regions [list \
  [list ring  [expr {$core_x1 - 20.0}] $core_y0 $core_x1 [expr {$core_y0 + 12.0}]  10.0 ring_clk] \
  [list ports [expr {$core_x1 - 11.0}] [expr {$core_y0 + 12.0}] $core_x1 $core_y1 20.0 clk] \
  [list grid  $core_x0 $core_y0 $core_x1 $core_y1  25.0 clk]]

source scripts/spare_cells.tcl
